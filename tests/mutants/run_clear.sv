module run_clear (
`include "echo_pair.svh"

  // The sequencer loads a law only between A-scans, after point 255 of the
  // last one. That order is assumed here, and the bench checks it at the host
  // port in every run.
  reg scanning = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scanning <= 1'b0;
    else if (pt_valid)
      scanning <= pt_index != 8'd255;
  end

`ifndef FREE_LAW_LOAD
  always @*
    assume (!(law_load && (pt_valid || scanning)));
`endif

  // every register of the two, and a run only inside an A-scan
  always @* begin
    assert (u_gold.load_delay == u_mutant.load_delay && u_gold.law == u_mutant.law);
    assert (u_gold.proj == u_mutant.proj && u_gold.depth == u_mutant.depth);
    assert (u_gold.region_first == u_mutant.region_first && u_gold.region_last == u_mutant.region_last);
    assert (u_gold.in_run == u_mutant.in_run && u_gold.run_end == u_mutant.run_end);
    assert (u_gold.run_amp == u_mutant.run_amp && u_gold.run_point == u_mutant.run_point);
    assert (u_gold.product_valid == u_mutant.product_valid);
    assert (u_gold.x_product == u_mutant.x_product && u_gold.z_product == u_mutant.z_product);
    assert (u_gold.product_amp == u_mutant.product_amp && u_gold.product_point == u_mutant.product_point);
    if (u_gold.in_run)
      assert (scanning);
  end

endmodule
