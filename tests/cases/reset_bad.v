// A chip whose pulser output comes from a register without reset. The
// four-state reset check must find fire unknown.
module maladeta (
  input         clk,
  input         rst_n,
  input         trst_n,
  input         test_mode,
  input         scan_en,
  input         tck,
  input         tms,
  input         tdi,
  output        tdo,
  input         afe0_clk,
  input         afe0_frame,
  input  [11:0] afe0_data,
  input         afe1_clk,
  input         afe1_frame,
  input  [11:0] afe1_data,
  input         enc_a,
  input         enc_b,
  output        out_clk,
  output        out_valid,
  output        out_frame,
  output [7:0]  out_data,
  output        fire,
  output [2:0]  law,
  output        alarm,
  output        irq
);

  reg fire_hold;

  always @(posedge clk)
    fire_hold <= fire_hold ^ enc_a;

  assign fire = fire_hold;
  assign tdo = 1'bz;
  assign {out_clk, out_valid, out_frame, out_data} = 11'd0;
  assign {law, alarm, irq} = 5'd0;

endmodule
