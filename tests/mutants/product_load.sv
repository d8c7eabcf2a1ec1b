module product_load (
  input         clk,
  input         rst_n,
  input  [63:0] cfg_global,
  input  [15:0] pos,
  input         law_load,
  input  [2:0]  cur_law,
  input  [79:0] cur_cfg,
  input  [7:0]  gate_surface_center,
  input  [7:0]  gate_surface_half,
  input  [7:0]  gate_foot_center,
  input  [7:0]  gate_foot_half,
  input         pt_valid,
  input  [7:0]  pt_index,
  input  [7:0]  pt_value,
  input         echo_ready
);

  wire        gold_valid;
  wire [15:0] gold_x;
  wire [7:0]  gold_z;
  wire [7:0]  gold_amp;
  wire [2:0]  gold_law;
  wire [7:0]  gold_point;
  wire        mutant_valid;
  wire [15:0] mutant_x;
  wire [7:0]  mutant_z;
  wire [7:0]  mutant_amp;
  wire [2:0]  mutant_law;
  wire [7:0]  mutant_point;

  echo_detector u_gold (
    .clk, .rst_n, .cfg_global, .pos, .law_load, .cur_law, .cur_cfg,
    .gate_surface_center, .gate_surface_half, .gate_foot_center, .gate_foot_half,
    .pt_valid, .pt_index, .pt_value, .echo_ready,
    .echo_valid (gold_valid),
    .echo_x     (gold_x),
    .echo_z     (gold_z),
    .echo_amp   (gold_amp),
    .echo_law   (gold_law),
    .echo_point (gold_point)
  );

  echo_detector_mutant u_mutant (
    .clk, .rst_n, .cfg_global, .pos, .law_load, .cur_law, .cur_cfg,
    .gate_surface_center, .gate_surface_half, .gate_foot_center, .gate_foot_half,
    .pt_valid, .pt_index, .pt_value, .echo_ready,
    .echo_valid (mutant_valid),
    .echo_x     (mutant_x),
    .echo_z     (mutant_z),
    .echo_amp   (mutant_amp),
    .echo_law   (mutant_law),
    .echo_point (mutant_point)
  );

  reset_start u_reset_start (.*);

  // outputs
  always @* begin
    assert (gold_valid == mutant_valid);
    assert (gold_x == mutant_x && gold_z == mutant_z && gold_amp == mutant_amp);
    assert (gold_law == mutant_law && gold_point == mutant_point);
  end

  // registers that the change does not touch
  always @* begin
    assert (u_gold.load_delay == u_mutant.load_delay && u_gold.law == u_mutant.law);
    assert (u_gold.proj == u_mutant.proj && u_gold.depth == u_mutant.depth);
    assert (u_gold.region_first == u_mutant.region_first && u_gold.region_last == u_mutant.region_last);
    assert (u_gold.in_run == u_mutant.in_run && u_gold.run_end == u_mutant.run_end);
    assert (u_gold.run_amp == u_mutant.run_amp && u_gold.run_point == u_mutant.run_point);
    assert (u_gold.product_valid == u_mutant.product_valid);
  end

  // The foot gate ends the echo region at point 254 at the latest, so a run
  // never ends on point 255 and run_point holds while run_end is high.
  always @* begin
    assert (u_gold.region_last[9] || u_gold.region_last <= 10'd254);
    if (u_gold.load_delay)
      assert (!u_gold.in_run && !u_gold.run_end);
    if (u_gold.run_end) begin
      assert (!u_gold.in_run);
      assert (u_mutant.x_product == $signed({1'b0, u_gold.run_point}) * $signed(u_gold.proj));
      assert (u_mutant.z_product == u_gold.run_point * u_gold.depth);
      assert (u_mutant.product_amp == u_gold.run_amp && u_mutant.product_point == u_gold.run_point);
    end
    if (u_gold.product_valid) begin
      assert (u_gold.x_product == u_mutant.x_product && u_gold.z_product == u_mutant.z_product);
      assert (u_gold.product_amp == u_mutant.product_amp && u_gold.product_point == u_mutant.product_point);
    end
  end

endmodule
