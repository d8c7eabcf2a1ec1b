module pad_in (
  input  pad,
  output core
);

  sg13g2_IOPadIn u_pad (
    .pad   (pad),
    .p2c   (core)
  );

endmodule
