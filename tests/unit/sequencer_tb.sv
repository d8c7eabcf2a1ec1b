`timescale 1ns/1ps

module sequencer_tb;

  localparam real CLK_NS = 8.68;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic enc_a = 1'b0;
  logic enc_b = 1'b0;

  always #(CLK_NS / 2) clk = ~clk;

  logic [63:0]  cfg_global = 64'h0;
  logic [639:0] cfg_law_hold = 640'h0;
  logic [7:0]   law_enable = 8'h0;
  logic [7:0]   irq_clear = 8'h0;
  logic         close_done = 1'b0;
  logic         law_loaded = 1'b0;
  logic         acq_done = 1'b0;
  logic         record_done = 1'b0;
  logic         pair_drop = 1'b0;
  logic         framing_error = 1'b0;
  logic         echo_lost = 1'b0;
  logic [7:0]   table_used = 8'd3;
  logic         alarm = 1'b0;
  logic [7:0]   coupling_count = 8'd9;
  logic         stat_rec_ready = 1'b1;

  wire        cfg_apply;
  wire [15:0] step, pos;
  wire        seq_start, law_load, cur_fresh, fire_start, fire, irq_level;
  wire [2:0]  cur_law, law;
  wire [79:0] cur_cfg;
  wire [63:0] status_snapshot;
  wire        stat_rec_valid, stat_rec_last;
  wire [7:0]  stat_rec_byte;

  sequencer dut (
    .clk (clk), .rst_n (rst_n), .enc_a (enc_a), .enc_b (enc_b),
    .cfg_global (cfg_global), .cfg_law_hold (cfg_law_hold), .law_enable (law_enable),
    .irq_clear (irq_clear), .cfg_apply (cfg_apply),
    .step (step), .pos (pos), .seq_start (seq_start), .close_done (close_done),
    .law_load (law_load), .cur_law (cur_law), .cur_cfg (cur_cfg), .cur_fresh (cur_fresh),
    .law_loaded (law_loaded), .fire_start (fire_start), .fire (fire), .law (law),
    .acq_done (acq_done), .record_done (record_done),
    .pair_drop (pair_drop), .framing_error (framing_error), .echo_lost (echo_lost),
    .table_used (table_used), .alarm (alarm), .coupling_count (coupling_count),
    .irq_level (irq_level), .status_snapshot (status_snapshot),
    .stat_rec_valid (stat_rec_valid), .stat_rec_byte (stat_rec_byte),
    .stat_rec_last (stat_rec_last), .stat_rec_ready (stat_rec_ready),
    .cg_test (1'b0));

  int errors = 0;

  task automatic check(input string what, input logic [127:0] got, input logic [127:0] want);
    if (got !== want) begin
      $display("BENCH FAIL %s: got %0h want %0h at %0t", what, got, want, $time);
      errors++;
    end
  endtask

  // configuration stand-in: the holding register is cfg_law_hold, applied on cfg_apply
  logic [7:0] holding_enables;
  always @(*)
    for (int law = 0; law < 8; law++)
      holding_enables[law] = cfg_law_hold[80*law];

  always @(posedge clk)
    if (cfg_apply)
      law_enable <= holding_enables;

  // unit stand-ins with fixed latencies
  int acq_cycles = 40;
  always @(posedge clk) begin
    close_done  <= 1'b0;
    law_loaded  <= 1'b0;
    acq_done    <= 1'b0;
    record_done <= 1'b0;
  end

  always @(posedge clk)
    if (seq_start)
      fork begin repeat (3) @(posedge clk); close_done <= 1'b1; end join_none

  always @(posedge clk)
    if (law_load)
      fork begin repeat (6) @(posedge clk); law_loaded <= 1'b1; end join_none

  always @(posedge clk)
    if (fire_start)
      fork begin
        repeat (acq_cycles) @(posedge clk);
        acq_done <= 1'b1;
        repeat (5) @(posedge clk);
        record_done <= 1'b1;
      end join_none

  // firing checks: fire is 8 cycles, fire_start on its first, law settled 4 cycles before
  int fire_high = 0;
  int law_age = 0;
  logic fire_prev = 1'b0;
  logic [2:0] law_prev = 3'd0;
  int firings[$];
  int sequences = 0;
  logic [15:0] seq_steps[$];
  logic [15:0] seq_positions[$];

  always @(posedge clk) begin
    fire_prev <= fire;
    law_prev  <= law;
    law_age   <= (law != law_prev) ? 0 : law_age + 1;
    if (fire)
      fire_high <= fire_high + 1;
    if (fire & ~fire_prev) begin
      if (!fire_start) begin
        $display("BENCH FAIL fire rose without fire_start");
        errors++;
      end
      if (law_age < 4) begin
        $display("BENCH FAIL law changed %0d cycles before fire", law_age);
        errors++;
      end
      firings.push_back(law);
    end
    if (fire_start & ~(fire & ~fire_prev)) begin
      $display("BENCH FAIL fire_start outside the rising cycle");
      errors++;
    end
    if (~fire & fire_prev) begin
      if (fire_high != 8) begin
        $display("BENCH FAIL fire high %0d cycles", fire_high);
        errors++;
      end
      fire_high <= 0;
    end
    if (seq_start) begin
      sequences++;
      seq_steps.push_back(step);
      seq_positions.push_back(pos);
    end
  end

  // status records
  logic [7:0] record[$];
  logic [7:0] last_record[0:11];
  int status_records = 0;

  always @(posedge clk)
    if (stat_rec_valid & stat_rec_ready) begin
      record.push_back(stat_rec_byte);
      if (stat_rec_last) begin
        if (record.size() != 12) begin
          $display("BENCH FAIL status record of %0d bytes", record.size());
          errors++;
        end
        for (int i = 0; i < 12; i++)
          last_record[i] = record[i];
        record.delete();
        status_records++;
      end
    end

  // encoder: a leads b is forward
  logic [1:0] enc_state = 2'b00;

  task automatic encoder_step(input logic forward);
    case ({enc_a, enc_b})
      2'b00: {enc_a, enc_b} = forward ? 2'b10 : 2'b01;
      2'b10: {enc_a, enc_b} = forward ? 2'b11 : 2'b00;
      2'b11: {enc_a, enc_b} = forward ? 2'b01 : 2'b10;
      default: {enc_a, enc_b} = forward ? 2'b00 : 2'b11;
    endcase
    #53;
  endtask

  function automatic logic [15:0] position();
    return status_snapshot[63:48];
  endfunction

  task automatic wait_idle();
    wait (dut.state == 3'd0 && !stat_rec_valid);
    repeat (2) @(posedge clk);
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    #50;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // encoder counting without run
    for (int i = 0; i < 10; i++)
      encoder_step(1'b1);
    for (int i = 0; i < 3; i++)
      encoder_step(1'b0);
    repeat (4) @(posedge clk);
    check("position +10 -3", position(), 16'd7);
    check("no sequence without run", sequences, 0);

    // both inputs at once is no step
    {enc_a, enc_b} = ~{enc_a, enc_b};
    #53;
    repeat (4) @(posedge clk);
    check("double change ignored", position(), 16'd7);
    encoder_step(1'b0);
    repeat (4) @(posedge clk);
    check("step after double change", position(), 16'd6);

    // run laws 1 and 5
    cfg_law_hold[80*1] = 1'b1;
    cfg_law_hold[80*1 + 1 +: 10] = 10'd77;
    cfg_law_hold[80*5] = 1'b1;
    cfg_law_hold[80*5 + 1 +: 10] = 10'd555;
    cfg_global[0] = 1'b1;
    cfg_global[52:45] = 8'h04;
    repeat (4) @(posedge clk);
    check("enables applied while idle", law_enable, 8'h22);

    encoder_step(1'b1);
    wait_idle();
    check("one sequence", sequences, 1);
    check("first step number", seq_steps[0], 16'd0);
    check("position latched", seq_positions[0], 16'd7);
    check("laws fired", {firings.size(), firings[0], firings[1]}, {32'd2, 32'd1, 32'd5});
    check("status records", status_records, 1);
    check("status bytes 0-4", {last_record[0], last_record[1], last_record[2], last_record[3], last_record[4]},
          {8'h40, 8'h00, 8'h00, 8'h07, 8'h00});
    check("status bytes 10-11", {last_record[10], last_record[11]}, {8'd9, 8'd3});

    // a step during a sequence is held; the next is an overrun
    firings.delete();
    acq_cycles = 400;
    encoder_step(1'b1);
    encoder_step(1'b1);
    encoder_step(1'b0);
    encoder_step(1'b0);
    repeat (4) @(posedge clk);
    check("position during sequence", position(), 16'd7);
    check("overrun count", status_snapshot[31:24], 8'd2);
    check("overrun sticky", status_snapshot[2], 1'b1);
    repeat (2) @(posedge clk);
    check("irq on overrun", irq_level, 1'b1);
    wait_idle();
    check("pending step ran", sequences, 3);
    check("step numbers", {seq_steps[1], seq_steps[2]}, {16'd1, 16'd2});
    check("pending position", seq_positions[2], 16'd7);
    check("status overrun byte", last_record[8], 8'd2);
    check("status sticky byte", last_record[5], 8'h04);

    // irq_clear
    @(posedge clk);
    irq_clear <= 8'h04;
    @(posedge clk);
    irq_clear <= 8'h00;
    repeat (3) @(posedge clk);
    check("sticky cleared", status_snapshot[2], 1'b0);
    check("irq cleared", irq_level, 1'b0);

    // disabling a law between sequences
    acq_cycles = 40;
    cfg_law_hold[80*1] = 1'b0;
    firings.delete();
    encoder_step(1'b1);
    wait_idle();
    check("only law 5", {firings.size(), firings[0]}, {32'd1, 32'd5});

    // run clear: steps count but start nothing
    cfg_global[0] = 1'b0;
    repeat (3) @(posedge clk);
    encoder_step(1'b1);
    repeat (30) @(posedge clk);
    check("no start without run", sequences, 4);

    // reset in mid-firing ends it at once
    cfg_global[0] = 1'b1;
    repeat (3) @(posedge clk);
    encoder_step(1'b1);
    wait (fire);
    #3;
    rst_n = 1'b0;
    #1;
    check("fire low in reset", fire, 1'b0);
    check("position reset", position(), 16'd0);
    #20;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    check("idle after reset", dut.state, 3'd0);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
