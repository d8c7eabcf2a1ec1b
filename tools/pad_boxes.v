// Reference only: the three-state pad is compared at its pins as a box, and
// the supply pads, which have no pins, are dropped.
module sg13g2_IOPadTriOut16mA (output pad, input c2p, input c2p_en);
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
