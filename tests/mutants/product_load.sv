module product_load (
`include "echo_pair.svh"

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
