`timescale 1ns/1ps

module out_port_tb;

  logic        clk = 0;
  logic        rst_n = 0;
  logic [63:0] cfg_global = '0;
  logic [15:0] step = 16'h1234;
  logic [15:0] pos = 16'hABCD;
  logic        law_load = 0;
  logic [2:0]  cur_law = 5;
  logic        pt_valid = 0;
  logic [7:0]  pt_value = 0;
  logic        irq_level = 0;
  logic [2:0]  source_valid = 0;
  logic [7:0]  source_byte [0:2];
  logic [2:0]  source_last = 0;
  wire  [2:0]  source_ready;
  wire         out_clk;
  wire         out_valid;
  wire         out_frame;
  wire  [7:0]  out_data;
  wire         irq;

  int errors = 0;

  out_port dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_global     (cfg_global),
    .step           (step),
    .pos            (pos),
    .law_load       (law_load),
    .cur_law        (cur_law),
    .pt_valid       (pt_valid),
    .pt_value       (pt_value),
    .fire_rec_valid (source_valid[0]),
    .fire_rec_byte  (source_byte[0]),
    .fire_rec_last  (source_last[0]),
    .fire_rec_ready (source_ready[0]),
    .ind_rec_valid  (source_valid[1]),
    .ind_rec_byte   (source_byte[1]),
    .ind_rec_last   (source_last[1]),
    .ind_rec_ready  (source_ready[1]),
    .stat_rec_valid (source_valid[2]),
    .stat_rec_byte  (source_byte[2]),
    .stat_rec_last  (source_last[2]),
    .stat_rec_ready (source_ready[2]),
    .irq_level      (irq_level),
    .out_clk        (out_clk),
    .out_valid      (out_valid),
    .out_frame      (out_frame),
    .out_data       (out_data),
    .irq            (irq),
    .cg_test (1'b0)
  );

  always #4.34 clk = !clk;

  initial begin
    #500000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // event sources: record r of source s has length 4 + 3*s + r, bytes {s, r, index}
  int record_count [0:2] = '{0, 0, 0};
  int record_index [0:2] = '{0, 0, 0};
  int records_wanted [0:2] = '{0, 0, 0};

  function automatic int record_length(input int s, input int r);
    return 4 + 3 * s + r;
  endfunction

  always @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (source_valid[s] && source_ready[s]) begin
        record_index[s]++;
        if (record_index[s] == record_length(s, record_count[s])) begin
          record_index[s] = 0;
          record_count[s]++;
        end
      end
    end
    #1;
    for (int s = 0; s < 3; s++) begin
      source_valid[s] = record_count[s] < records_wanted[s];
      source_byte[s] = 8'(s * 64 + record_index[s]);
      source_last[s] = record_index[s] == record_length(s, record_count[s]) - 1;
    end
  end

  // outputs change only on a rising clk edge while out_clk is high
  logic [10:0] last_outputs;
  logic        out_clk_before;
  int          cycle = 0;

  always @(posedge clk) begin
    out_clk_before = out_clk;
    cycle++;
    #0.5;
    if ({out_valid, out_frame, out_data, irq} !== last_outputs && rst_n && cycle > 1)
      check(out_clk_before === 1'b1, "outputs changed outside the out_clk phase");
    last_outputs = {out_valid, out_frame, out_data, irq};
  end

  always @(negedge clk)
    if ({out_valid, out_frame, out_data, irq} !== last_outputs && rst_n)
      check(0, "outputs changed on a falling edge");

  // host: one byte at every rising out_clk with out_valid
  logic [7:0] ascan [$];
  int         event_source = -1;
  int         event_index = 0;
  int         event_records = 0;
  int         host_count [0:2] = '{0, 0, 0};

  always @(posedge out_clk) begin
    if (out_valid && out_frame)
      ascan.push_back(out_data);
    if (out_valid && !out_frame) begin
      if (event_index == 0)
        event_source = out_data / 64;
      check(out_data / 64 == event_source, "event record interleaved with another source");
      check(out_data % 64 == event_index, "event byte order");
      event_index++;
      if (event_index == record_length(event_source, host_count[event_source])) begin
        event_index = 0;
        host_count[event_source]++;
        event_records++;
      end
    end
  end

  // points with latency check, 4 core cycles at most
  int point_cycle [$];
  int worst_latency = 0;
  int latency;

  int next_point = 107;

  always @(posedge clk) begin
    #0.6;
    if (out_clk_before === 1'b1 && out_valid && out_frame && out_data == 8'(next_point) && point_cycle.size() > 0) begin
      latency = cycle - point_cycle.pop_front();
      if (latency > worst_latency)
        worst_latency = latency;
      next_point++;
    end
  end

  task automatic point(input int value);
    @(negedge clk);
    pt_valid = 1;
    pt_value = value;
    point_cycle.push_back(cycle);
    @(negedge clk);
    pt_valid = 0;
  endtask

  initial begin
    repeat (5) @(negedge clk);
    check(out_clk === 1'b0 && out_valid === 1'b0, "out_clk and out_valid low in reset");
    rst_n = 1;
    cfg_global[1] = 1;
    repeat (4) @(negedge clk);

    // event traffic from all three sources, then an A-scan over it
    records_wanted = '{3, 2, 2};
    repeat (11) @(negedge clk);
    law_load = 1;
    @(negedge clk);
    law_load = 0;
    irq_level = 1;
    repeat (40) @(negedge clk);
    for (int p = 0; p < 40; p++) begin
      point(p + 107);
      repeat (10 + p % 3) @(negedge clk);
    end
    repeat (200) @(negedge clk);

    check(ascan.size() == 46, $sformatf("A-scan bytes %0d", ascan.size()));
    check(ascan[0] == 8'hA5 && ascan[1] == 8'h01 && ascan[2] == 8'h34 && ascan[3] == 8'h12 && ascan[4] == 8'hCD && ascan[5] == 8'hAB, "A-scan header");
    for (int p = 0; p < 40 && p + 6 < ascan.size(); p++)
      check(ascan[p + 6] == 8'(p + 107), "A-scan point order");
    check(worst_latency > 0 && worst_latency <= 4, $sformatf("point latency %0d cycles", worst_latency));
    check(event_records == 7 && event_index == 0, $sformatf("event records %0d", event_records));
    check(irq === 1'b1, "irq follows irq_level");

    // reset mid-record stops the port at once
    records_wanted = '{8, 8, 8};
    repeat (9) @(negedge clk);
    rst_n = 0;
    @(negedge clk);
    check(out_clk === 1'b0 && out_valid === 1'b0 && irq === 1'b0, "reset clears the port");
    rst_n = 1;

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
