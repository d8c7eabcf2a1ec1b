`timescale 1ns/1ps

module history_tb;

  logic         clk = 0;
  logic         rst_n = 0;
  logic [15:0]  step = 0;
  logic [2:0]   cur_law = 0;
  logic         pt_valid = 0;
  logic [7:0]   pt_index = 0;
  logic [7:0]   pt_value = 0;
  logic         ind_valid = 0;
  logic [127:0] ind_record = '0;
  logic [2:0]   ind_law = 0;
  logic [7:0]   ind_point = 0;
  logic [15:0]  ind_close_step = 0;
  logic         ind_rec_ready = 0;
  wire          ind_taken;
  wire          ind_rec_valid;
  wire  [7:0]   ind_rec_byte;
  wire          ind_rec_last;

  int errors = 0;

  history dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cg_test        (1'b0),
    .step           (step),
    .cur_law        (cur_law),
    .pt_valid       (pt_valid),
    .pt_index       (pt_index),
    .pt_value       (pt_value),
    .ind_valid      (ind_valid),
    .ind_record     (ind_record),
    .ind_law        (ind_law),
    .ind_point      (ind_point),
    .ind_close_step (ind_close_step),
    .ind_taken      (ind_taken),
    .ind_rec_valid  (ind_rec_valid),
    .ind_rec_byte   (ind_rec_byte),
    .ind_rec_last   (ind_rec_last),
    .ind_rec_ready  (ind_rec_ready)
  );

  always #4.34 clk = !clk;

  initial begin
    #3000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  function automatic logic [7:0] sample(input int s, input int law, input int point);
    return 8'((s * 37 + law * 11 + point * 5) & 255);
  endfunction

  // one A-scan; points every 'spacing' cycles
  task automatic ascan(input int s, input int law, input int spacing);
    step = s;
    cur_law = law;
    for (int p = 0; p < 256; p++) begin
      @(negedge clk);
      pt_valid = 1;
      pt_index = p;
      pt_value = sample(s, law, p);
      @(negedge clk);
      pt_valid = 0;
      repeat (spacing - 2) @(negedge clk);
    end
  endtask

  // the host side takes a byte every second cycle
  logic [7:0] bytes [0:170];
  int count = 0;
  int taken_seen = 0;

  always @(posedge clk) begin
    ind_rec_ready <= !ind_rec_ready;
    if (ind_rec_valid && ind_rec_ready) begin
      if (count < 171)
        bytes[count] = ind_rec_byte;
      check(ind_rec_last == (count == 170), "last flag");
      count++;
    end
    if (ind_taken)
      taken_seen++;
  end

  int new_points;
  int old_points;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1;

    // law 3 in steps 2 to 9 fills every lane, law 5 only in step 9
    for (int s = 2; s <= 9; s++)
      ascan(s, 3, 2);
    ascan(9, 5, 2);

    // indication of law 3 closed at step 8, peak at point 108
    for (int b = 0; b < 16; b++)
      ind_record[8*b +: 8] = 8'(b * 17 + 1);
    ind_law = 3;
    ind_point = 108;
    ind_close_step = 8;

    // step 10 rewrites lane 2 of law 3 while the window is read
    fork
      ascan(10, 3, 12);
      begin
        repeat (1140) @(negedge clk);
        ind_valid = 1;
        wait (ind_taken);
        @(negedge clk);
        ind_valid = 0;
      end
    join

    check(count == 171 && taken_seen == 1, $sformatf("%0d bytes, %0d taken pulses", count, taken_seen));
    for (int b = 0; b < 16; b++)
      check(bytes[b] == 8'(b * 17 + 1), "indication record byte");
    check(bytes[16] == 8'h30 && bytes[17] == 3 && bytes[18] == 100, "window header");
    for (int k = 0; k < 8; k++)
      check(bytes[19 + k] == (k < 2 ? 8 + k : k), $sformatf("lane %0d label %0d", k, bytes[19 + k]));

    new_points = 0;
    old_points = 0;
    for (int q = 0; q < 16; q++) begin
      logic [7:0] marks;
      marks = bytes[27 + 9*q];
      check((marks & 8'hFB) == 8'h03, $sformatf("point %0d marks %02h", q, marks));
      for (int k = 0; k < 8; k++) begin
        int s;
        s = k < 2 ? 8 + k : k;
        if (k != 2)
          check(bytes[28 + 9*q + k] == sample(s, 3, 100 + q), $sformatf("point %0d lane %0d", q, k));
      end
      // the rewritten lane: new and marked below the write pointer, old and clear above it
      if (marks[2]) begin
        check(bytes[30 + 9*q] == sample(10, 3, 100 + q), $sformatf("point %0d new lane 2", q));
        new_points++;
      end else begin
        check(bytes[30 + 9*q] == sample(2, 3, 100 + q), $sformatf("point %0d old lane 2", q));
        check(new_points == 0, "old points come before new ones");
        old_points++;
      end
    end
    check(new_points > 0 && old_points > 0, $sformatf("write pointer inside the window: %0d new, %0d old", new_points, old_points));

    // law 5: lanes never written are marked, the lane of step 9 is tagged 9
    count = 0;
    ind_law = 5;
    ind_point = 3;
    ind_close_step = 8;
    @(negedge clk);
    ind_valid = 1;
    wait (ind_taken);
    @(negedge clk);
    ind_valid = 0;
    check(count == 171 && bytes[18] == 0 && bytes[19 + 1] == 9, "law 5 window");
    for (int q = 0; q < 16; q++) begin
      check(bytes[27 + 9*q] == 8'hFF, "never written lanes marked");
      check(bytes[28 + 9*q + 1] == sample(9, 5, q), "law 5 lane 1 data");
    end

    // reset in mid-record, then a new indication at once
    count = 0;
    ind_close_step = 0;
    @(negedge clk);
    ind_valid = 1;
    repeat (40) @(negedge clk);
    rst_n = 0;
    @(negedge clk);
    rst_n = 1;
    check(!ind_rec_valid, "no record byte during reset");
    count = 0;
    wait (ind_taken);
    @(negedge clk);
    ind_valid = 0;
    check(count == 171, "whole record after reset");
    for (int q = 0; q < 16; q++)
      check(bytes[27 + 9*q] == 8'hFF, "tags cleared by reset");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
