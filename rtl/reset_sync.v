module reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output rst_n_out
);

  reg meta;
  reg sync;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Scan controls the reset straight from the pin. A kit mux keeps the
  // bypass one cell, so that case analysis on test_mode cuts the pin path.
  sg13g2_mux2_2 u_bypass (
    .A0 (sync),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
