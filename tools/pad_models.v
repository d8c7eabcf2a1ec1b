// The pads pass their signal straight through, so that the test_mode and
// scan_en constants of the equivalence job reach the core.
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output pad, input c2p);
  assign pad = c2p;
endmodule
