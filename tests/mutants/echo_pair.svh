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
