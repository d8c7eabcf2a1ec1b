module pad_out (
  input  core,
  output pad
);

  sg13g2_IOPadOut16mA u_pad (
    .pad   (pad),
    .c2p   (core)
  );

endmodule
