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

  // scan controls the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n : sync;

endmodule
