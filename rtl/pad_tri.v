module pad_tri (
  input  core,
  input  enable,
  output pad
);

  sg13g2_IOPadTriOut16mA u_pad (
    .pad    (pad),
    .c2p    (core),
    .c2p_en (enable)
  );

endmodule
