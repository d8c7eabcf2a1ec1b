module pad_in (
  input  pad,
  output core
);

  sg13g2_IOPadIn u_pad (
    .iovdd (),
    .iovss (),
    .vdd   (),
    .vss   (),
    .pad   (pad),
    .p2c   (core)
  );

endmodule
