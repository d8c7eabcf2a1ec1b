`timescale 1ns/1ps

module tap_tb;

  localparam real CLK_NS = 8.68;
  localparam real TCK_NS = 100.0;

  logic clk_run = 1'b1;
  logic clk_raw = 1'b0;
  logic tck_raw = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic cfg_apply = 1'b0;
  logic [63:0] status_snapshot = 64'h0;

  wire clk = clk_raw & clk_run;

  always #(CLK_NS / 2) clk_raw = ~clk_raw;
  always #(TCK_NS / 2) tck_raw = ~tck_raw;

  wire afe0_clk, afe1_clk, tck;
  wire core_rst_n, afe0_rst_n, afe1_rst_n, config_rst_n, tck_rst_n, tck_config_rst_n, cg_test;
  wire tdo, tdo_en, ring_tdo;
  wire dr_capture, dr_shift, dr_update, select_cfg, select_law, select_status;
  wire [63:0] cfg_global;
  wire [639:0] cfg_law_hold;
  wire [7:0] law_enable, irq_clear;
  wire lt_wr_valid;
  wire [8:0] lt_wr_addr;
  wire [15:0] lt_wr_data;
  logic lt_wr_done = 1'b0;

  clock_reset u_clock_reset (
    .clk (clk), .rst_n (rst_n), .trst_n (trst_n), .test_mode (1'b0), .scan_en (1'b0),
    .afe0_clk_pin (1'b0), .afe1_clk_pin (1'b0), .tck_pin (tck_raw),
    .afe0_clk (afe0_clk), .afe1_clk (afe1_clk), .tck (tck),
    .core_rst_n (core_rst_n), .afe0_rst_n (afe0_rst_n), .afe1_rst_n (afe1_rst_n),
    .config_rst_n (config_rst_n), .tck_rst_n (tck_rst_n), .tck_config_rst_n (tck_config_rst_n),
    .cg_test (cg_test));

  tap u_tap (
    .tck (tck), .rst_n (tck_rst_n), .tms (tms), .tdi (tdi), .ring_tdo (ring_tdo),
    .tdo (tdo), .tdo_en (tdo_en), .dr_capture (dr_capture), .dr_shift (dr_shift),
    .dr_update (dr_update), .select_cfg (select_cfg), .select_law (select_law),
    .select_status (select_status),
    .cg_test (cg_test));

  config_ring u_config_ring (
    .tck (tck), .tck_rst_n (tck_rst_n), .tck_config_rst_n (tck_config_rst_n), .tdi (tdi),
    .dr_capture (dr_capture), .dr_shift (dr_shift), .dr_update (dr_update),
    .select_cfg (select_cfg), .select_law (select_law), .select_status (select_status),
    .ring_tdo (ring_tdo),
    .clk (clk), .rst_n (core_rst_n), .config_rst_n (config_rst_n), .cg_test (cg_test),
    .cfg_apply (cfg_apply), .cfg_global (cfg_global), .cfg_law_hold (cfg_law_hold),
    .law_enable (law_enable), .irq_clear (irq_clear),
    .lt_wr_valid (lt_wr_valid), .lt_wr_addr (lt_wr_addr), .lt_wr_data (lt_wr_data),
    .lt_wr_done (lt_wr_done), .status_snapshot (status_snapshot));

  // law table stand-in: writes three cycles after the request
  logic [15:0] table_mem [0:511];
  int words_written = 0;
  logic [1:0] write_delay = 0;

  always @(posedge clk) begin
    lt_wr_done <= 1'b0;
    if (lt_wr_valid & ~lt_wr_done) begin
      write_delay <= write_delay + 2'd1;
      if (write_delay == 2'd2) begin
        table_mem[lt_wr_addr] <= lt_wr_data;
        words_written++;
        lt_wr_done  <= 1'b1;
        write_delay <= 0;
      end
    end
  end

  // irq_clear pulses
  logic [7:0] irq_clear_seen = 0;
  always @(posedge clk)
    irq_clear_seen <= irq_clear_seen | irq_clear;

  int errors = 0;

  // tdo moves only on the falling edge, and is driven only while shifting
  always @(tdo)
    if (tck !== 1'b0 && tck_rst_n === 1'b1) begin
      $display("BENCH FAIL tdo changed with tck high at %0t", $time);
      errors++;
    end

  always @(posedge tck)
    if (tck_rst_n && tdo_en !== ((u_tap.state == 4'hA) || (u_tap.state == 4'h2))) begin
      $display("BENCH FAIL tdo_en %b in state %h", tdo_en, u_tap.state);
      errors++;
    end

  task automatic check(input string what, input logic [1023:0] got, input logic [1023:0] want);
    if (got !== want) begin
      $display("BENCH FAIL %s: got %h want %h", what, got, want);
      errors++;
    end
  endtask

  // host side of the tap: drive on the falling edge, sample on the rising
  task automatic jtag_clock(input logic t_tms, input logic t_tdi, output logic t_tdo);
    @(negedge tck_raw);
    tms = t_tms;
    tdi = t_tdi;
    @(posedge tck_raw);
    t_tdo = tdo;
  endtask

  task automatic jtag_idle(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++)
      jtag_clock(1'b0, 1'b0, unused);
  endtask

  task automatic jtag_reset();
    logic unused;
    for (int i = 0; i < 5; i++)
      jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic unused;
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      jtag_clock(i == 3, value[i], captured[i]);
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input int length, input logic [703:0] value, output logic [703:0] captured);
    logic unused;
    captured = '0;
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      jtag_clock(i == length - 1, value[i], captured[i]);
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  // ring image of a configuration with reserved bits cleared
  function automatic logic [703:0] stored_bits(input logic [703:0] value);
    logic [703:0] result;
    result = value;
    result[63:61] = 3'b000;
    for (int law = 0; law < 8; law++)
      result[64 + 80*law + 75 +: 5] = 5'b0;
    return result;
  endfunction

  function automatic logic [639:0] law_fields(input logic [703:0] value);
    logic [639:0] result;
    result = value[703:64];
    for (int law = 0; law < 8; law++)
      result[80*law + 75 +: 5] = 5'b0;
    return result;
  endfunction

  logic [3:0]   ir_captured;
  logic [703:0] dr_out;
  logic [703:0] config_a;
  logic [703:0] config_b;
  logic [703:0] law_word;

  initial begin
    config_a = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    // all laws disabled, irq_clear field clear
    for (int law = 0; law < 8; law++)
      config_a[64 + 80*law] = 1'b0;
    config_a[60:53] = 8'h00;
    config_b = ~config_a;
    for (int law = 0; law < 8; law++)
      config_b[64 + 80*law] = (law == 2);
    config_b[60:53] = 8'h15;

    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(TCK_NS * 3);
    trst_n = 1'b1;
    #(CLK_NS * 5);
    rst_n = 1'b1;
    jtag_idle(3);

    // idcode is selected after reset
    shift_dr(32, 704'h0, dr_out);
    check("idcode after reset", dr_out[31:0], 32'h1A1D0001);

    // ir capture
    shift_ir(4'b1111, ir_captured);
    check("ir capture", ir_captured, 4'b0001);

    // bypass on 1111 and an unused code: one bit of delay, captures 0
    shift_dr(9, 704'h1AB, dr_out);
    check("bypass 1111", dr_out[8:0], {8'hAB, 1'b0});
    shift_ir(4'b0101, ir_captured);
    shift_dr(9, 704'h0F3, dr_out);
    check("bypass 0101", dr_out[8:0], {8'hF3, 1'b0});

    // test-logic-reset brings idcode back
    jtag_reset();
    shift_dr(32, 704'h0, dr_out);
    check("idcode after tlr", dr_out[31:0], 32'h1A1D0001);

    // configuration starts at zero after both resets
    shift_ir(4'b1000, ir_captured);
    shift_dr(704, config_a, dr_out);
    check("cfg after power-up", dr_out, 704'h0);
    jtag_idle(4);
    shift_dr(704, config_b, dr_out);
    check("cfg read-back", dr_out, stored_bits(config_a));
    jtag_idle(4);
    check("cfg holding laws", cfg_law_hold, law_fields(config_b));
    check("irq_clear pulse", irq_clear_seen, 8'h15);
    check("applied before cfg_apply", law_enable, 8'h00);
    @(posedge clk);
    cfg_apply <= 1'b1;
    @(posedge clk);
    cfg_apply <= 1'b0;
    @(posedge clk);
    check("applied enables", law_enable, 8'h04);
    check("applied globals", cfg_global, {11'b0, config_b[52:0]});

    // a second update while the core is stopped is refused
    shift_dr(704, config_a, dr_out);
    check("cfg read-back b", dr_out, stored_bits(config_b));
    jtag_idle(2);
    clk_run = 1'b0;
    shift_dr(704, config_a, dr_out);
    jtag_idle(2);
    shift_dr(704, config_b, dr_out);
    jtag_idle(2);
    clk_run = 1'b1;
    jtag_idle(6);
    shift_dr(704, config_a, dr_out);
    check("refused update kept", dr_out[703:64], stored_bits(config_a) >> 64);
    check("refusal count", dr_out[63:61], 3'd1);
    jtag_idle(4);

    // status with cfg_refused
    status_snapshot = 64'h1234_5678_9ABC_DE9F;
    jtag_idle(10);
    shift_ir(4'b1010, ir_captured);
    shift_dr(64, 704'h0, dr_out);
    check("status", dr_out[63:0], 64'h1234_5678_9ABC_DEBF);

    // law words: one written, one refused for an enabled law
    shift_ir(4'b1001, ir_captured);
    law_word = {1'b1, 9'd17, 16'hBEEF};
    shift_dr(26, law_word, dr_out);
    jtag_idle(6);
    law_word = {1'b1, 9'd130, 16'h1111};
    shift_dr(26, law_word, dr_out);
    check("law capture 1", dr_out[25:0], {1'b0, 1'b0, 8'd0, 16'd1});
    jtag_idle(6);
    law_word = {1'b0, 9'd3, 16'h2222};
    shift_dr(26, law_word, dr_out);
    check("law capture 2", dr_out[25:0], {1'b0, 1'b0, 8'd1, 16'd1});
    check("law word written", table_mem[17], 16'hBEEF);
    check("law word refused", (table_mem[130] === 16'h1111), 1'b0);
    check("words written", words_written, 1);

    // refused while the core is in reset
    rst_n = 1'b0;
    jtag_idle(4);
    law_word = {1'b1, 9'd4, 16'h4444};
    shift_dr(26, law_word, dr_out);
    shift_dr(26, 704'h0, dr_out);
    check("law capture in reset", dr_out[25:0], {1'b0, 1'b1, 8'd2, 16'd1});

    // rst_n alone: the core takes the update stage again
    rst_n = 1'b1;
    repeat (12) @(posedge clk);
    check("enables after rst_n", law_enable, 8'h00);
    check("globals after rst_n", cfg_global, {11'b0, config_a[52:0]});
    check("holding after rst_n", cfg_law_hold, law_fields(config_a));
    jtag_idle(4);
    law_word = {1'b1, 9'd5, 16'h5555};
    shift_dr(26, law_word, dr_out);
    jtag_idle(6);
    check("law word after rst_n", table_mem[5], 16'h5555);

    shift_ir(4'b1010, ir_captured);
    shift_dr(64, 704'h0, dr_out);
    check("law_refused flag", dr_out[6:5], 2'b11);

    // trst_n alone keeps the configuration and clears the flags
    trst_n = 1'b0;
    #(TCK_NS * 2);
    trst_n = 1'b1;
    jtag_clock(1'b1, 1'b0, ir_captured[0]);
    jtag_clock(1'b1, 1'b0, ir_captured[0]);
    jtag_idle(2);
    shift_ir(4'b1000, ir_captured);
    shift_dr(704, config_a, dr_out);
    check("cfg after trst_n", dr_out, stored_bits(config_a));
    shift_ir(4'b1010, ir_captured);
    shift_dr(64, 704'h0, dr_out);
    check("flags after trst_n", dr_out[6:5], 2'b00);

    // updates while the core is in reset are all accepted, the last one is taken
    rst_n = 1'b0;
    shift_ir(4'b1000, ir_captured);
    shift_dr(704, config_b, dr_out);
    jtag_idle(1);
    shift_dr(704, config_a, dr_out);
    jtag_idle(1);
    shift_dr(704, config_b, dr_out);
    check("updates in reset", dr_out, stored_bits(config_a));
    rst_n = 1'b1;
    repeat (12) @(posedge clk);
    check("holding after updates in reset", cfg_law_hold, law_fields(config_b));
    check("enables after updates in reset", law_enable, 8'h04);
    shift_dr(704, config_b, dr_out);
    check("no refusal in reset", dr_out[63:61], 3'd0);

    // both low clears the configuration
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(TCK_NS * 3);
    trst_n = 1'b1;
    rst_n = 1'b1;
    jtag_clock(1'b1, 1'b0, ir_captured[0]);
    jtag_clock(1'b1, 1'b0, ir_captured[0]);
    jtag_idle(2);
    shift_ir(4'b1000, ir_captured);
    shift_dr(704, 704'h0, dr_out);
    check("cfg after both resets", dr_out, 704'h0);
    check("holding after both resets", cfg_law_hold, 640'h0);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
