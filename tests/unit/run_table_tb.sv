`timescale 1ns/1ps

module run_table_tb;

  parameter ENTRIES = 32;

  logic         clk = 0;
  logic         rst_n = 0;
  logic [63:0]  cfg_global = '0;
  logic [15:0]  step = 0;
  logic         seq_start = 0;
  logic         echo_valid = 0;
  logic [15:0]  echo_x = 0;
  logic [7:0]   echo_z = 0;
  logic [7:0]   echo_amp = 0;
  logic [2:0]   echo_law = 0;
  logic [7:0]   echo_point = 0;
  logic         ind_taken = 0;
  wire          close_done;
  wire          echo_ready;
  wire          echo_lost;
  wire  [7:0]   table_used;
  wire          ind_valid;
  wire  [127:0] ind_record;
  wire  [2:0]   ind_law;
  wire  [7:0]   ind_point;
  wire  [15:0]  ind_close_step;

  int errors = 0;
  int lost_count = 0;

  run_table #(.RUN_TABLE_ENTRIES(ENTRIES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cg_test        (1'b0),
    .cfg_global     (cfg_global),
    .step           (step),
    .seq_start      (seq_start),
    .close_done     (close_done),
    .echo_valid     (echo_valid),
    .echo_x         (echo_x),
    .echo_z         (echo_z),
    .echo_amp       (echo_amp),
    .echo_law       (echo_law),
    .echo_point     (echo_point),
    .echo_ready     (echo_ready),
    .echo_lost      (echo_lost),
    .table_used     (table_used),
    .ind_valid      (ind_valid),
    .ind_record     (ind_record),
    .ind_law        (ind_law),
    .ind_point      (ind_point),
    .ind_close_step (ind_close_step),
    .ind_taken      (ind_taken)
  );

  always #4.34 clk = !clk;

  always @(posedge clk)
    if (echo_lost)
      lost_count++;

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // one echo, held until the table takes it
  task automatic echo(input int x, input int z, input int amp, input int law, input int point);
    @(negedge clk);
    echo_valid = 1;
    echo_x = x;
    echo_z = z;
    echo_amp = amp;
    echo_law = law;
    echo_point = point;
    @(posedge clk);
    while (!echo_ready)
      @(posedge clk);
    @(negedge clk);
    echo_valid = 0;
  endtask

  // step boundary, waits for close_done and returns its latency
  task automatic boundary(input int new_step, output int cycles);
    @(negedge clk);
    step = new_step;
    seq_start = 1;
    @(negedge clk);
    seq_start = 0;
    cycles = 1;
    while (!close_done) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  function automatic int field(input int first, input int bytes);
    int value = 0;
    for (int b = 0; b < bytes; b++)
      value |= ind_record[8*(first+b) +: 8] << (8*b);
    return value;
  endfunction

  // takes the next indication and checks its record
  task automatic indication(input int entry, input int x, input int z, input int amp, input int peak_law,
                            input int min_law, input int max_law, input int point, input int peak_step,
                            input int first_step, input int close_step);
    int waited = 0;
    while (!ind_valid && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    check(ind_valid, "indication expected");
    check(field(0, 1) == 8'h20 && field(15, 1) == 8'h5A, "record markers");
    check(field(14, 1) == entry, $sformatf("entry %0d, expected %0d", field(14, 1), entry));
    check(field(1, 2) == x, $sformatf("x %0d, expected %0d", field(1, 2), x));
    check(field(3, 1) == z, "z");
    check(field(4, 1) == amp, $sformatf("amp %0d, expected %0d", field(4, 1), amp));
    check(field(5, 1) == (min_law << 3 | peak_law), $sformatf("laws byte 5 %0h", field(5, 1)));
    check(field(13, 1) == max_law, "largest law");
    check(field(6, 1) == point, "peak point");
    check(field(7, 2) == peak_step, "peak step");
    check(field(9, 2) == first_step, $sformatf("first step %0d, expected %0d", field(9, 2), first_step));
    check(field(11, 2) == close_step, $sformatf("closing step %0d, expected %0d", field(11, 2), close_step));
    check(ind_law == peak_law && ind_point == point && ind_close_step == close_step, "indication side fields");
    repeat (3) @(negedge clk);
    check(ind_valid, "indication held until taken");
    ind_taken = 1;
    @(negedge clk);
    ind_taken = 0;
    @(negedge clk);
  endtask

  int cycles;
  int third_cycles = 0;

  initial begin
    cfg_global[36:29] = 16;
    cfg_global[44:37] = 4;
    repeat (3) @(negedge clk);
    rst_n = 1;
    @(negedge clk);
    check(echo_ready && !ind_valid && table_used == 0, "idle after reset");

    // back-to-back echoes in step 1, each sees the last update
    boundary(1, cycles);
    echo(5000, 100, 40, 0, 10);
    echo(130, 20, 60, 1, 30);
    echo(131, 21, 90, 2, 31);
    echo(133, 23, 70, 3, 32);
    repeat (3) @(negedge clk);
    check(table_used == 2, $sformatf("two entries open, table_used %0d", table_used));

    // step 2: only the second run is hit, the first closes at step 3
    boundary(2, cycles);
    echo(135, 20, 50, 4, 33);
    boundary(3, cycles);
    indication(0, 5000, 100, 40, 0, 0, 0, 10, 1, 1, 3);
    repeat (2) @(negedge clk);
    check(table_used == 1, "one entry left");

    // step 3: entry 0 reopens, then an echo between both runs merges them
    echo(112, 20, 30, 5, 40);
    repeat (2) @(negedge clk);
    check(table_used == 2, "entry 0 reopened");
    echo(122, 19, 95, 6, 41);
    repeat (6) @(negedge clk);
    check(table_used == 1, $sformatf("merged into one entry, table_used %0d", table_used));

    // the merged run must also take the next echo at once
    echo(124, 19, 10, 7, 42);
    boundary(4, cycles);
    boundary(5, cycles);
    indication(0, 124, 19, 95, 6, 1, 7, 41, 3, 1, 5);
    repeat (2) @(negedge clk);
    check(table_used == 0, "table empty");

    // fill the table in step 5, one more echo is lost
    for (int e = 0; e < ENTRIES; e++)
      echo(1000 * e + 500, 50, e + 1, e % 8, e);
    repeat (2) @(negedge clk);
    check(table_used == ENTRIES, $sformatf("table full, table_used %0d", table_used));
    echo(60000, 200, 9, 1, 100);
    repeat (2) @(negedge clk);
    check(lost_count == 1, "echo lost with the table full");

    // the whole table closes at one boundary and leaves in order
    boundary(6, cycles);
    boundary(7, cycles);
    check(cycles <= 3, "closing of a full table is immediate");
    for (int e = 0; e < 2; e++)
      indication(e, 1000 * e + 500, 50, e + 1, e % 8, e % 8, e % 8, e, 5, 5, 7);

    // a boundary while the first generation drains takes the second slot
    echo(64000, 10, 1, 0, 1);
    boundary(8, cycles);
    echo(62000, 12, 2, 1, 2);
    boundary(9, cycles);
    check(cycles <= 3, "second closing slot used at once");

    // a third boundary waits until a slot is free
    fork
      boundary(10, third_cycles);
    join_none
    repeat (20) @(negedge clk);
    check(!close_done && third_cycles == 0, "third closing waits");

    // entry 2 was already held; then the lowest closed entries go first
    indication(2, 2500, 50, 3, 2, 2, 2, 2, 5, 5, 7);
    indication(0, 64000, 10, 1, 0, 0, 0, 1, 7, 7, 9);
    indication(1, 62000, 12, 2, 1, 1, 1, 2, 8, 8, 10);
    check(third_cycles > 20, "third closing done after the slot drained");
    for (int e = 3; e < ENTRIES; e++)
      indication(e, 1000 * e + 500, 50, e + 1, e % 8, e % 8, e % 8, e, 5, 5, 7);
    repeat (2) @(negedge clk);
    check(table_used == 0 && !ind_valid, "table drained");

    // reset in mid-traffic, then an echo in the first cycle after it
    echo(700, 7, 7, 7, 7);
    @(negedge clk);
    rst_n = 0;
    @(negedge clk);
    rst_n = 1;
    check(echo_ready && table_used == 0, "reset clears the table");
    echo(800, 8, 8, 1, 8);
    boundary(11, cycles);
    boundary(12, cycles);
    indication(0, 800, 8, 8, 1, 1, 1, 8, 10, 10, 12);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
