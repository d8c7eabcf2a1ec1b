`timescale 1ns/1ps

module reset_xcheck;
  localparam int RESET_CYCLES = 20;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic afe0_clk = 1'b0;
  logic afe1_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  wire tdo;
  wire out_clk;
  wire out_valid;
  wire out_frame;
  wire [7:0] out_data;
  wire fire;
  wire [2:0] law;
  wire alarm;
  wire irq;

  maladeta dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .trst_n     (trst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .tck        (tck),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo),
    .afe0_clk   (afe0_clk),
    .afe0_frame (1'b0),
    .afe0_data  (12'd0),
    .afe1_clk   (afe1_clk),
    .afe1_frame (1'b0),
    .afe1_data  (12'd0),
    .enc_a      (1'b0),
    .enc_b      (1'b0),
    .out_clk    (out_clk),
    .out_valid  (out_valid),
    .out_frame  (out_frame),
    .out_data   (out_data),
    .fire       (fire),
    .law        (law),
    .alarm      (alarm),
    .irq        (irq)
  );

  // clocks, the AFE pair and tck apart from the core
  always #4.340 clk = ~clk;
  always #13.020 afe0_clk = ~afe0_clk;
  initial #5.0 forever #13.020 afe1_clk = ~afe1_clk;
  always #50.0 tck = ~tck;

  // control outputs; tdo may float while its enable is low, but an unknown
  // enable makes it X
  wire [9:0] controls = {fire, law, alarm, irq, out_clk, out_valid, out_frame, tdo};
  string names [10] = '{"fire", "law[2]", "law[1]", "law[0]", "alarm", "irq", "out_clk", "out_valid", "out_frame", "tdo"};

  initial begin
    int unknown [10];
    int first [10];
    int errors;

    foreach (first[index]) begin
      unknown[index] = 0;
      first[index] = -1;
    end

    // Both resets are held over several tck cycles, so the tck domain's
    // reset synchronizer sees them too.
    repeat (RESET_CYCLES) @(posedge tck);
    @(negedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      #2.0;
      foreach (names[index]) begin
        logic value;
        value = controls[9 - index];
        if (names[index] == "tdo" ? value === 1'bx : $isunknown(value)) begin
          unknown[index]++;
          if (first[index] < 0)
            first[index] = cycle;
        end
      end
    end

    errors = 0;
    foreach (names[index]) begin
      if (unknown[index]) begin
        $display("%s: X or Z in %0d of %0d cycles, first in cycle %0d after reset", names[index],
                 unknown[index], CHECK_CYCLES, first[index]);
        errors++;
      end
    end
    $display("reset xcheck: %0d of %0d control outputs unknown over %0d core cycles after reset",
             errors, $size(names), CHECK_CYCLES);
    $finish;
  end
endmodule
