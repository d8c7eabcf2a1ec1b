`timescale 1ns/10ps

module scan_shift;
  localparam int CHAINS = 4;
  localparam real PERIOD = 40.0;
  localparam int EXTRA = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [7:0] out_data;

  maladeta dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .trst_n     (rst_n),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .tck        (1'b0),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (),
    .afe0_clk   (1'b0),
    .afe0_frame (1'b0),
    .afe0_data  ({10'd0, scan_in[1:0]}),
    .afe1_clk   (1'b0),
    .afe1_frame (1'b0),
    .afe1_data  ({10'd0, scan_in[3:2]}),
    .enc_a      (1'b0),
    .enc_b      (1'b0),
    .out_clk    (),
    .out_valid  (),
    .out_frame  (),
    .out_data   (out_data),
    .fire       (),
    .law        (),
    .alarm      (),
    .irq        ()
  );

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  initial begin
    int shifts;
    int errors;
    int seed;

    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no +length%0d", chain);
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]))
        inverted[chain] = 0;
      shifts = length[chain] + EXTRA > shifts ? length[chain] + EXTRA : shifts;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // reset bypassed in test mode, so rst_n clears every flop at once
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Inputs move a quarter period after the falling edge, so the
    // falling-edge flops at the head of a chain take them half a cycle later
    // and every chain shifts exactly one bit a cycle. Outputs are sampled
    // just before the rising edge.
    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge clk);
      #(PERIOD / 4);
      scan_in = $urandom;
      for (int chain = 0; chain < CHAINS; chain++)
        sent[chain].push_back(scan_in[chain]);
      #(PERIOD / 4 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain].push_back(out_data[chain]);
    end

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first;
      wrong = 0;
      first = -1;
      for (int bit_index = 0; bit_index + length[chain] < shifts; bit_index++) begin
        if (seen[chain][bit_index + length[chain]] !== (sent[chain][bit_index] ^ inverted[chain])) begin
          wrong++;
          if (first < 0)
            first = bit_index;
        end
      end
      $display("chain %0d: %0d flip-flops, %0d bits compared, %0d wrong, first at bit %0d",
               chain, length[chain], shifts - length[chain], wrong, first);
      errors += wrong;
    end
    $display("scan shift: %0d wrong bits", errors);
    $finish;
  end
endmodule
