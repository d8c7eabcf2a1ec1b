module clock_reset (
  input  clk,
  input  rst_n,
  input  trst_n,
  input  test_mode,
  input  scan_en,
  input  afe0_clk_pin,
  input  afe1_clk_pin,
  input  tck_pin,
  output afe0_clk,
  output afe1_clk,
  output tck,
  output core_rst_n,
  output afe0_rst_n,
  output afe1_rst_n,
  output config_rst_n,
  output tck_rst_n,
  output tck_config_rst_n,
  output cg_test
);

  // test clocks
  clock_mux u_mux_afe0_clk (
    .clk_func (afe0_clk_pin),
    .clk_test (clk),
    .select   (test_mode),
    .clk_out  (afe0_clk)
  );

  clock_mux u_mux_afe1_clk (
    .clk_func (afe1_clk_pin),
    .clk_test (clk),
    .select   (test_mode),
    .clk_out  (afe1_clk)
  );

  clock_mux u_mux_tck (
    .clk_func (tck_pin),
    .clk_test (clk),
    .select   (test_mode),
    .clk_out  (tck)
  );

  // the configuration is cleared only while both resets are low
  wire both_rst_n = rst_n | trst_n;

  // core and afe resets
  reset_sync u_reset_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reset_afe0 (
    .clk       (afe0_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (afe0_rst_n)
  );

  reset_sync u_reset_afe1 (
    .clk       (afe1_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (afe1_rst_n)
  );

  reset_sync u_reset_config (
    .clk       (clk),
    .rst_n     (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (config_rst_n)
  );

  // tck domain
  reset_sync u_reset_tck (
    .clk       (tck),
    .rst_n     (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tck_rst_n)
  );

  reset_sync u_reset_tck_config (
    .clk       (tck),
    .rst_n     (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tck_config_rst_n)
  );

  assign cg_test = test_mode & scan_en;

endmodule
