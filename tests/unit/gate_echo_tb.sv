`timescale 1ns/1ps

module gate_echo_tb;

  logic        clk = 0;
  logic        rst_n = 0;
  logic [63:0] cfg_global = '0;
  logic [15:0] step = 16'h0307;
  logic [15:0] pos = 100;
  logic        law_load = 0;
  logic [2:0]  cur_law = 2;
  logic [79:0] cur_cfg = '0;
  logic        cur_fresh = 1;
  logic        ws_raised = 0;
  logic        firing_error = 0;
  logic        pt_valid = 0;
  logic [7:0]  pt_index = 0;
  logic [7:0]  pt_value = 0;
  logic        acq_done = 0;
  logic        fire_rec_ready = 0;
  wire  [7:0]  surface_center;
  wire  [7:0]  surface_half;
  wire  [7:0]  foot_center;
  wire  [7:0]  foot_half;
  wire         fire_rec_valid;
  wire  [7:0]  fire_rec_byte;
  wire         fire_rec_last;
  wire         record_done;
  wire         alarm;
  wire  [7:0]  coupling_count;
  wire         echo_valid;
  wire  [15:0] echo_x;
  wire  [7:0]  echo_z;
  wire  [7:0]  echo_amp;
  wire  [2:0]  echo_law;
  wire  [7:0]  echo_point;

  int errors = 0;

  gate_tracker u_gate_tracker (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_global          (cfg_global),
    .step                (step),
    .law_load            (law_load),
    .cur_law             (cur_law),
    .cur_cfg             (cur_cfg),
    .cur_fresh           (cur_fresh),
    .ws_raised           (ws_raised),
    .firing_error        (firing_error),
    .pt_valid            (pt_valid),
    .pt_index            (pt_index),
    .pt_value            (pt_value),
    .acq_done            (acq_done),
    .gate_surface_center (surface_center),
    .gate_surface_half   (surface_half),
    .gate_foot_center    (foot_center),
    .gate_foot_half      (foot_half),
    .fire_rec_valid      (fire_rec_valid),
    .fire_rec_byte       (fire_rec_byte),
    .fire_rec_last       (fire_rec_last),
    .fire_rec_ready      (fire_rec_ready),
    .record_done         (record_done),
    .alarm               (alarm),
    .coupling_count      (coupling_count),
    .cg_test (1'b0)
  );

  echo_detector u_echo_detector (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_global          (cfg_global),
    .pos                 (pos),
    .law_load            (law_load),
    .cur_law             (cur_law),
    .cur_cfg             (cur_cfg),
    .gate_surface_center (surface_center),
    .gate_surface_half   (surface_half),
    .gate_foot_center    (foot_center),
    .gate_foot_half      (foot_half),
    .pt_valid            (pt_valid),
    .pt_index            (pt_index),
    .pt_value            (pt_value),
    .echo_valid          (echo_valid),
    .echo_x              (echo_x),
    .echo_z              (echo_z),
    .echo_amp            (echo_amp),
    .echo_law            (echo_law),
    .echo_point          (echo_point),
    .echo_ready          (1'b1)
  );

  always #4.34 clk = !clk;

  initial begin
    #1000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // echoes and record bytes as they leave
  longint echoes [$];
  logic [7:0] record [$];
  int done_count = 0;

  always @(posedge clk) begin
    fire_rec_ready <= $urandom_range(0, 1);
    if (echo_valid)
      echoes.push_back({24'd0, echo_point, echo_amp, echo_z, echo_x});
    if (fire_rec_valid && fire_rec_ready) begin
      record.push_back(fire_rec_byte);
      check(fire_rec_last == (record.size() % 8 == 0), "record last flag");
    end
    if (record_done)
      done_count++;
  end

  task automatic ascan(input logic [7:0] values [0:255]);
    @(negedge clk);
    law_load = 1;
    @(negedge clk);
    law_load = 0;
    repeat (10) @(negedge clk);
    for (int p = 0; p < 256; p++) begin
      pt_valid = 1;
      pt_index = p;
      pt_value = values[p];
      @(negedge clk);
      pt_valid = 0;
      repeat (11) @(negedge clk);
    end
    acq_done = 1;
    @(negedge clk);
    acq_done = 0;
    wait (record_done);
    @(negedge clk);
  endtask

  function automatic longint echo_word(input int point, input int amp, input int z, input int x);
    return {24'd0, 8'(point), 8'(amp), 8'(z), 16'(x)};
  endfunction

  logic [7:0] values [0:255];

  initial begin
    cfg_global[4:2] = 2;
    cfg_global[12:5] = 2;
    cfg_global[20:13] = 120;
    cfg_global[28:21] = 30;
    cur_cfg[18:11] = -8'sd20;
    cur_cfg[26:19] = 200;
    cur_cfg[34:27] = 20;
    cur_cfg[42:35] = 5;
    cur_cfg[50:43] = 50;
    cur_cfg[58:51] = 200;
    cur_cfg[66:59] = 10;
    cur_cfg[74:67] = 60;
    repeat (3) @(negedge clk);
    rst_n = 1;

    // first A-scan of law 2, from the initial centers
    for (int p = 0; p < 256; p++)
      values[p] = 0;
    values[18] = 80;
    values[22] = 90;
    values[50] = 40;
    values[51] = 70;
    values[52] = 70;
    values[100] = 35;
    values[189] = 50;
    values[190] = 50;
    values[205] = 100;
    values[207] = 100;
    values[255] = 200;
    ws_raised = 1;
    ascan(values);

    check(echoes.size() == 3, $sformatf("%0d echoes", echoes.size()));
    if (echoes.size() == 3) begin
      check(echoes[0] == echo_word(51, 70, 39, 1536), $sformatf("echo 0 %08h", echoes[0]));
      check(echoes[1] == echo_word(100, 35, 78, 1475), $sformatf("echo 1 %08h", echoes[1]));
      check(echoes[2] == echo_word(189, 50, 147, 1363), $sformatf("echo 2 %08h", echoes[2]));
    end
    check(record.size() == 8, "one firing record");
    if (record.size() == 8)
      check(record[0] == 8'h12 && record[1] == 8'h07 && record[2] == 20 && record[3] == 90 && record[4] == 200
            && record[5] == 100 && record[6] == 8'h0B && record[7] == 205, "firing record bytes");
    check(coupling_count == 1 && !alarm, "coupling count 1");

    // second A-scan from the tracked centers, nothing found
    echoes.delete();
    record.delete();
    cur_fresh = 0;
    ws_raised = 0;
    firing_error = 1;
    for (int p = 0; p < 256; p++)
      values[p] = 0;
    ascan(values);
    check(echoes.size() == 0, "no echo in an empty A-scan");
    if (record.size() == 8)
      check(record[2] == 22 && record[3] == 0 && record[4] == 205 && record[6] == 8'h04 && record[7] == 195, "second record");
    repeat (2) @(negedge clk);
    check(coupling_count == 2 && alarm, "alarm after two weak A-scans");

    // a strong foot echo clears the count, and the centers stay when not found
    values[205] = 130;
    ascan(values);
    check(record.size() == 16 && record[10] == 22 && record[12] == 205, "centers kept");
    repeat (2) @(negedge clk);
    check(coupling_count == 0 && !alarm, "coupling restored");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
