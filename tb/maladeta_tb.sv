`timescale 1ns/1ps

module maladeta_tb;
  import ufd_model::*;

  // pins

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic afe0_clk = 1'b0;
  logic afe0_frame = 1'b0;
  logic [11:0] afe0_data = '0;
  logic afe1_clk = 1'b0;
  logic afe1_frame = 1'b0;
  logic [11:0] afe1_data = '0;
  logic enc_a = 1'b0;
  logic enc_b = 1'b0;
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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .afe0_clk   (afe0_clk),
    .afe0_frame (afe0_frame),
    .afe0_data  (afe0_data),
    .afe1_clk   (afe1_clk),
    .afe1_frame (afe1_frame),
    .afe1_data  (afe1_data),
    .enc_a      (enc_a),
    .enc_b      (enc_b),
    .fire       (fire),
    .law        (law),
    .alarm      (alarm),
    .irq        (irq),
    .out_clk    (out_clk),
    .out_valid  (out_valid),
    .out_frame  (out_frame),
    .out_data   (out_data)
  );

  pullup (tdo);

  // run control

  string test_name;
  real period = 8.68;
  real clock_low;
  real clock_high;
  int errors = 0;
  int notes = 0;
  bit finished = 0;
  bit power_good = 0;

  localparam real TCK_HALF = 50.0;

  // Either grade, at the core period of +period_ns. A time that follows
  // from the clock ratio is a number of core cycles, or is written as its
  // value at the standard grade's 8.680 ns and taken through core_ns(), which
  // keeps its number of core (and AFE) cycles; at 8.680 ns it is the value
  // written, to the bit. The AFE clocks run at three core periods. TCK, the
  // encoder's steps, the AFE data window (afe_launch), the resets of
  // power_up and the waits on TAP accesses stay in absolute ns.
  localparam real STANDARD_PERIOD_NS = 8.68;
  real afe_half_ns;
  real afe_trim_ns;
  real crossing_ns;
  // each AFE's half period and first edge, which its runs may change
  real afe_half[2];
  real afe_first_edge[2];

  function automatic real core_ns(real standard_ns);
    return standard_ns * (period / STANDARD_PERIOD_NS);
  endfunction

  function automatic string now();
    return $sformatf("%0.3f us", $realtime / 1000.0);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("BENCH FAIL at %s: %s", now(), message);
  endfunction

  function automatic void note(string message);
    notes++;
    if (notes <= 60) $display("note at %s: %s", now(), message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // core clock, rising edges at clock_low + k * period
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period)) period = STANDARD_PERIOD_NS;
    clock_high = $rtoi(period * 500.0 + 0.5) / 1000.0;
    clock_low = period - clock_high;
    // AFE half period 1.5 core periods (13.02 ns, 10.8495 ns), unless a
    // bench-only +afe_period_ns sets the AFE period apart from the core's;
    // its edges fall on core edges, rising on falling ones from
    // afe_first_edge, with afe_trim_ns taking up the core clock's own
    // rounding to whole ps (0 at 8.680 ns, -0.5 ps at 7.233 ns)
    afe_half_ns = 1.5 * period;
    if ($value$plusargs("afe_period_ns=%f", afe_half_ns)) afe_half_ns = afe_half_ns / 2.0;
    afe_trim_ns = clock_low - period / 2.0;
    afe_half = '{afe_half_ns, afe_half_ns};
    afe_first_edge = '{12.0 * period, 12.0 * period};
    // guaranteed minimum crossing, 6.5 core cycles less 20 ps at the
    // standard grade (interface, Pairing): 56.4 ns there
    crossing_ns = core_ns(56.4);
    forever begin
      #(clock_low) clk = 1'b1;
      #(clock_high) clk = 1'b0;
    end
  end

  always #(TCK_HALF) tck = ~tck;

  function automatic real core_phase(real t, real origin);
    real r;
    r = t - origin - $floor((t - origin) / period) * period;
    if (r > period / 2.0) r = r - period;
    return r;
  endfunction

  // AFEs

  typedef struct {
    real t3;
    int value[4];
  } frame_t;

  typedef struct {
    real t;
    int x[8];
    bit uncertain;
  } pair_t;

  typedef struct {
    real t;
    bit sure;
  } drop_t;

  // inside the data window, 1.5 to 5.0 ns after each AFE edge, in either grade
  real afe_launch = 4.34;
  bit afe_framing[2] = '{1'b1, 1'b1};
  bit afe_glitch[2] = '{1'b0, 1'b0};
  int afe_glitch_word[2] = '{1, 1};
  bit afe_hold[2] = '{1'b0, 1'b0};
  real afe_pause[2] = '{0.0, 0.0};
  real afe_shift[2] = '{0.0, 0.0};
  int afe_noise = 60;

  frame_t frames0[$];
  frame_t frames1[$];
  pair_t pairs[$];
  drop_t drops[$];
  real framing_errors[$];
  real wild_from = 1.0e30;
  real wild_to = -1.0;
  bit mark_next_uncertain = 0;

  // scene of the firing being acquired, in sample indices after sample 0
  bit scene_active = 0;
  real scene_origin = 0.0;
  int scene_frame[2] = '{0, 0};
  int scene_lo[$];
  int scene_hi[$];
  int scene_amp[$];

  function automatic int afe_value(int a, int element, int n);
    int value;
    value = $urandom_range(2 * afe_noise) - afe_noise;
    if (scene_active && n >= 0)
      for (int i = 0; i < scene_lo.size(); i++)
        if (n >= scene_lo[i] && n <= scene_hi[i]) value += scene_amp[i] + 7 * element - 11 * a;
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return value;
  endfunction

  task automatic set_afe_clock(int a, bit level);
    if (a == 0) afe0_clk = level;
    else afe1_clk = level;
  endtask

  task automatic set_afe_word(int a, bit frame_bit, int value);
    if (a == 0) begin
      afe0_frame = frame_bit;
      afe0_data = 12'(value);
    end else begin
      afe1_frame = frame_bit;
      afe1_data = 12'(value);
    end
  endtask

  task automatic afe_process(int a);
    real edge_at;
    int word;
    int value[4];
    bit framing;
    bit glitch;
    int n;
    frame_t frame;
    edge_at = afe_first_edge[a];
    word = 0;
    forever begin
      if (word == 0) begin
        if (afe_pause[a] > 0.0) begin
          edge_at += afe_pause[a];
          afe_pause[a] = 0.0;
        end
        if (afe_shift[a] != 0.0) begin
          edge_at += afe_shift[a];
          afe_shift[a] = 0.0;
        end
      end
      if (edge_at > $realtime) #(edge_at - $realtime);
      set_afe_clock(a, word % 2 == 0);
      if (word == 0) begin
        framing = afe_framing[a];
        glitch = afe_glitch[a];
        afe_glitch[a] = 0;
        n = -1;
        if (scene_active && edge_at + 3.0 * afe_half[a] >= scene_origin) begin
          n = scene_frame[a];
          scene_frame[a]++;
        end
        for (int e = 0; e < 4; e++) value[e] = afe_value(a, e, n);
      end
      #(afe_launch);
      if (!afe_hold[a])
        set_afe_word(a, framing && (word == 0 || (glitch && word == afe_glitch_word[a])), framing ? value[word] : 0);
      if (word == afe_glitch_word[a] && framing && glitch) framing_errors.push_back(edge_at);
      if (word == 3 && framing && !glitch) begin
        frame.t3 = edge_at;
        frame.value = value;
        if (a == 0) frames0.push_back(frame);
        else frames1.push_back(frame);
        pair_walk();
      end
      word = (word + 1) % 4;
      edge_at += afe_half[a] + (word % 2 == 1 ? afe_trim_ns : -afe_trim_ns);
    end
  endtask

  function automatic void add_drop(real t, bit sure);
    drop_t d;
    d.t = t + crossing_ns;
    d.sure = sure;
    drops.push_back(d);
    if (!sure) mark_next_uncertain = 1;
  endfunction

  bit fifo_full_episode = 0;

  // pairs by launch time of word 3, as the core pairs by arrival stamp; a
  // stopped AFE leaves the other's FIFO full, and the frames that meet its
  // restart may be dropped on either side, so those drops are uncertain
  function automatic void pair_walk();
    real d;
    real magnitude;
    pair_t p;
    if (frames0.size() > 4 && frames1.size() == 0 || frames1.size() > 4 && frames0.size() == 0) begin
      if (!fifo_full_episode) repeat (4) add_drop($realtime, 0);
      fifo_full_episode = 1;
    end else if (frames0.size() > 0 && frames1.size() > 0) fifo_full_episode = 0;
    while (frames0.size() > 4 && frames1.size() == 0) begin
      add_drop(frames0[4].t3, 0);
      frames0.delete(4);
    end
    while (frames1.size() > 4 && frames0.size() == 0) begin
      add_drop(frames1[4].t3, 0);
      frames1.delete(4);
    end
    while (frames0.size() > 0 && frames1.size() > 0) begin
      d = frames0[0].t3 - frames1[0].t3;
      magnitude = d < 0.0 ? -d : d;
      if (magnitude <= 3.0 * period) begin
        p.t = d < 0.0 ? frames1[0].t3 : frames0[0].t3;
        for (int e = 0; e < 4; e++) begin
          p.x[e] = frames0[0].value[e];
          p.x[4+e] = frames1[0].value[e];
        end
        p.uncertain = magnitude > 2.0 * period || mark_next_uncertain;
        mark_next_uncertain = magnitude > 2.0 * period;
        pairs.push_back(p);
        void'(frames0.pop_front());
        void'(frames1.pop_front());
      end else if (d < 0.0) begin
        add_drop(frames0[0].t3, magnitude > 4.0 * period && frames0.size() < 4);
        void'(frames0.pop_front());
      end else begin
        add_drop(frames1[0].t3, magnitude > 4.0 * period && frames1.size() < 4);
        void'(frames1.pop_front());
      end
    end
  endfunction

  // TAP

  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_CFG = 4'b1000;
  localparam logic [3:0] IR_LAW = 4'b1001;
  localparam logic [3:0] IR_STATUS = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = IDCODE_CODE;

  logic [3:0] tap_ir = IR_IDCODE;
  bit tap_busy = 0;
  event tap_update;
  bit tap_abort = 0;

  task automatic tap_clock(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_lock();
    while (tap_busy) @(posedge tck);
    tap_busy = 1;
  endtask

  task automatic tap_unlock();
    tap_busy = 0;
  endtask

  task automatic tap_idle(int cycles);
    bit unused;
    repeat (cycles) tap_clock(0, 0, unused);
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_ir = IR_IDCODE;
  endtask

  task automatic ir_scan(logic [3:0] code, output logic [3:0] captured);
    bit bit_out;
    tap_clock(1, 0, bit_out);
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(0, 0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_ir = code;
  endtask

  task automatic select_ir(logic [3:0] code);
    logic [3:0] captured;
    if (tap_ir == code) return;
    ir_scan(code, captured);
    check(captured == 4'b0001, $sformatf("IR capture %b, expected 0001", captured));
  endtask

  task automatic dr_scan(int length, logic [CONFIG_BITS-1:0] data_in, output logic [CONFIG_BITS-1:0] data_out);
    bit bit_out;
    data_out = '0;
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(0, 0, bit_out);
    for (int i = 0; i < length; i++) begin
      if (tap_abort) return;
      tap_clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    if (tap_abort) return;
    tap_clock(1, 0, bit_out);
    -> tap_update;
    tap_clock(0, 0, bit_out);
  endtask

  // configuration and law table

  typedef struct {
    real t;
    logic [CONFIG_BITS-1:0] bits;
  } config_entry_t;

  config_entry_t config_log[$];
  logic [CONFIG_BITS-1:0] cfg_stage = '0;
  config_t cfg_now;

  logic [15:0] law_word[512];
  bit law_known[512];
  int law_written = 0;
  int law_refused = 0;
  bit tap_cfg_refused = 0;
  bit tap_law_refused = 0;

  int cfg_refused_count = 0;

  function automatic logic [CONFIG_BITS-1:0] cfg_capture();
    logic [CONFIG_BITS-1:0] bits;
    bits = cfg_stage;
    bits[63:61] = 3'(cfg_refused_count > 7 ? 7 : cfg_refused_count);
    return bits;
  endfunction

  // ones in every reserved bit, which the ring does not store
  function automatic logic [CONFIG_BITS-1:0] with_reserved(logic [CONFIG_BITS-1:0] bits);
    bits[63:61] = 3'b111;
    for (int l = 0; l < 8; l++) bits[64+LAW_BITS*l+75 +: 5] = 5'b11111;
    return bits;
  endfunction

  function automatic void log_config(logic [CONFIG_BITS-1:0] bits);
    config_entry_t entry;
    entry.t = $realtime;
    entry.bits = bits;
    config_log.push_back(entry);
    cfg_stage = bits;
    cfg_now = unpack_config(bits);
  endfunction

  task automatic write_config(config_t c);
    logic [CONFIG_BITS-1:0] bits;
    logic [CONFIG_BITS-1:0] captured;
    tap_lock();
    select_ir(IR_CFG);
    bits = pack_config(c);
    dr_scan(CONFIG_BITS, with_reserved(bits), captured);
    check(captured == cfg_capture(), "USER_CFG capture differs from the last accepted update");
    log_config(bits);
    irq_clear_event(c.global.irq_clear);
    if (c.global.irq_clear & 1) coupling_sticky = 0;
    if (rst_n && sequencer_idle()) alarm_decide(c.global.coupling_steps, $realtime);
    tap_unlock();
  endtask

  // the shifted value goes back unchanged, so the update that follows is harmless
  task automatic read_config(output logic [CONFIG_BITS-1:0] captured);
    tap_lock();
    select_ir(IR_CFG);
    dr_scan(CONFIG_BITS, cfg_capture(), captured);
    tap_unlock();
  endtask

  // a law-table word through USER_LAW, expected to be written or refused
  // by_model leaves the outcome to the core's state at the tck edge in Update-DR
  task automatic write_law_word(int address, logic [15:0] value, bit expect_written, bit by_model = 0);
    logic [CONFIG_BITS-1:0] data_in;
    logic [CONFIG_BITS-1:0] discarded;
    tap_lock();
    select_ir(IR_LAW);
    data_in = '0;
    data_in[15:0] = value;
    data_in[24:16] = 9'(address);
    data_in[25] = 1'b1;
    dr_scan(26, data_in, discarded);
    if (by_model) expect_written = core_takes_word($realtime);
    if (expect_written) begin
      law_word[address] = value;
      law_known[address] = 1;
      law_written++;
    end else begin
      if (law_refused < 255) law_refused++;
      tap_law_refused = 1;
    end
    tap_unlock();
  endtask

  task automatic read_law_capture(output logic [25:0] captured);
    logic [CONFIG_BITS-1:0] data_out;
    tap_lock();
    select_ir(IR_LAW);
    dr_scan(26, '0, data_out);
    captured = data_out[25:0];
    tap_unlock();
  endtask

  task automatic check_law_counts(string where);
    logic [25:0] captured;
    read_law_capture(captured);
    check(int'(captured[15:0]) == (law_written & 16'hffff),
          $sformatf("%s: USER_LAW written count %0d, expected %0d", where, captured[15:0], law_written));
    check(int'(captured[23:16]) == law_refused,
          $sformatf("%s: USER_LAW refused count %0d, expected %0d", where, captured[23:16], law_refused));
    check(captured[24] == !rst_n, $sformatf("%s: USER_LAW core-in-reset bit %b", where, captured[24]));
  endtask

  // trst_n alone, released with tms high just after a falling edge of tck
  task automatic trst_pulse();
    @(negedge tck);
    #(10.0);
    tms = 1;
    trst_n = 0;
    #(170.0);
    @(negedge tck);
    #(5.0);
    trst_n = 1;
    tap_ir = IR_IDCODE;
    cfg_refused_count = 0;
    law_refused = 0;
    law_written = 0;
    tap_law_refused = 0;
    tap_cfg_refused = 0;
  endtask

  // IDCODE read right after trst_n, with tms high on the two edges that its
  // synchronizer takes
  task automatic tap_first_access(string where);
    logic [CONFIG_BITS-1:0] out;
    bit unused;
    tap_clock(1, 0, unused);
    tap_clock(1, 0, unused);
    tap_idle(1);
    dr_scan(32, '0, out);
    if (out[31:0] != IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE read from the first TCK edge after trst_n gives %08x", where, out[31:0]));
      tap_reset();
      dr_scan(32, '0, out);
      check(out[31:0] == IDCODE_VALUE, $sformatf("%s: IDCODE after trst_n and Test-Logic-Reset %08x", where, out[31:0]));
    end
  endtask

  task automatic read_status(output logic [63:0] value);
    logic [CONFIG_BITS-1:0] data_out;
    tap_lock();
    select_ir(IR_STATUS);
    dr_scan(64, '0, data_out);
    value = data_out[63:0];
    tap_unlock();
  endtask

  // law table contents used by the runs
  function automatic void make_law(int law_index, int smallest, int spread, int variant);
    int base;
    int pattern[8] = '{0, 1, 2, 3, 3, 2, 1, 0};
    base = 64 * law_index;
    for (int e = 0; e < 8; e++) begin
      law_word[base+e] = delay_word(smallest + (pattern[(e + variant) % 8] * spread) / 3,
                                    (3 * e + law_index + variant) % 16, (e * 5 + law_index) % 16);
      law_word[base+8+e] = weight_word(96 + 9 * e + 5 * law_index + variant, (e + 3 * law_index) % 64);
    end
    for (int i = 0; i < 48; i++)
      law_word[base+16+i] = 16'(30000 + 420 * i + ((law_index * 37 + i * 13 + variant * 5) % 900));
  endfunction

  // words that a law reads at decimation dec from window start ws
  task automatic send_law(int law_index, int window_start, bit dec4, int window_end = -1);
    int base;
    int first;
    int last;
    int smallest;
    int integer_delay;
    int beams;
    logic [15:0] wanted[64];
    base = 64 * law_index;
    for (int i = 0; i < 64; i++) wanted[i] = law_word[base+i];
    smallest = 254;
    for (int e = 0; e < 8; e++) begin
      integer_delay = int'(wanted[e][11:4]);
      if (integer_delay > 254) integer_delay = 254;
      if (integer_delay < smallest) smallest = integer_delay;
    end
    if (window_start < smallest) window_start = smallest;
    if (window_end < window_start) window_end = window_start;
    beams = dec4 ? 1024 : 512;
    first = window_start >> 5;
    last = (window_end + beams - 1) >> 5;
    if (last < 47) last++;
    if (last > 47) last = 47;
    if (first > 47) first = 47;
    for (int i = 0; i < 16; i++) write_law_word(base + i, wanted[i], 1);
    for (int i = first; i <= last; i++) write_law_word(base + 16 + i, wanted[16+i], 1);
  endtask

  function automatic config_t default_config();
    config_t c;
    c.global.run = 1;
    c.global.dec4 = 0;
    c.global.coupling_law = 0;
    c.global.coupling_steps = 0;
    c.global.coupling_threshold = 40;
    c.global.echo_threshold = 70;
    c.global.tol_x = 20;
    c.global.tol_z = 3;
    c.global.irq_mask = 8'h1f;
    c.global.irq_clear = 0;
    for (int l = 0; l < 8; l++) begin
      c.law[l].enable = 0;
      c.law[l].window_start = 4 + l;
      c.law[l].proj = l - 4;
      c.law[l].depth = 248 + l;
      c.law[l].surface_center = 12;
      c.law[l].surface_half = 6;
      c.law[l].surface_threshold = 80;
      c.law[l].foot_center = 232;
      c.law[l].foot_half = 8;
      c.law[l].foot_threshold = 80;
    end
    return c;
  endfunction

  // the last update more than 2 us before t, and any newer one, may apply at t
  function automatic void config_candidates(real t, ref logic [CONFIG_BITS-1:0] list[$]);
    int settled;
    list.delete();
    settled = -1;
    for (int i = 0; i < config_log.size(); i++)
      if (config_log[i].t <= t - 2000.0) settled = i;
    if (settled < 0) list.push_back('0);
    for (int i = (settled < 0 ? 0 : settled); i < config_log.size(); i++)
      if (config_log[i].t <= t) list.push_back(config_log[i].bits);
  endfunction

  // encoder

  int encoder_phase = 0;
  int position = 0;

  // sequences as the bench expects them
  bit sequence_active = 0;
  bit sequence_pending = 0;
  int sequence_owed = 0;
  int sequence_step = -1;
  int sequence_pos = 0;
  int sequence_next_step = 0;
  int sequence_last_law = -1;
  int sequence_owed_pos[$];
  int sequence_pos_of[int];
  int sequence_open[int];
  int sequences_done = 0;
  int epoch = 0;

  task automatic encoder_step(int direction);
    logic [1:0] gray[4] = '{2'b00, 2'b10, 2'b11, 2'b01};
    step_effect_t effect;
    encoder_phase = (encoder_phase + direction) & 3;
    {enc_a, enc_b} = gray[encoder_phase];
    if (!rst_n) return;
    effect = step_effect(edges_since_release($realtime) + 1);
    if (effect == STEP_IGNORED) begin
      note("encoder step before the synchronizers settle after rst_n, ignored");
      return;
    end
    position = (position + direction) & 16'hffff;
    if (!cfg_now.global.run) return;
    if (effect == STEP_POSITION) begin
      note("encoder step before the configuration is applied after rst_n, counted without a sequence");
      return;
    end
    if (sequence_active || sequence_owed > 0 || sequence_pending) begin
      if (!sequence_pending) sequence_pending = 1;
      else overrun_event();
    end else begin
      sequence_owed++;
      sequence_owed_pos.push_back(position);
    end
  endtask

  // status model

  typedef struct {
    real t;
    bit sure;
  } status_event_t;

  status_event_t drop_events[$];
  status_event_t framing_events[$];
  status_event_t lost_events[$];
  status_event_t overrun_events[$];
  status_event_t coupling_events[$];
  real core_reset_at[$];
  real clear_at[$];
  int clear_bits[$];

  function automatic void push_event(ref status_event_t list[$], input real t, input bit sure);
    status_event_t item;
    item.t = t;
    item.sure = sure;
    list.push_back(item);
  endfunction

  function automatic void overrun_event();
    push_event(overrun_events, $realtime, 1);
  endfunction

  function automatic void irq_clear_event(int bits);
    if (bits == 0) return;
    clear_at.push_back($realtime);
    clear_bits.push_back(bits);
  endfunction

  real core_release_at[$];

  // rising edges of clk and tck up to t
  function automatic int clk_rises(real t);
    return $rtoi($floor((t - clock_low) / period + 1.0e-6)) + 1;
  endfunction

  function automatic int tck_rises(real t);
    return $rtoi($floor((t - TCK_HALF) / (2.0 * TCK_HALF) + 1.0e-6)) + 1;
  endfunction

  function automatic int edges_since_release(real t);
    if (core_release_at.size() == 0) return 1 << 20;
    return clk_rises(t) - clk_rises(core_release_at[$]);
  endfunction

  // a USER_LAW word whose Update-DR acts on the tck edge at t
  function automatic bit core_takes_word(real t);
    int edges;
    real applied_at;
    if (!rst_n) return 0;
    edges = edges_since_release(t);
    applied_at = clock_low + (clk_rises(core_release_at[$]) - 1 + CONFIG_APPLY_EDGE) * period;
    return law_word_taken(edges, edges < CONFIG_APPLY_EDGE ? 0 : tck_rises(t) - tck_rises(applied_at));
  endfunction

  function automatic bit in_core_reset(real t);
    real asserted;
    real released;
    asserted = last_reset(t);
    released = last_release(t);
    return released < asserted;
  endfunction

  function automatic real last_release(real t);
    real r;
    r = 0.0;
    foreach (core_release_at[i]) if (core_release_at[i] <= t) r = core_release_at[i];
    return r;
  endfunction

  // the core counts from the later of power-up and its last reset
  function automatic real last_reset(real t);
    real r;
    r = 0.0;
    foreach (core_reset_at[i]) if (core_reset_at[i] <= t) r = core_reset_at[i];
    return r;
  endfunction

  function automatic void count_range(ref status_event_t list[$], input real t, input real margin, output int lo,
                                     output int hi);
    real origin;
    origin = last_reset(t);
    lo = 0;
    hi = 0;
    foreach (list[i]) begin
      if (list[i].t <= origin) continue;
      if (list[i].t <= t - margin && list[i].sure) lo++;
      if (list[i].t <= t + 200.0) hi++;
    end
    if (lo > 255) lo = 255;
    if (hi > 255) hi = 255;
  endfunction

  // a sticky bit may read 1 when a set can lie after the last clear in the window
  function automatic void sticky_range(ref status_event_t list[$], input int bit_index, input real t, input real margin,
                                       output bit lo, output bit hi);
    real origin;
    real last_clear_before;
    real last_clear_any;
    origin = last_reset(t);
    last_clear_before = origin;
    last_clear_any = origin;
    foreach (clear_at[i])
      if (clear_bits[i][bit_index]) begin
        if (clear_at[i] <= t - margin && clear_at[i] > last_clear_before) last_clear_before = clear_at[i];
        if (clear_at[i] <= t && clear_at[i] > last_clear_any) last_clear_any = clear_at[i];
      end
    lo = 0;
    hi = 0;
    foreach (list[i]) begin
      if (list[i].t <= origin) continue;
      if (list[i].sure && list[i].t > last_clear_any && list[i].t <= t - margin) lo = 1;
      if (list[i].t > last_clear_before + 0.0 && list[i].t <= t + 200.0) hi = 1;
    end
  endfunction

  function automatic void sticky_ranges(real t, real margin, output logic [4:0] lo, output logic [4:0] hi);
    bit l;
    bit h;
    sticky_range(coupling_events, 0, t, margin, l, h);
    lo[0] = l;
    hi[0] = h;
    sticky_range(lost_events, 1, t, margin, l, h);
    lo[1] = l;
    hi[1] = h;
    sticky_range(overrun_events, 2, t, margin, l, h);
    lo[2] = l;
    hi[2] = h;
    sticky_range(drop_events, 3, t, margin, l, h);
    lo[3] = l;
    hi[3] = h;
    sticky_range(framing_events, 4, t, margin, l, h);
    lo[4] = l;
    hi[4] = h;
  endfunction

  // drops and framing errors of the pair walk become status events
  int drops_seen = 0;
  int framing_seen = 0;

  function automatic void collect_afe_events();
    real seen_at;
    while (drops_seen < drops.size()) begin
      seen_at = drops[drops_seen].t;
      if (!in_core_reset(seen_at))
        push_event(drop_events, seen_at, drops[drops_seen].sure && seen_at > last_release(seen_at) + core_ns(600.0));
      drops_seen++;
    end
    while (framing_seen < framing_errors.size()) begin
      seen_at = framing_errors[framing_seen] + crossing_ns;
      if (!in_core_reset(seen_at)) push_event(framing_events, seen_at, 1);
      framing_seen++;
    end
  endfunction

  // firings

  class firing_info;
    int law_index;
    int step;
    int pos;
    bit dec4;
    config_t settings;
    law_load_t loaded;
    real fire_at;
    bit fired;
    ascan_record record;
    int points;
    int surface_center;
    int foot_center;
    int region_lo;
    int region_hi;
    // incremental echo search
    bit in_run;
    int run_point;
    int run_amp;
    byte unsigned expected_record[8];
    bit coupling;
    real last_point_at;
    // the firing record as the host saw it
    real record_at;
    bit held;
  endclass

  firing_info latest;
  firing_info awaiting_fire;
  firing_info acquiring;
  firing_info record_queue[$];

  int surface_center[8];
  int foot_center[8];
  bit fresh[8] = '{default: 1'b1};
  bit applied_enable[8] = '{default: 1'b0};
  coupling_state_t coupling_model = '{0, 0, 1'b0};
  int alarm_model_rises = 0;
  int alarm_model_falls = 0;
  bit coupling_sticky = 0;

  run_table_model table_model = new();
  history_model history = new();
  real entry_closed_at[ENTRIES];
  real entry_freed_at[ENTRIES];
  real previous_window_end = 0.0;

  // figures
  real beam_cycles_sum = 0.0;
  int beam_cycles_count = 0;
  real worst_latency = -1.0e9;
  int ascans_checked = 0;
  int points_checked = 0;
  int points_skipped = 0;
  int indications_seen = 0;
  int windows_seen = 0;
  int marked_lanes = 0;
  int firing_records_seen = 0;
  int status_records_seen = 0;
  int echoes_seen = 0;
  int aligned[3] = '{0, 0, 0};
  real power_from = -1.0;
  real power_to = -1.0;
  bit alarm_seen = 0;
  int alarm_pin_rises = 0;
  int alarm_pin_falls = 0;

  // a record carrying step s shows that sequence s has started
  function automatic void advance_to_step(int step);
    while (table_model.close_count <= step) begin
      void'(table_model.close_step(table_model.close_count));
      for (int i = 0; i < ENTRIES; i++)
        if (table_model.entry[i].state == CLOSED && table_model.entry[i].closing_step == table_model.close_count - 1)
          entry_closed_at[i] = $realtime;
    end
  endfunction

  function automatic void start_sequence(int step);
    check(step == sequence_next_step, $sformatf("sequence step %0d, expected %0d", step, sequence_next_step));
    // a pending step starts its sequence at the end of the current one
    if (sequence_owed > 0) begin
      sequence_owed--;
      sequence_pos = sequence_owed_pos.pop_front();
    end else if (sequence_pending) begin
      sequence_pending = 0;
      sequence_pos = position;
    end else fail($sformatf("sequence %0d started with no encoder step", step));
    sequence_pos_of[step] = sequence_pos;
    sequence_open[step] = 1;
    sequence_active = 1;
    sequence_step = step;
    sequence_next_step = (step + 1) & 16'hffff;
    sequence_last_law = -1;
    advance_to_step(step);
  endfunction

  // header of an A-scan: law order, step, position, configuration
  function automatic void header_done(byte unsigned header[6], real t_first);
    firing_info firing;
    int law_index;
    int step;
    int pos;
    logic [CONFIG_BITS-1:0] candidates[$];
    config_t c;
    config_t candidate;
    bit found;
    logic [15:0] words[64];
    bit known[64];
    law_index = int'(header[0]) - 'ha0;
    step = int'({header[3], header[2]});
    pos = int'({header[5], header[4]});
    if (law_index < 0 || law_index > 7 || header[1][7:1] != 0) begin
      fail($sformatf("A-scan header %02x %02x", header[0], header[1]));
      return;
    end
    if (step == sequence_next_step) start_sequence(step);
    check(step == sequence_step, $sformatf("A-scan header step %0d, sequence %0d", step, sequence_step));
    check(pos == sequence_pos, $sformatf("A-scan header position %0d, expected %0d", pos, sequence_pos));
    config_candidates(t_first, candidates);
    found = 0;
    foreach (candidates[i]) begin
      if (found) continue;
      candidate = unpack_config(candidates[i]);
      for (int l = sequence_last_law + 1; l < 8; l++)
        if (candidate.law[l].enable) begin
          if (l == law_index && candidate.global.dec4 == header[1][0]) found = 1;
          break;
        end
      if (found) c = candidate;
    end
    if (!found) begin
      fail($sformatf("A-scan header for law %0d dec4 %0d: not the next enabled law after %0d", law_index, header[1][0],
                     sequence_last_law));
      c = unpack_config(candidates[$]);
    end
    sequence_last_law = law_index;
    alarm_decide(c.global.coupling_steps, t_first);
    for (int l = 0; l < 8; l++) begin
      if (c.law[l].enable && !applied_enable[l]) fresh[l] = 1;
      applied_enable[l] = c.law[l].enable;
    end
    firing = new();
    firing.law_index = law_index;
    firing.step = step;
    firing.pos = pos;
    firing.dec4 = header[1][0];
    firing.settings = c;
    for (int i = 0; i < 64; i++) begin
      words[i] = law_word[64*law_index+i];
      known[i] = law_known[64*law_index+i];
    end
    firing.loaded = load_law(words, known, c.law[law_index].window_start, firing.dec4);
    for (int e = 0; e < 16; e++)
      if (!known[e]) fail($sformatf("bench: law %0d word %0d never written", law_index, e));
    if (!gains_known(firing.loaded)) fail($sformatf("bench: law %0d gain words not written", law_index));
    firing.fired = 0;
    firing.record = new(law_index, step, epoch);
    firing.points = 0;
    if (fresh[law_index]) begin
      surface_center[law_index] = c.law[law_index].surface_center;
      foot_center[law_index] = c.law[law_index].foot_center;
      fresh[law_index] = 0;
    end
    firing.surface_center = surface_center[law_index];
    firing.foot_center = foot_center[law_index];
    firing.region_lo = firing.surface_center + c.law[law_index].surface_half + 1;
    firing.region_hi = firing.foot_center - c.law[law_index].foot_half - 1;
    firing.in_run = 0;
    firing.coupling = 0;
    if (awaiting_fire != null) fail($sformatf("A-scan header of law %0d before law %0d fired", law_index,
                                              awaiting_fire.law_index));
    awaiting_fire = firing;
    latest = firing;
    history.add(firing.record);
    scene_prepare(firing);
  endfunction

  // echoes as the points arrive, so the run table sees them in time order
  function automatic void echo_feed(firing_info firing, int p, int value, real t);
    bit above;
    above = p >= firing.region_lo && p <= firing.region_hi && value >= firing.settings.global.echo_threshold;
    if (above) begin
      if (!firing.in_run) begin
        firing.in_run = 1;
        firing.run_point = p;
        firing.run_amp = value;
      end else if (value > firing.run_amp) begin
        firing.run_point = p;
        firing.run_amp = value;
      end
    end
    if (firing.in_run && (!above || p == firing.region_hi || p == 255)) begin
      firing.in_run = 0;
      echo_event(firing, firing.run_point, firing.run_amp, t);
    end
  endfunction

  function automatic void echo_event(firing_info firing, int p, int amp, real t);
    int x;
    int z;
    x = project_x(firing.pos, p, firing.settings.law[firing.law_index].proj);
    z = project_z(p, firing.settings.law[firing.law_index].depth);
    echoes_seen++;
    if (table_model.add_echo(x, z, amp, firing.law_index, p, firing.step, firing.settings.global.tol_x, firing.settings.global.tol_z))
      push_event(lost_events, t, 1);
  endfunction

  // A-scan check, with sample 0 one pair either side of the pin estimate
  function automatic int first_pair_after(real t);
    int lo;
    int hi;
    int mid;
    lo = 0;
    hi = pairs.size();
    while (lo < hi) begin
      mid = (lo + hi) / 2;
      if (pairs[mid].t < t) lo = mid + 1;
      else hi = mid;
    end
    return lo;
  endfunction

  function automatic void fill_samples(beam_model beamformer, int base, int count);
    beamformer.sample.delete();
    for (int i = 0; i < count; i++)
      for (int e = 0; e < 8; e++)
        beamformer.sample.push_back(base + i >= 0 && base + i < pairs.size() ? pairs[base+i].x[e] : 0);
  endfunction

  function automatic bit window_clean(int from, int to);
    for (int i = from; i <= to; i++) begin
      if (i < 0 || i >= pairs.size()) return 0;
      if (pairs[i].uncertain) return 0;
    end
    return 1;
  endfunction

  // points of one segment that match with sample 0 at model pair base
  function automatic int segment_match(firing_info firing, beam_model beamformer, int base, int segment_first, int segment_last,
                                       ref bit used[256], input bit commit, ref int first_bad, ref int bad_value);
    int count;
    int lo;
    int hi;
    int value;
    count = 0;
    first_bad = -1;
    fill_samples(beamformer, base, point_newest(firing.loaded, 255) + 2);
    for (int p = 0; p < 256; p++) begin
      if (used[p]) continue;
      lo = point_oldest(firing.loaded, p);
      if (lo < 0) lo = 0;
      lo = base + lo;
      hi = base + point_newest(firing.loaded, p);
      if (lo < segment_first || hi > segment_last || !window_clean(lo, hi)) continue;
      value = beamformer.point(p);
      if (value != int'(firing.record.value[p])) begin
        if (first_bad < 0) begin
          first_bad = p;
          bad_value = value;
        end
        return -1;
      end
      count++;
      if (commit) used[p] = 1;
    end
    return count;
  endfunction

  function automatic void check_ascan(firing_info firing);
    beam_model beamformer;
    int c;
    int base;
    int chosen;
    int segment_first;
    int segment_last;
    int span_last;
    int shifts[5] = '{0, -1, 1, -2, 2};
    int first_bad;
    int bad_value;
    int best_bad;
    int best_value;
    int n;
    bit used[256];
    int bases[256];
    real latency;
    real t_edge;
    beamformer = new();
    beamformer.loaded = firing.loaded;
    c = first_pair_after(firing.fire_at - crossing_ns);
    span_last = c + point_newest(firing.loaded, 255) + 4;
    foreach (used[p]) begin
      used[p] = 0;
      bases[p] = 0;
    end
    // first segment: sample 0 within one frame of the pin estimate
    segment_first = c - 3;
    segment_last = c - 3;
    while (segment_last + 1 <= span_last && segment_last + 1 < pairs.size() && !pairs[segment_last+1].uncertain) segment_last++;
    chosen = -1000;
    best_bad = -1;
    best_value = 0;
    foreach (shifts[k]) begin
      if (chosen != -1000 || shifts[k] == 2 || shifts[k] == -2) continue;
      base = c + shifts[k];
      n = segment_match(firing, beamformer, base, segment_first, segment_last, used, 0, first_bad, bad_value);
      if (n >= 0) begin
        chosen = base;
        void'(segment_match(firing, beamformer, base, segment_first, segment_last, used, 1, first_bad, bad_value));
      end else if (shifts[k] == 0) begin
        best_bad = first_bad;
        best_value = bad_value;
      end
    end
    if (chosen == -1000) begin
      fail($sformatf("A-scan law %0d step %0d: point %0d is %0d, model %0d (no alignment of sample 0 matches)",
                     firing.law_index, firing.step, best_bad, firing.record.value[best_bad], best_value));
      return;
    end
    foreach (used[p]) if (used[p]) bases[p] = chosen;
    aligned[chosen - c + 1]++;
    // later segments after an uncertain pairing
    base = chosen;
    while (segment_last < span_last && segment_last + 1 < pairs.size()) begin
      segment_first = segment_last + 1;
      while (segment_first <= span_last && segment_first < pairs.size() && pairs[segment_first].uncertain) segment_first++;
      segment_last = segment_first;
      while (segment_last + 1 <= span_last && segment_last + 1 < pairs.size() && !pairs[segment_last+1].uncertain) segment_last++;
      chosen = -1000;
      foreach (shifts[k]) begin
        if (chosen != -1000) continue;
        n = segment_match(firing, beamformer, base + shifts[k], segment_first, segment_last, used, 0, first_bad, bad_value);
        if (n >= 0) chosen = base + shifts[k];
        else if (shifts[k] == 0) begin
          best_bad = first_bad;
          best_value = bad_value;
        end
      end
      if (chosen == -1000) begin
        fail($sformatf("A-scan law %0d step %0d: point %0d is %0d, model %0d after a pairing disturbance",
                       firing.law_index, firing.step, best_bad, firing.record.value[best_bad], best_value));
        return;
      end
      for (int p = 0; p < 256; p++) bases[p] = used[p] ? bases[p] : chosen;
      void'(segment_match(firing, beamformer, chosen, segment_first, segment_last, used, 1, first_bad, bad_value));
      base = chosen;
    end
    // latency of every checked point
    for (int p = 0; p < 256; p++) begin
      if (!used[p]) begin
        points_skipped++;
        continue;
      end
      points_checked++;
      n = bases[p] + point_newest(firing.loaded, p);
      t_edge = firing.record.at[p] - period / 2.0;
      latency = (t_edge - pairs[n].t - crossing_ns) / period;
      if (latency > worst_latency) worst_latency = latency;
    end
    ascans_checked++;
  endfunction

  // gates, loss of coupling and the expected firing record
  function automatic void finish_firing(firing_info firing);
    gate_result_t surface;
    gate_result_t foot;
    law_config_t law_settings;
    law_settings = firing.settings.law[firing.law_index];
    surface = gate_eval(firing.record.value, firing.surface_center, law_settings.surface_half, law_settings.surface_threshold);
    foot = gate_eval(firing.record.value, firing.foot_center, law_settings.foot_half, law_settings.foot_threshold);
    firing.expected_record[0] = 8'h10 + 8'(firing.law_index);
    firing.expected_record[1] = 8'(firing.step);
    firing.expected_record[2] = 8'(firing.surface_center);
    firing.expected_record[3] = 8'(surface.amax);
    firing.expected_record[4] = 8'(firing.foot_center);
    firing.expected_record[5] = 8'(foot.amax);
    firing.expected_record[7] = 8'(foot.pmax);
    if (surface.found) surface_center[firing.law_index] = surface.pmax;
    if (foot.found) foot_center[firing.law_index] = foot.pmax;
    if (firing.law_index == firing.settings.global.coupling_law) begin
      firing.coupling = 1;
      coupling_model = coupling_ascan(coupling_model, foot.amax < firing.settings.global.coupling_threshold);
      alarm_decide(firing.settings.global.coupling_steps, firing.last_point_at);
    end
    // bit 4 is alarm once this A-scan has been counted; the drop flag (bit 2)
    // is taken from the record against the model's window of certainty
    firing.expected_record[6] = firing_flags(surface.found, foot.found, 1'b0, firing.loaded.raised, coupling_model.alarm);
    record_queue.push_back(firing);
  endfunction

  // the core decides the alarm in every cycle, so the model repeats the
  // decision until it settles
  function automatic void alarm_decide(int steps, real t);
    bit next;
    repeat (3) begin
      next = alarm_next(coupling_model, steps);
      if (next && !coupling_model.alarm) begin
        alarm_model_rises++;
        coupling_sticky = 1;
        push_event(coupling_events, t, 1);
      end else if (!next && coupling_model.alarm) alarm_model_falls++;
      coupling_model.alarm = next;
    end
  endfunction

  function automatic bit sequencer_idle();
    return !(sequence_active || sequence_owed > 0 || sequence_pending || acquiring != null || awaiting_fire != null);
  endfunction

  function automatic void check_alarm(string where);
    check(alarm === coupling_model.alarm, $sformatf("%s: alarm %b, model %b", where, alarm, coupling_model.alarm));
    check(alarm_pin_rises == alarm_model_rises && alarm_pin_falls == alarm_model_falls,
          $sformatf("%s: alarm rose %0d and fell %0d times, model %0d and %0d", where, alarm_pin_rises, alarm_pin_falls,
                    alarm_model_rises, alarm_model_falls));
  endfunction

  function automatic void point_done(int value, real t);
    firing_info firing;
    int p;
    firing = acquiring;
    if (firing == null) begin
      fail("A-scan point with no firing");
      return;
    end
    p = firing.points;
    firing.record.value[p] = 8'(value);
    firing.record.at[p] = t;
    firing.points++;
    echo_feed(firing, p, value, t);
    if (p == 255) begin
      firing.last_point_at = t;
      if (firing.fired) begin
        beam_cycles_sum += (firing.record.at[255] - firing.record.at[0]) / period / real'(255 * firing.loaded.dec);
        beam_cycles_count++;
        check_ascan(firing);
      end
      finish_firing(firing);
      acquiring = null;
      scene_active = 0;
    end
  endfunction

  // scene

  typedef struct {
    int first;
    int last;
    int amp;
  } pulse_t;

  pulse_t scene_pulses[$];

  function automatic void add_pulse(int first, int last, int amp);
    pulse_t p;
    p.first = first;
    p.last = last;
    p.amp = amp;
    scene_pulses.push_back(p);
  endfunction

  // entries run, law 0 with proj 0 and law 1 with proj 4, both with depth
  // 255, so that z is p - 1 for both and law 1 is p / 4 further in x
  function automatic void entries_scene(int law_index, int r);
    int points[21] = '{22, 29, 36, 41, 48, 55, 62, 69, 76, 83, 90, 97, 104, 111, 118, 125, 130, 137, 144, 151, 158};
    int amp;
    // 21 entries at step 4096, with merges into entries 2 and 15
    if (r == 0 && law_index == 0)
      foreach (points[i]) begin
        amp = 400;
        if (i == 2 || i == 16) amp = 700;
        if (i == 3 || i == 15) amp = 350;
        add_pulse(points[i], points[i], amp);
      end
    // law 1 peaks one point after its pulse
    if (r == 0 && law_index == 1) begin
      add_pulse(38, 38, 550);
      add_pulse(68, 68, 400);
    end
    if (r == 1 && law_index == 0) add_pulse(127, 127, 350);
    // saturated echoes that tie, x just beyond tol_x, and a rising x within one firing
    if ((r == 4 || r == 5) && law_index == 0) add_pulse(100, 100, 2000);
    if (r == 4 && law_index == 1) begin
      add_pulse(100, 100, 400);
      add_pulse(200, 200, 400);
    end
    if (r == 5 && law_index == 1) begin
      add_pulse(22, 22, 400);
      add_pulse(200, 200, 400);
    end
    // saturated echoes that fill 26 entries, every other one tying in the next step
    if ((r == 6 || r == 7) && law_index == 0)
      for (int i = 0; i < 25; i++)
        if (r == 6 || i % 2 == 0) add_pulse(22 + 7 * i, 22 + 7 * i, 2000);
  endfunction

  // the run decides the echoes that a law sees at a step
  int scene_phase = 0;
  int scene_base = 0;

  // foot gate scenes of the coupling run, one letter for each A-scan of a
  // law: B has no echo in the foot gate, S one that saturates at 255, any
  // other letter a strong one. D (no foot echo) and E (a strong one) add a
  // train of ECHO_TRAIN echoes between the gates, each of which opens a run
  // table entry, so that their indications and windows leave together two
  // steps later
  byte coupling_plan[8][$];
  localparam int ECHO_TRAIN = 14;
  localparam int WAIT_WINDOW_START = 32;

  // the runs whose scenes follow coupling_plan, and whose records check irq
  // against the coupling_lost model (irq_mask has coupling_lost alone)
  function automatic bit coupling_scenes();
    return test_name == "coupling" || test_name == "alarm_record" || test_name == "alarm_config" ||
           test_name == "alarm_wait";
  endfunction

  function automatic void scene_for(int law_index, int step);
    int r;
    byte scene;
    r = step - scene_base;
    scene_pulses.delete();
    add_pulse(10 + (r % 3), 13 + (r % 3), 900);
    if (test_name == "workload" && scene_phase == 1) begin
      add_pulse(229, 233, 900);
      if (r >= 1 && r <= 3) add_pulse(100, 102, 700 + 30 * law_index);
      if (law_index == 1 && r == 6) add_pulse(170, 172, 650);
    end else if (test_name == "workload") begin
      if (!(law_index == 0 && (r == 1 || r == 2))) add_pulse(229, 233, 900);
      if (law_index >= 2 && law_index <= 5 && r == 0) add_pulse(80, 83, 700 + 40 * law_index);
      if (law_index >= 4 && r >= 1 && r <= 2) add_pulse(150, 152, 600 + 30 * r);
      if (law_index == 1 && r == 0) add_pulse(120, 122, 800);
    end else if (test_name == "tables") begin
      if (!(r >= 4 && r <= 6)) add_pulse(229, 233, 900);
      if (r <= 6) begin
        for (int i = 0; i < ENTRIES - 2; i++) add_pulse(24 + 7 * i, 24 + 7 * i, 300 + 5 * (i % 5) + 10 * (r % 3));
        if (r == 0) begin
          add_pulse(199, 199, 310);
          add_pulse(203, 203, 300);
        end else add_pulse(201, 201, 320);
        if (r >= 2) add_pulse(208, 208, 305);
        if (r == 3) add_pulse(214, 214, 315);
      end
    end else if (test_name == "entries") begin
      add_pulse(229, 233, 900);
      entries_scene(law_index, r);
    end else if (coupling_scenes()) begin
      scene = coupling_plan[law_index].size() > 0 ? coupling_plan[law_index].pop_front() : "G";
      if (scene == "S") add_pulse(229, 233, 2000);
      else if (scene != "B" && scene != "D") add_pulse(229, 233, 900);
      // D and E add a train of echoes that open one run table entry each
      if (scene == "D" || scene == "E")
        for (int i = 0; i < ECHO_TRAIN; i++) add_pulse(30 + 12 * i, 30 + 12 * i, 900);
    end else begin
      add_pulse(229, 233, 900);
      if (step % 2 == 0) add_pulse(90 + 4 * law_index, 93 + 4 * law_index, 750);
      add_pulse(170, 172, 700 + 100 * (step % 2));
    end
  endfunction

  function automatic void scene_prepare(firing_info firing);
    int offset;
    scene_for(firing.law_index, firing.step);
    scene_lo.delete();
    scene_hi.delete();
    scene_amp.delete();
    offset = firing.loaded.window - firing.loaded.smallest;
    foreach (scene_pulses[i]) begin
      scene_lo.push_back(offset + scene_pulses[i].first * firing.loaded.dec - firing.loaded.max_shift - 1);
      scene_hi.push_back(offset + scene_pulses[i].last * firing.loaded.dec + firing.loaded.dec - 1);
      scene_amp.push_back(scene_pulses[i].amp);
      // a one-point echo gets a raised center, so that its peak point does not
      // move with the noise
      if (scene_pulses[i].first == scene_pulses[i].last) begin
        scene_lo.push_back(offset + scene_pulses[i].first * firing.loaded.dec - 1);
        scene_hi.push_back(offset + scene_pulses[i].first * firing.loaded.dec + firing.loaded.dec - 2);
        scene_amp.push_back(scene_pulses[i].amp);
      end
    end
  endfunction

  // host port

  int ascan_count = 0;
  byte unsigned ascan_head[6];
  real ascan_head_at;
  byte unsigned event_bytes[$];
  real event_first_at;
  int event_length = 0;
  int window_expected = -1;
  real indication_at = 0.0;
  int bytes_ascan = 0;
  int bytes_event = 0;
  // the alarm pin where the host samples byte 6 of a firing record
  logic byte6_alarm = 1'bx;

  function automatic int event_size(byte unsigned first);
    if (first[7:3] == 5'b00010) return 8;
    if (first == 8'h40) return 12;
    if (first == 8'h20) return 16;
    if (first == 8'h30) return 155;
    return 0;
  endfunction

  function automatic void ascan_byte(byte unsigned value, real t);
    bytes_ascan++;
    if (ascan_count < 6) begin
      if (ascan_count == 0) begin
        if (value[7:3] != 5'b10100) begin
          fail($sformatf("A-scan stream byte %02x where a header was expected", value));
          return;
        end
        ascan_head_at = t;
        if (acquiring != null) fail($sformatf("A-scan header before the last point of law %0d", acquiring.law_index));
      end
      ascan_head[ascan_count] = value;
      ascan_count++;
      if (ascan_count == 6) header_done(ascan_head, ascan_head_at);
      return;
    end
    if (ascan_count == 6) begin
      acquiring = latest;
      if (acquiring != null && !acquiring.fired) fail($sformatf("A-scan point of law %0d before fire", acquiring.law_index));
    end
    point_done(value, t);
    ascan_count++;
    if (ascan_count == 262) ascan_count = 0;
  endfunction

  function automatic void event_byte(byte unsigned value, real t);
    bytes_event++;
    if (event_bytes.size() == 0) begin
      event_length = event_size(value);
      event_first_at = t;
      if (event_length == 0) begin
        fail($sformatf("event stream byte %02x where a record type was expected", value));
        return;
      end
    end
    event_bytes.push_back(value);
    if (event_bytes.size() == 7 && event_length == 8) byte6_alarm = alarm;
    if (event_bytes.size() == event_length) begin
      event_record(event_first_at, t);
      event_bytes.delete();
    end
  endfunction

  function automatic void event_record(real t_first, real t_last);
    byte unsigned fields[$];
    fields = event_bytes;
    if (window_expected >= 0 && fields[0] != 8'h30)
      fail($sformatf("event record %02x between indication %0d and its window", fields[0], window_expected));
    case (fields[0])
      8'h40: status_record(fields, t_first);
      8'h20: indication_record(fields, t_first);
      8'h30: window_record(fields, t_last);
      default: firing_record(fields, t_first);
    endcase
  endfunction

  // byte 6 of the firing records, bit 4 alarm (interface, Host port, Event records)
  int alarm_bits_checked = 0;
  int alarm_bits_high = 0;
  int records_held = 0;
  string record_alarm_bits = "";
  firing_info last_record;
  byte unsigned last_flags[8];

  function automatic void firing_record(byte unsigned fields[$], real t_first);
    firing_info firing;
    bit must;
    bit may;
    firing_records_seen++;
    if (record_queue.size() == 0) begin
      fail($sformatf("firing record %02x with no finished firing", fields[0]));
      return;
    end
    firing = record_queue.pop_front();
    firing.record_at = t_first;
    // held back behind an indication with its window that ended after the last point
    firing.held = previous_window_end > firing.last_point_at && previous_window_end < t_first;
    if (firing.held) records_held++;
    last_record = firing;
    afe_flag(firing, must, may);
    firing.expected_record[6][2] = fields[6][2];
    // bits 7:5 are 0, bit 4 is alarm after this firing, against the model and
    // against the pin where the host sampled byte 6
    alarm_bits_checked++;
    if (fields[6][4]) alarm_bits_high++;
    record_alarm_bits = {record_alarm_bits, fields[6][4] ? "1" : "0"};
    last_flags[firing.law_index] = fields[6];
    check(fields[6][7:5] == 3'b000, $sformatf("firing record law %0d step %0d byte 6 is %02x: bits 7:5 not 0", firing.law_index,
                                             firing.step, fields[6]));
    check(fields[6][4] == firing.expected_record[6][4],
          $sformatf("firing record law %0d step %0d byte 6 bit 4 (alarm after the firing) is %b, model %b", firing.law_index,
                    firing.step, fields[6][4], firing.expected_record[6][4]));
    check(fields[6][4] === byte6_alarm,
          $sformatf("firing record law %0d step %0d byte 6 bit 4 is %b, alarm pin %b as byte 6 reached the host", firing.law_index,
                    firing.step, fields[6][4], byte6_alarm));
    if (fields[6][2] && !may) fail($sformatf("firing record law %0d step %0d flags a drop that did not happen", firing.law_index, firing.step));
    if (!fields[6][2] && must) fail($sformatf("firing record law %0d step %0d misses its drop flag", firing.law_index, firing.step));
    for (int i = 0; i < 8; i++)
      if (fields[i] != firing.expected_record[i]) begin
        fail($sformatf("firing record law %0d step %0d byte %0d is %02x, model %02x", firing.law_index, firing.step, i, fields[i],
                       firing.expected_record[i]));
        break;
      end
    check_alarm($sformatf("firing record law %0d step %0d", firing.law_index, firing.step));
    if (coupling_scenes())
      check(irq === coupling_sticky, $sformatf("firing record law %0d step %0d: irq %b, coupling_lost model %b", firing.law_index,
                                               firing.step, irq, coupling_sticky));
  endfunction

  // drop or framing error between fire and the last point
  function automatic void afe_flag(firing_info firing, output bit must, output bit may);
    collect_afe_events();
    must = 0;
    may = 0;
    foreach (drop_events[i]) begin
      if (drop_events[i].t >= firing.fire_at + 300.0 && drop_events[i].t <= firing.last_point_at - 300.0 && drop_events[i].sure)
        must = 1;
      if (drop_events[i].t >= firing.fire_at - 300.0 && drop_events[i].t <= firing.last_point_at + 300.0) may = 1;
    end
    foreach (framing_events[i]) begin
      if (framing_events[i].t >= firing.fire_at + 300.0 && framing_events[i].t <= firing.last_point_at - 300.0) must = 1;
      if (framing_events[i].t >= firing.fire_at - 300.0 && framing_events[i].t <= firing.last_point_at + 300.0) may = 1;
    end
    if (firing.fire_at <= wild_to + 2000.0 && firing.last_point_at >= wild_from) may = 1;
  endfunction

  function automatic void status_record(byte unsigned fields[$], real t_first);
    int step;
    int pos;
    int lo;
    int hi;
    logic [4:0] sticky_lo;
    logic [4:0] sticky_hi;
    int open_count;
    int closed_count;
    int freed;
    status_records_seen++;
    step = int'({fields[2], fields[1]});
    pos = int'({fields[4], fields[3]});
    // the next sequence may start before this record leaves
    if (step == sequence_next_step) start_sequence(step);
    advance_to_step(step);
    if (!sequence_open.exists(step)) begin
      fail($sformatf("status record for step %0d, which is not running", step));
      return;
    end
    sequence_open.delete(step);
    check(pos == sequence_pos_of[step], $sformatf("status record position %0d, expected %0d", pos, sequence_pos_of[step]));
    check(!(awaiting_fire != null && awaiting_fire.step == step) && !(acquiring != null && acquiring.step == step),
          "status record before the firings of its sequence ended");
    foreach (record_queue[i])
      check(record_queue[i].step != step, "status record before the firing records of its sequence");
    collect_afe_events();
    sticky_ranges(t_first, 5000.0, sticky_lo, sticky_hi);
    check(fields[5][7:5] == 0, $sformatf("status record sticky byte %02x has reserved bits", fields[5]));
    for (int b = 0; b < 5; b++)
      check(fields[5][b] >= sticky_lo[b] && fields[5][b] <= sticky_hi[b],
            $sformatf("status record step %0d sticky bit %0d is %b", step, b, fields[5][b]));
    count_range(drop_events, t_first, 5000.0, lo, hi);
    if (t_first >= wild_from) hi = 255;
    check(int'(fields[6]) >= lo && int'(fields[6]) <= hi, $sformatf("status record pair drop count %0d, model %0d to %0d", fields[6], lo, hi));
    count_range(lost_events, t_first, 5000.0, lo, hi);
    check(int'(fields[7]) >= lo && int'(fields[7]) <= hi, $sformatf("status record echo lost count %0d, model %0d to %0d", fields[7], lo, hi));
    count_range(overrun_events, t_first, 5000.0, lo, hi);
    check(int'(fields[8]) >= lo && int'(fields[8]) <= hi, $sformatf("status record overrun count %0d, model %0d to %0d", fields[8], lo, hi));
    count_range(framing_events, t_first, 5000.0, lo, hi);
    check(int'(fields[9]) >= lo && int'(fields[9]) <= hi, $sformatf("status record framing error count %0d, model %0d to %0d", fields[9], lo, hi));
    check(int'(fields[10]) == coupling_model.loss,
          $sformatf("status record step %0d loss-of-coupling count %0d, model %0d", step, fields[10], coupling_model.loss));
    if (coupling_scenes()) begin
      check(fields[5][0] == coupling_sticky, $sformatf("status record step %0d coupling_lost %b, model %b", step, fields[5][0],
                                                       coupling_sticky));
      check(irq === coupling_sticky, $sformatf("status record step %0d: irq %b, coupling_lost model %b", step, irq, coupling_sticky));
    end
    open_count = table_model.count(OPEN);
    closed_count = table_model.count(CLOSED);
    freed = 0;
    for (int i = 0; i < ENTRIES; i++)
      if (table_model.entry[i].state == FREE && entry_freed_at[i] > t_first - 10000.0) freed++;
    check(int'(fields[11]) >= open_count && int'(fields[11]) <= open_count + closed_count + freed,
          $sformatf("status record table count %0d, model %0d open and %0d closed", fields[11], open_count, closed_count));
    check_irq(t_first, "status record");
    if (step == sequence_step) begin
      sequence_active = 0;
      check(!law_left_out(t_first), $sformatf("status record of step %0d before every enabled law fired", step));
    end
    sequences_done++;
  endfunction

  // an enabled law above the last one fired, in every configuration that may apply
  function automatic bit law_left_out(real t);
    logic [CONFIG_BITS-1:0] candidates[$];
    config_t c;
    bit left;
    config_candidates(t, candidates);
    foreach (candidates[i]) begin
      c = unpack_config(candidates[i]);
      left = 0;
      for (int l = sequence_last_law + 1; l < 8; l++) if (c.law[l].enable) left = 1;
      if (!left) return 0;
    end
    return 1;
  endfunction

  function automatic void check_irq(real t, string where);
    logic [4:0] lo;
    logic [4:0] hi;
    logic [4:0] mask;
    logic [CONFIG_BITS-1:0] candidates[$];
    config_t c;
    config_candidates(t, candidates);
    if (candidates.size() != 1) return;
    c = unpack_config(candidates[0]);
    mask = 5'(c.global.irq_mask);
    sticky_ranges(t, 3000.0, lo, hi);
    if ((lo & mask) != (hi & mask)) return;
    check(irq == |(lo & mask), $sformatf("%s: irq %b, model %b", where, irq, |(lo & mask)));
  endfunction

  function automatic void indication_record(byte unsigned fields[$], real t);
    int e;
    byte unsigned expected[16];
    indications_seen++;
    e = int'(fields[14]);
    advance_to_step(int'({fields[12], fields[11]}));
    if (e >= ENTRIES || table_model.entry[e].state != CLOSED) begin
      fail($sformatf("indication for entry %0d, which the model holds %s", e,
                     e < ENTRIES ? table_model.entry[e].state.name() : "out of range"));
      return;
    end
    for (int i = 0; i < e; i++)
      if (table_model.entry[i].state == CLOSED && entry_closed_at[i] <= previous_window_end)
        fail($sformatf("indication for entry %0d before closed entry %0d", e, i));
    table_model.indication_bytes(e, expected);
    for (int i = 0; i < 16; i++)
      if (fields[i] != expected[i]) begin
        fail($sformatf("indication entry %0d byte %0d is %02x, model %02x", e, i, fields[i], expected[i]));
        break;
      end
    window_expected = e;
    indication_at = t;
  endfunction

  function automatic void window_record(byte unsigned fields[$], real t_last);
    int e;
    int law_index;
    int first;
    int close;
    int label;
    bit mark;
    bit ok;
    bit label_ok;
    bit expected_mark;
    int value;
    lane_state_t states[$];
    real from;
    windows_seen++;
    if (window_expected < 0) begin
      fail("window record with no indication before it");
      return;
    end
    e = window_expected;
    window_expected = -1;
    law_index = table_model.entry[e].peak_law;
    first = table_model.entry[e].peak_point - 8;
    if (first < 0) first = 0;
    if (first > 240) first = 240;
    close = table_model.entry[e].closing_step;
    check(int'(fields[1]) == law_index, $sformatf("window of entry %0d law %0d, model %0d", e, fields[1], law_index));
    check(int'(fields[2]) == first, $sformatf("window of entry %0d first point %0d, model %0d", e, fields[2], first));
    from = indication_at - 100.0 * period;
    for (int k = 0; k < 8; k++) begin
      label = int'(fields[3+k]);
      label_ok = 0;
      for (int q = 0; q < 16; q++) begin
        history.lane_states(law_index, k, first + q, from, t_last + 30.0 * period, states);
        mark = fields[11+9*q][k];
        value = int'(fields[12+9*q+k]);
        if (mark) marked_lanes++;
        ok = 0;
        foreach (states[i]) begin
          if ((states[i].label & 255) != label) continue;
          label_ok = 1;
          expected_mark = states[i].never || states[i].data != states[i].label ||
                          $signed(8'(states[i].label - close)) >= 0;
          if (mark == expected_mark && (mark || int'(states[i].value) == value)) ok = 1;
        end
        if (!ok && label_ok) begin
          fail($sformatf("window of entry %0d (law %0d, closed at step %0d) point %0d lane %0d: mark %b value %0d; model label %0d data of step %0d value %0d",
                         e, law_index, close, first + q, k, mark, value, states[0].label, states[0].data, states[0].value));
          q = 16;
          k = 8;
        end
      end
      if (k < 8 && !label_ok) fail($sformatf("window of entry %0d lane %0d labelled %0d, model %0d", e, k, label,
                                             states.size() > 0 ? states[0].label & 255 : -1));
    end
    table_model.entry[e].state = FREE;
    entry_freed_at[e] = t_last;
    previous_window_end = t_last;
  endfunction

  // host port sampling at the rising edge of out_clk
  always @(posedge out_clk) if (power_good) begin
    if (out_valid === 1'b1) begin
      if (out_frame) ascan_byte(out_data, $realtime);
      else event_byte(out_data, $realtime);
    end else if (out_valid !== 1'b0 && rst_n) fail("out_valid unknown");
  end

  // pins and their timing

  real last_out_clk_rise = -1.0;
  real law_changed_at = -1.0e9;
  real fire_rose_at = -1.0;
  int fire_pulses = 0;
  bit fire_allowed = 0;

  always @(out_clk) begin
    if (rst_n && power_good) begin
      if (core_phase($realtime, clock_low + period / 2.0) > 0.01 || core_phase($realtime, clock_low + period / 2.0) < -0.01)
        fail("out_clk changes away from a falling edge of clk");
    end
    if (out_clk) last_out_clk_rise = $realtime;
    if (!rst_n && out_clk && power_good) fail("out_clk high during rst_n");
  end

  bit scan_window = 0;

  always @(out_valid or out_frame or out_data or irq) begin
    if (rst_n && power_good && last_out_clk_rise > 0.0 && !scan_window) begin
      if (core_phase($realtime, clock_low) > 0.01 || core_phase($realtime, clock_low) < -0.01)
        fail("host port output changes away from a rising edge of clk");
      else if (!out_clk || ($realtime - last_out_clk_rise) > period / 2.0 + 0.01)
        fail("host port output changes other than half a core cycle after out_clk rises");
    end
  end

  always @(negedge rst_n) if (power_good) begin
    #0.01;
    if (out_clk !== 1'b0 || out_valid !== 1'b0) fail("out_clk or out_valid not low in rst_n");
  end

  always @(law) law_changed_at = $realtime;

  always @(posedge alarm) if (rst_n && power_good) begin
    alarm_seen = 1;
    alarm_pin_rises++;
  end

  always @(negedge alarm) if (rst_n && power_good) alarm_pin_falls++;

  always @(posedge fire) if (power_good) begin
    fire_rose_at = $realtime;
    fire_pulses++;
    if (!fire_allowed) fail($sformatf("fire with law %0d where no firing may start", law));
    check($realtime - law_changed_at >= 4.0 * period - 0.01,
          $sformatf("law changed %0.2f ns before fire, under 4 core cycles", $realtime - law_changed_at));
    if (awaiting_fire == null) begin
      if (fire_allowed) fail("fire with no A-scan header before it");
    end else begin
      check(int'(law) == awaiting_fire.law_index, $sformatf("law pins %0d at fire, header law %0d", law, awaiting_fire.law_index));
      awaiting_fire.fire_at = $realtime;
      awaiting_fire.fired = 1;
      scene_origin = $realtime - crossing_ns;
      scene_frame[0] = 0;
      scene_frame[1] = 0;
      scene_active = 1;
      awaiting_fire = null;
    end
  end

  always @(negedge fire) begin
    if (rst_n && fire_rose_at > 0.0) begin
      real width;
      width = ($realtime - fire_rose_at) / period;
      check(width > 7.99 && width < 8.01, $sformatf("fire high for %0.2f core cycles", width));
    end
  end

  always @(law) if (fire === 1'b1 && rst_n && power_good) fail("law changed while fire is high");

  always @(tdo) begin
    if (trst_n && power_good && tck !== 1'b0 && !scan_window) fail("tdo changes other than on a falling edge of tck");
  end

  // test mode holds out_clk low
  always @(posedge test_mode) begin
    #0.5;
    if (test_mode === 1'b1) check(out_clk === 1'b0, "out_clk not low after test_mode rose");
  end

  always @(posedge out_clk) if (test_mode !== 1'b0) fail("out_clk rises while test_mode is high");

  // resets

  // a first short pulse brings every reset synchronizer to 1, so that from a
  // random start the second pulse reaches every register through an edge
  task automatic power_up();
    #(1.0 - $realtime);
    rst_n = 0;
    trst_n = 0;
    #(59.0);
    rst_n = 1;
    trst_n = 1;
    #(300.0);
    power_good = 1;
    rst_n = 0;
    trst_n = 0;
    #(400.0);
    config_log.delete();
    log_config('0);
    #13.3;
    trst_n = 1;
    #7.1;
    rst_n = 1;
    tap_ir = IR_IDCODE;
    tap_idle(4);
    tap_reset();
  endtask

  // rst_n alone: the core forgets its sequence and counts
  always @(negedge rst_n) begin
    core_reset_at.push_back($realtime);
    sequence_active = 0;
    sequence_pending = 0;
    sequence_owed = 0;
    sequence_owed_pos.delete();
    sequence_open.delete();
    sequence_next_step = 0;
    sequence_step = -1;
    position = 0;
    acquiring = null;
    awaiting_fire = null;
    record_queue.delete();
    ascan_count = 0;
    event_bytes.delete();
    window_expected = -1;
    scene_active = 0;
    table_model.reset();
    coupling_model = '{0, 0, 1'b0};
    coupling_sticky = 0;
    foreach (fresh[l]) fresh[l] = 1;
    epoch++;
    history.epoch = epoch;
    previous_window_end = $realtime;
    fire_allowed = 0;
  end

  always @(posedge rst_n) begin
    fire_allowed = 1;
    core_release_at.push_back($realtime);
  end

  // shared tasks of the runs

  bit bench_done = 0;

  task automatic wait_idle(real limit_us);
    real start;
    start = $realtime;
    while ((sequence_active || sequence_owed > 0 || sequence_pending || acquiring != null || awaiting_fire != null ||
            record_queue.size() > 0 || table_model.count(CLOSED) > 0 || event_bytes.size() > 0 || ascan_count != 0) &&
           $realtime - start < limit_us * 1000.0)
      #(200.0);
    if ($realtime - start >= limit_us * 1000.0) fail($sformatf("still busy after %0.0f us", limit_us));
    #(500.0);
  endtask

  task automatic check_status_register(string where);
    logic [63:0] value;
    logic [4:0] lo;
    logic [4:0] hi;
    int count_lo;
    int count_hi;
    read_status(value);
    collect_afe_events();
    sticky_ranges($realtime, 8000.0, lo, hi);
    for (int b = 0; b < 5; b++)
      check(value[b] >= lo[b] && value[b] <= hi[b], $sformatf("%s: USER_STATUS sticky bit %0d is %b", where, b, value[b]));
    check(value[5] == tap_cfg_refused, $sformatf("%s: USER_STATUS cfg_refused %b, expected %b", where, value[5], tap_cfg_refused));
    check(value[6] == tap_law_refused, $sformatf("%s: USER_STATUS law_refused %b, expected %b", where, value[6], tap_law_refused));
    check(value[7] == 0, $sformatf("%s: USER_STATUS bit 7 set", where));
    count_range(lost_events, $realtime, 8000.0, count_lo, count_hi);
    check(int'(value[15:8]) >= count_lo && int'(value[15:8]) <= count_hi, $sformatf("%s: USER_STATUS echo lost count %0d", where, value[15:8]));
    count_range(drop_events, $realtime, 8000.0, count_lo, count_hi);
    if ($realtime >= wild_from) count_hi = 255;
    check(int'(value[23:16]) >= count_lo && int'(value[23:16]) <= count_hi,
          $sformatf("%s: USER_STATUS pair drop count %0d, model %0d to %0d", where, value[23:16], count_lo, count_hi));
    count_range(overrun_events, $realtime, 8000.0, count_lo, count_hi);
    check(int'(value[31:24]) >= count_lo && int'(value[31:24]) <= count_hi, $sformatf("%s: USER_STATUS overrun count %0d", where, value[31:24]));
    check(int'(value[47:32]) == sequence_step || (sequences_done == 0 && value[47:32] == 0) ||
          int'(value[47:32]) == sequence_next_step,
          $sformatf("%s: USER_STATUS step %0d, last sequence %0d", where, value[47:32], sequence_step));
    check(int'(value[63:48]) == position, $sformatf("%s: USER_STATUS position %0d, expected %0d", where, value[63:48], position));
    check_alarm(where);
    check_irq($realtime, where);
  endtask

  task automatic bring_up(config_t c, int laws_to_load[$]);
    power_up();
    foreach (laws_to_load[i]) send_law(laws_to_load[i], c.law[laws_to_load[i]].window_start, c.global.dec4);
    write_config(c);
    #2000.0;
  endtask

  task automatic run_steps(int count, real limit_us);
    repeat (count) begin
      encoder_step(1);
      wait_idle(limit_us);
    end
  endtask

  // runs

  // law_load and workload: a full 512-word table load at the TAP rate while
  // laws 0 and 1 fire, refused words for enabled laws, back-to-back USER_CFG
  // updates, then all eight laws with gain curves, tracked gates, loss of
  // coupling and defects that merge across laws and steps
  task automatic run_workload();
    config_t a;
    config_t b;
    logic [CONFIG_BITS-1:0] out;
    logic [15:0] table_words[512];
    logic [63:0] status;
    int first_law[$] = '{0, 1};
    a = default_config();
    a.global.coupling_steps = 2;
    a.global.coupling_threshold = 50;
    a.law[0].enable = 1;
    a.law[1].enable = 1;
    make_law(0, 1, 3, 0);
    make_law(1, 2, 3, 1);
    bring_up(a, first_law);

    // the whole table while the encoder steps
    scene_phase = 1;
    for (int l = 0; l < 8; l++) begin
      make_law(l, 1 + l % 3, 3, 8 + l);
      for (int i = 0; i < 64; i++) table_words[64*l+i] = law_word[64*l+i];
    end
    make_law(0, 1, 3, 0);
    make_law(1, 2, 3, 1);
    fork
      begin
        for (int i = 0; i < 512; i++) write_law_word(i, table_words[i], i >= 128);
      end
      begin
        #(20000.0);
        repeat (9) begin
          encoder_step(1);
          #(160000.0);
        end
      end
    join
    wait_idle(400.0);
    check(sequences_done >= 9, $sformatf("workload: %0d sequences during the table load", sequences_done));
    check_law_counts("after the table load");

    // two updates, the second at the shortest TAP distance, so it may be refused
    b = a;
    for (int l = 0; l < 8; l++) b.law[l].enable = 1;
    tap_lock();
    select_ir(IR_CFG);
    dr_scan(CONFIG_BITS, pack_config(b), out);
    log_config(pack_config(b));
    begin
      bit unused;
      tap_clock(1, 0, unused);
      tap_clock(0, 0, unused);
      tap_clock(1, 0, unused);
      tap_clock(1, 0, unused);
      tap_clock(0, 0, unused);
    end
    tap_unlock();
    tap_idle(40);
    read_status(status);
    if (status[5]) begin
      note("the second of two back-to-back USER_CFG updates was refused");
      cfg_refused_count++;
    end
    tap_cfg_refused = status[5];
    read_config(out);
    check(out == cfg_capture(), "USER_CFG capture after back-to-back updates");
    #(2000.0);

    // eight laws
    scene_phase = 2;
    scene_base = sequence_next_step;
    power_from = $realtime;
    run_steps(3, 600.0);
    power_to = $realtime;
    check(indications_seen >= 3, $sformatf("workload: %0d indications", indications_seen));
    check(alarm_seen, "workload: alarm never rose");
    check_status_register("workload end");
  endtask

  // min_delay and dec4: every smallest delay above zero, window starts below
  // it, an integer delay clamped at 254, decimation 2 and then 4
  task automatic run_dec4();
    config_t c;
    int used[$] = '{3, 5};
    c = default_config();
    c.law[3].enable = 1;
    c.law[5].enable = 1;
    c.law[3].window_start = 1;
    c.law[5].window_start = 40;
    make_law(3, 5, 6, 1);
    make_law(5, 3, 3, 2);
    law_word[64*5+4] = delay_word(255, 7, 0);
    law_word[64*5+6] = delay_word(250, 2, 9);
    power_up();
    foreach (used[i]) send_law(used[i], c.law[used[i]].window_start, 1);
    c.global.dec4 = 0;
    write_config(c);
    #(2000.0);
    run_steps(1, 400.0);

    c.global.dec4 = 1;
    write_config(c);
    #(2000.0);
    run_steps(2, 400.0);
    check_status_register("dec4 end");
  endtask

  // rst_core and rst_tap: each reset alone during a firing and TAP traffic,
  // an access in the first cycle after it, the configuration copy after an
  // odd and an even number of updates, an update while the core is in reset
  task automatic run_resets();
    config_t a;
    config_t b;
    config_t c;
    config_t d;
    logic [CONFIG_BITS-1:0] out;
    logic [25:0] law_capture;
    int written_before;
    int refused_before;
    a = default_config();
    a.law[7].enable = 1;
    make_law(7, 2, 3, 7);
    power_up();
    send_law(7, 7, 0, 77);
    write_config(a);
    #(2000.0);
    run_steps(1, 400.0);

    // rst_n after one update, during a firing and a USER_STATUS read
    encoder_step(1);
    wait (fire === 1'b1);
    #(6000.0);
    fork
      begin
        logic [63:0] value;
        read_status(value);
      end
    join_none
    #(1700.0);
    rst_n = 0;
    #(900.0);
    wait (!tap_busy);
    write_law_word(64 * 2, 16'h1234, 0);
    check_law_counts("core in reset");
    @(posedge clk);
    #(1.0);
    rst_n = 1;
    @(posedge clk);
    #(1.0);
    encoder_step(1);
    #(3000.0);
    run_steps(1, 400.0);

    // steps sampled on the 5th and 6th clk edges after rst_n: the first is
    // counted before the configuration is applied, the second starts a sequence
    wait_idle(400.0);
    @(posedge clk);
    #(1.0);
    rst_n = 0;
    #(500.0);
    @(posedge clk);
    #(1.0);
    rst_n = 1;
    repeat (4) @(posedge clk);
    #(period / 2.0);
    encoder_step(1);
    @(posedge clk);
    #(period / 2.0);
    encoder_step(1);
    check(position == 2 && sequence_owed == 1, $sformatf("model after the steps at edges 5 and 6: position %0d, %0d sequences",
                                                          position, sequence_owed));
    fork
      begin
        fork
          wait (fire === 1'b1);
          #(20000.0);
        join_any
        disable fork;
      end
    join
    check(fire === 1'b1, "no firing after the step sampled on the 6th clk edge after rst_n");
    wait_idle(400.0);
    check(sequence_next_step == 1, $sformatf("%0d sequences after the steps at edges 5 and 6, expected 1", sequence_next_step));
    check_status_register("steps at edges 5 and 6 after rst_n");

    // rst_n after two updates, with a USER_LAW update in its first cycle
    b = a;
    b.law[7].window_start = 30;
    b.law[7].foot_half = 5;
    b.global.echo_threshold = 90;
    write_config(b);
    #(2000.0);
    encoder_step(1);
    wait (fire === 1'b1);
    #(3000.0);
    written_before = law_written;
    refused_before = law_refused;
    fork
      begin
        @(tap_update);
        #(TCK_HALF - 3.0);
        rst_n = 1;
      end
    join_none
    rst_n = 0;
    write_law_word(64 * 2 + 1, 16'h2345, 0, 1);
    check(law_refused == refused_before + 1, "the USER_LAW word in the first cycle after rst_n is not refused by the model");
    #(3000.0);
    read_law_capture(law_capture);
    check(int'(law_capture[15:0]) == written_before && int'(law_capture[23:16]) == refused_before + 1,
          $sformatf("USER_LAW counts %0d written %0d refused after rst_n, expected %0d and %0d",
                    law_capture[15:0], law_capture[23:16], written_before, refused_before + 1));
    wait_idle(400.0);
    run_steps(1, 400.0);

    // an update while the core is in reset is taken when rst_n ends
    c = b;
    c.law[7].window_start = 50;
    c.law[7].surface_threshold = 120;
    rst_n = 0;
    #(500.0);
    write_config(c);
    #(500.0);
    rst_n = 1;
    #(2000.0);
    run_steps(1, 400.0);

    // trst_n during a firing and a half-shifted USER_CFG update
    write_law_word(64 * 7 + 3, law_word[64*7+3], 0);
    encoder_step(1);
    wait (fire === 1'b1);
    #(2000.0);
    d = c;
    d.law[7].window_start = 77;
    fork
      begin
        tap_lock();
        select_ir(IR_CFG);
        dr_scan(CONFIG_BITS, pack_config(d), out);
        tap_unlock();
      end
    join_none
    #(35000.0);
    tap_abort = 1;
    @(posedge tck);
    trst_pulse();
    tap_abort = 0;
    tap_busy = 1;
    tap_first_access("resets");
    tap_unlock();
    check_law_counts("after trst_n");
    wait_idle(400.0);
    read_config(out);
    check(out == cfg_capture(), "USER_CFG changed by trst_n or a partial shift");
    run_steps(1, 400.0);
    write_config(d);
    #(2000.0);
    run_steps(1, 400.0);
    check_status_register("resets end");
  endtask

  // IDCODE, BYPASS, IR capture, unknown codes, trst_n, and a chip that
  // stays idle after power-up until it is configured
  task automatic run_idcode();
    logic [CONFIG_BITS-1:0] out;
    logic [CONFIG_BITS-1:0] pattern;
    logic [3:0] captured;
    logic [3:0] unknown[4] = '{4'b0000, 4'b0101, 4'b1100, 4'b0001};
    logic [25:0] law_capture;
    int fires_before;
    power_up();
    tap_lock();
    dr_scan(32, '0, out);
    check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE after reset %08x", out[31:0]));
    ir_scan(IR_BYPASS, captured);
    check(captured == 4'b0001, $sformatf("IR capture %b", captured));
    pattern = '0;
    pattern[15:0] = 16'hb38d;
    dr_scan(17, pattern, out);
    check(out[0] == 1'b0, "BYPASS captures 1");
    check(out[16:1] == pattern[15:0], $sformatf("BYPASS path %04x, sent %04x", out[16:1], pattern[15:0]));
    foreach (unknown[i]) begin
      ir_scan(unknown[i], captured);
      check(captured == 4'b0001, $sformatf("IR capture %b", captured));
      dr_scan(9, 704'h0a5, out);
      check(out[0] == 1'b0 && out[8:1] == 8'ha5, $sformatf("code %b is not BYPASS: %03x", unknown[i], out[8:0]));
    end
    tap_reset();
    dr_scan(32, '0, out);
    check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE after Test-Logic-Reset %08x", out[31:0]));
    tap_unlock();
    read_config(out);
    check(out == '0, "USER_CFG not 0 after power-up");
    read_law_capture(law_capture);
    check(law_capture == '0, $sformatf("USER_LAW capture %07x after power-up", law_capture));
    // steps do not fire an unconfigured chip
    fire_allowed = 0;
    fires_before = fire_pulses;
    for (int i = 0; i < 6; i++) begin
      encoder_step(i < 4 ? 1 : -1);
      #(3000.0);
    end
    check(fire_pulses == fires_before, "fire on an encoder step before configuration");
    check(bytes_ascan == 0 && bytes_event == 0, "host port bytes before configuration");
    check_status_register("idcode end");
    tap_lock();
    select_ir(IR_BYPASS);
    tap_unlock();
    tap_lock();
    trst_pulse();
    tap_first_access("idcode");
    tap_unlock();
  endtask

  // afe_skew and afe_rate: AFE1 released one frame late, AFE1 stopped for
  // 1 us, a frame pin glitch, both AFEs 50 ppm fast with a FIFO backlog before
  // a firing, both 50 ppm slow, AFE1 at +200 ppm through the pairing limit
  task automatic run_afe();
    config_t c;
    int used[$] = '{2};
    logic [63:0] status_before;
    logic [63:0] status_after;
    int silent_frames;
    int counted;
    c = default_config();
    c.law[2].enable = 1;
    make_law(2, 1, 3, 4);
    afe_framing[0] = 0;
    afe_framing[1] = 0;
    fork
      begin
        wait (power_good);
        @(posedge rst_n);
        #(core_ns(700.0));
        afe_framing[0] = 1;
        @(posedge afe0_frame);
        #(30.0);
        afe_framing[1] = 1;
      end
    join_none
    bring_up(c, used);
    run_steps(1, 400.0);
    check(drops.size() == 1, $sformatf("afe: %0d drops when AFE1 started one frame late, expected 1", drops.size()));

    // AFE1 silent for 56 frames (2.9 us at the standard grade) in the gap,
    // so every AFE0 frame of that time is dropped and counted, most of them
    // at a full FIFO
    read_status(status_before);
    silent_frames = 56;
    afe_pause[1] = silent_frames * 4.0 * afe_half_ns;
    #(9000.0);
    read_status(status_after);
    counted = int'(status_after[23:16]) - int'(status_before[23:16]);
    check(counted >= silent_frames && counted <= silent_frames + 4,
          $sformatf("afe: %0d drops counted while AFE1 was silent for %0d frames", counted, silent_frames));

    // AFE1 stopped for 1 us (at the standard grade; the same number of AFE
    // cycles at either) in the middle of a firing
    encoder_step(1);
    wait (fire === 1'b1);
    #(core_ns(12000.0));
    afe_pause[1] = core_ns(1000.0);
    wait_idle(400.0);

    // a frame bit on word 1
    encoder_step(1);
    wait (fire === 1'b1);
    #(core_ns(9000.0));
    afe_glitch[0] = 1;
    wait_idle(400.0);

    // a frame bit on word 2 of AFE1 ends its frame and starts none
    encoder_step(1);
    wait (fire === 1'b1);
    #(core_ns(9000.0));
    afe_glitch_word[1] = 2;
    afe_glitch[1] = 1;
    wait_idle(400.0);

    // both 50 ppm fast, then 2% fast for 8 us so that both FIFOs hold a
    // backlog when the next firing starts, then both 50 ppm slow
    afe_launch = 4.9;
    afe_half[0] = afe_half_ns / 1.00005;
    afe_half[1] = afe_half_ns / 1.00005;
    run_steps(1, 400.0);
    wild_from = $realtime;
    afe_half[0] = afe_half_ns / 1.02;
    afe_half[1] = afe_half_ns / 1.02;
    #(core_ns(8000.0));
    afe_half[0] = afe_half_ns / 1.00005;
    afe_half[1] = afe_half_ns / 1.00005;
    #(core_ns(200.0));
    wild_to = $realtime;
    run_steps(1, 400.0);
    afe_half[0] = afe_half_ns / 0.99995;
    afe_half[1] = afe_half_ns / 0.99995;
    run_steps(1, 400.0);

    // AFE1 at +200 ppm, starting 2.5 core cycles ahead of AFE0
    afe_launch = 1.6;
    afe_half[0] = afe_half_ns;
    afe_half[1] = afe_half_ns / 1.0002;
    afe_shift[0] = 2.5 * period;
    #(2000.0);
    run_steps(3, 400.0);
    check(drops.size() > 0, "afe: no pair was dropped");
    check_status_register("afe end");
  endtask

  // windows and run_table: seven-step runs that fill all 27 entries and close
  // at one boundary, their windows read while the oldest lanes are rewritten,
  // a merge of two entries, an echo lost to the full table, loss of coupling,
  // a pending step and overruns, irq and its clearing
  task automatic run_tables();
    config_t c;
    int used[$] = '{0};
    c = default_config();
    c.law[0].enable = 1;
    c.law[0].proj = 0;
    c.law[0].depth = 255;
    c.global.tol_z = 3;
    c.global.echo_threshold = 60;
    c.global.coupling_steps = 3;
    c.global.coupling_threshold = 50;
    c.global.irq_mask = 8'h1f;
    c.law[0].foot_half = 5;
    make_law(0, 1, 1, 4);
    bring_up(c, used);
    run_steps(8, 400.0);
    check(table_model.merges == 1, $sformatf("tables: %0d merges in the model", table_model.merges));
    check(table_model.lost == 1, $sformatf("tables: %0d echoes lost in the model", table_model.lost));
    check(irq === 1'b1, "irq low with echo_lost set");
    // closing of the full table, with one step pending and overruns
    encoder_step(1);
    wait (fire === 1'b1);
    #(2000.0);
    encoder_step(1);
    #(1500.0);
    encoder_step(1);
    #(1500.0);
    encoder_step(-1);
    #(1500.0);
    encoder_step(1);
    wait_idle(600.0);
    check(indications_seen == ENTRIES, $sformatf("tables: %0d indications, expected %0d", indications_seen, ENTRIES));
    check(marked_lanes > 0, "tables: no lane was marked");
    check(alarm_seen, "tables: alarm never rose");
    check_status_register("after the closing");
    c.global.irq_clear = 8'h1f;
    write_config(c);
    c.global.irq_clear = 0;
    cfg_now = c;
    #(3000.0);
    check(irq === 1'b0, "irq still high after irq_clear");
    check_status_register("after irq_clear");
    run_steps(1, 400.0);

    // the update stage still holds the clear bits, which act only once
    encoder_step(1);
    wait (fire === 1'b1);
    #(2000.0);
    encoder_step(1);
    #(1500.0);
    encoder_step(1);
    wait_idle(600.0);
    check(irq === 1'b1, "irq low after an overrun that followed irq_clear");
    check_status_register("overrun after irq_clear");
  endtask

  // 4096 sequences with every law disabled bring the step number to bit 12,
  // then laws 0 and 1 open 21 entries and merge twice, fill the table with
  // saturated echoes that tie in the next step, and match just beyond tol_x
  task automatic run_entries();
    config_t c;
    int used[$] = '{0, 1};
    int seen;
    c = default_config();
    c.global.echo_threshold = 60;
    c.global.tol_x = 20;
    c.global.tol_z = 3;
    for (int l = 0; l < 2; l++) begin
      c.law[l].proj = 4 * l;
      c.law[l].depth = 255;
      make_law(l, 1, 3, l);
      for (int i = 0; i < 48; i++) law_word[64*l+16+i] = 16'd40000;
    end
    power_up();
    write_config(c);
    #(2000.0);

    // empty sequences, while the two laws are written; the position stays
    // near 100 so that x neither wraps nor leaves its 1024 block
    fork
      foreach (used[i]) send_law(used[i], c.law[used[i]].window_start, 0);
      for (int n = 0; n < 4096; n++) begin
        seen = status_records_seen;
        encoder_step(n < 100 || n % 2 == 1 ? 1 : -1);
        wait (status_records_seen > seen);
      end
    join
    check(sequence_next_step == 4096, $sformatf("entries: next step %0d after the empty sequences", sequence_next_step));
    c.law[0].enable = 1;
    c.law[1].enable = 1;
    write_config(c);
    #(2000.0);

    scene_base = 4096;
    for (int r = 0; r < 10; r++) begin
      encoder_step(r % 2 == 0 ? 1 : -1);
      wait_idle(600.0);
    end
    check(table_model.merges == 2, $sformatf("entries: %0d merges in the model, expected 2", table_model.merges));
    check(table_model.lost == 0, $sformatf("entries: %0d echoes lost in the model", table_model.lost));
    check(indications_seen == 46, $sformatf("entries: %0d indications, expected 46", indications_seen));
    check_status_register("entries end");
  endtask

  // test_mode high with scan_en low: the AFE and tck domains run on clk and
  // the clock gates follow their own enables, so a frame bit that spans a
  // clk period is a framing error and no update stage is written
  task automatic test_mode_window(int afe_index);
    scan_window = 1;
    @(negedge clk);
    test_mode = 1;
    repeat (20) @(posedge clk);
    #(2.0);
    set_afe_word(afe_index, 1, 'h5a5);
    @(posedge clk);
    #(2.0);
    set_afe_word(afe_index, 0, 0);
    repeat (20) @(posedge clk);
    @(negedge clk);
    test_mode = 0;
    #(50.0);
    scan_window = 0;
    #(5000.0);
  endtask

  // test mode: framing errors from AFE words on clk, an unchanged USER_CFG,
  // out_clk held low and tdo released
  task automatic run_test_mode();
    config_t c;
    logic [CONFIG_BITS-1:0] out;
    logic [63:0] value;
    bit bit_out;
    c = default_config();
    c.global.run = 0;
    c.global.tol_x = 77;
    c.law[6].window_start = 345;
    power_up();
    write_config(c);
    read_status(value);
    check(value[4] == 1'b0, "test_mode: framing error before test mode");

    // AFEs quiet, then held
    afe_framing[0] = 0;
    afe_framing[1] = 0;
    #(300.0);
    afe_hold[0] = 1;
    afe_hold[1] = 1;
    @(posedge clk);
    #(2.0);
    set_afe_word(0, 0, 0);
    set_afe_word(1, 0, 0);

    // one AFE at a time, with the sticky bit cleared between them
    for (int a = 0; a < 2; a++) begin
      test_mode_window(a);
      read_status(value);
      check(value[4] == 1'b1, $sformatf("test_mode: no framing error on AFE%0d from a frame bit held over a clk period", a));
      read_config(out);
      check(out == cfg_capture(), "test_mode: USER_CFG changed in test mode with scan_en low");
      c.global.irq_clear = 8'h10;
      write_config(c);
      c.global.irq_clear = 0;
      #(3000.0);
      read_status(value);
      check(value[4] == 1'b0, "test_mode: framing error still set after irq_clear");
    end

    // tdo driven low in Shift-DR of BYPASS, then released in test mode, where
    // the pullup makes it read 1
    tap_lock();
    select_ir(IR_BYPASS);
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(0, 0, bit_out);
    check(tdo === 1'b0, $sformatf("test_mode: tdo %b in Shift-DR of BYPASS with tdi low", tdo));
    scan_window = 1;
    @(negedge clk);
    test_mode = 1;
    repeat (40) begin
      @(clk);
      #(1.0);
      check(tdo === 1'b1, $sformatf("test_mode: tdo %b, driven while test_mode is high", tdo));
    end
    @(negedge clk);
    test_mode = 0;
    #(50.0);
    scan_window = 0;
    tap_clock(0, 0, bit_out);
    check(tdo === 1'b0, $sformatf("test_mode: tdo %b in Shift-DR after test mode", tdo));
    tap_clock(1, 0, bit_out);
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_unlock();
    #(2000.0);
    check_status_register("test_mode end");
  endtask

  // loss of coupling with recovery, cases reported one by one

  string coupling_case = "";
  int coupling_case_errors = 0;
  int coupling_cases_failed = 0;
  int coupling_rises_mark = 0;

  function automatic void coupling_end();
    if (coupling_case == "") return;
    if (errors == coupling_case_errors) $display("coupling case %s: pass", coupling_case);
    else begin
      $display("coupling case %s: FAIL, %0d errors", coupling_case, errors - coupling_case_errors);
      coupling_cases_failed++;
    end
  endfunction

  function automatic void coupling_expect(string where, int loss, bit alarm_expected);
    check(coupling_model.loss == loss && coupling_model.alarm == alarm_expected,
          $sformatf("%s: model loss count %0d and alarm %b after %s, case expects %0d and %b", coupling_case, coupling_model.loss,
                    coupling_model.alarm, where, loss, alarm_expected));
    check(alarm === alarm_expected, $sformatf("%s: alarm %b after %s, expected %b", coupling_case, alarm, where, alarm_expected));
    check_alarm($sformatf("%s, after %s", coupling_case, where));
    check(irq === coupling_sticky, $sformatf("%s: irq %b after %s, coupling_lost model %b", coupling_case, irq, where,
                                             coupling_sticky));
  endfunction

  // coupling_lost in USER_STATUS, whose snapshot may be a few microseconds old
  task automatic coupling_sticky_check(bit expected);
    logic [63:0] value;
    #(5000.0);
    read_status(value);
    check(coupling_sticky == expected, $sformatf("%s: coupling_lost model %b, case expects %b", coupling_case, coupling_sticky,
                                                 expected));
    check(value[0] == expected, $sformatf("%s: USER_STATUS coupling_lost %b, expected %b", coupling_case, value[0], expected));
    check(irq === expected, $sformatf("%s: irq %b, expected %b", coupling_case, irq, expected));
  endtask

  // One line of the script is an action and the loss-of-coupling count and
  // alarm that the case expects after it. Scenes give one letter for each
  // enabled law, B for an A-scan with no echo in the foot gate. A config line
  // gives coupling_steps, coupling_threshold, coupling_law and the enable of
  // law 1, and is written while no sequence runs, so it acts at once.
  string coupling_script[$] = '{
    "case rise after exactly coupling_steps bad A-scans",
    "step B 1 0", "step B 2 0", "step B 3 1", "sticky 1", "clear",
    "case alarm high through coupling_steps - 1 good A-scans",
    "step G 0 1", "step G 0 1",
    "case bad A-scan in mid-recovery restarts the recovery",
    "step B 1 1", "step G 0 1", "step G 0 1",
    "case fall after coupling_steps good A-scans",
    "step G 0 0",
    "case coupling_lost and irq exactly once per rise",
    "sticky 0", "mark", "step B 1 0", "step B 2 0", "step B 3 1", "sticky 1", "rises 1", "clear", "step B 4 1", "sticky 0",
    "case coupling_steps set to 0 while high and back",
    "config 0 50 0 0 4 0", "step B 5 0", "sticky 0", "mark", "config 3 50 0 0 5 1", "rises 1", "sticky 1",
    "case coupling_steps lowered to at most the recovery count while high",
    "step G 0 1", "step G 0 1", "config 1 50 0 0 0 0",
    "case coupling_steps of 1",
    "step B 1 1", "step G 0 0",
    "case coupling_steps raised while high",
    "step B 1 1", "config 3 50 0 0 1 1", "step G 0 1", "step G 0 1", "step G 0 0",
    "case coupling_steps changed while low",
    "step B 1 0", "step B 2 0", "config 2 50 0 0 2 1",
    "case coupling_threshold changed while high",
    "config 2 255 0 0 2 1", "step B 3 1", "step S 0 1", "config 2 0 0 0 0 1", "step B 0 0",
    "case coupling_law changed while high",
    "config 2 50 0 1 0 0", "step BG 1 0", "step BG 2 1", "step GB 0 1", "config 2 50 1 1 0 1", "step BG 0 0",
    "case rst_n alone in mid-recovery",
    "config 2 50 0 0 0 0", "step B 1 0", "step B 2 1", "step G 0 1", "reset", "step B 1 0", "reset", "step B 1 0",
    "case coupling_steps of 255 and the saturated count",
    "config 255 50 0 0 1 0", "bulk 253 254 0", "step B 255 1", "sticky 1", "step B 255 1", "step G 0 1",
    "config 2 50 0 0 0 1", "config 1 50 0 0 0 0"
  };

  // ECO 2: bit 4 of byte 6 of the firing record is alarm after the firing
  // (interface, Host port, Event records, with Gates, Loss of coupling and
  // Step, encoder and firing sequence). Every firing record of every run is
  // checked against the model and against the pin; these runs drive alarm
  // through the cases that the specification lists, with the bit of each
  // record given in the script as well.

  // rise, a recovery cut short by a bad A-scan, fall, every other bit of
  // byte 6 set, coupling_steps of 0, and firings of a law other than
  // coupling_law. Law 0's window start of 0 lies below its smallest delay,
  // so its records have bit 3 set.
  string alarm_record_script[$] = '{
    "case rise after coupling_steps bad A-scans: the record of that A-scan carries 1",
    "step B 1 0 0", "step B 2 1 1",
    "case recovery cut short by a bad A-scan: every record carries 1",
    "step G 0 1 1", "step B 1 1 1", "step G 0 1 1",
    "case fall: the record of the A-scan that ends the recovery carries 0",
    "step G 0 0 0", "step G 0 0 0",
    "case bits 7:5 stay 0 with bits 4 to 0 of byte 6 all set",
    "step B 1 0 0", "step B 2 1 1", "glitch", "step G 0 1 1", "byte6 0 1f",
    "case coupling_steps of 0: every record carries 0 while the counts go on",
    "config 0 50 0 0 0 0", "step B 1 0 0", "step B 2 0 0", "step B 3 0 0",
    "case coupling_steps from 0 to at most the loss count, law 1 enabled: a new rise at once",
    "mark", "config 2 50 0 1 3 1", "rises 1",
    "case a firing of another law than coupling_law carries alarm unchanged",
    "step GB 0 1 11", "step BG 1 1 11", "step GB 0 1 11", "step GB 0 0 00",
    "config 2 50 1 1 0 0", "step GB 1 0 00", "step GB 2 1 01", "step BG 0 1 11"
  };

  // each change of the global fields in the table of section Gates, Loss of
  // coupling, made while a sequence runs: the update lands in the A-scan of
  // law 0, whose record still shows the old alarm, and acts in the gap
  // before law 1, whose record shows it first; coupling_law is 0 but in the
  // coupling_law case, so that law 1's own A-scan counts for nothing
  string alarm_config_script[$] = '{
    "case coupling_steps set to 0 while alarm is high: law 0's record 1, law 1's 0, the counts go on",
    "step BB 1 0 00", "step BB 2 1 11",
    "mid GB 0 50 0 1 0 0 10",
    "step BB 1 0 00", "step BB 2 0 00",
    "case coupling_steps from 0 to at most the loss count while alarm is low: a new rise in the gap",
    "mark", "mid BB 2 50 0 1 3 1 01", "rises 1",
    "case coupling_steps raised while alarm is high above the recovery count: the recovery goes on",
    "mid GB 3 50 0 1 0 1 11",
    "case coupling_steps lowered while alarm is high to the recovery count: alarm falls in the gap",
    "mid GB 2 50 0 1 0 0 10",
    "case coupling_threshold raised while alarm is high: it judges the A-scans that end after the change",
    "step BB 1 0 00", "step BB 2 1 11",
    "mid GB 2 255 0 1 0 1 11", "step GB 1 1 11",
    "config 2 50 0 1 1 1",
    "case coupling_law changed while alarm is high, and while low: alarm and both counts are kept",
    "mid GG 2 50 1 1 0 0 10", "step GB 1 0 00", "mid GG 2 50 0 1 1 0 00", "step BG 2 1 11",
    "case rst_n alone during a recovery: alarm low and both counts 0 after it",
    "step GG 0 1 11", "reset", "step BB 1 0 00", "step BB 2 1 11"
  };

  // the firing record that changes alarm held back behind an indication with
  // its window, then rst_n alone and trst_n alone while such a record waits.
  // The echoes of a D or E step close two steps later, at the start of the
  // sequence whose record waits.
  string alarm_wait_script[$] = '{
    "case a firing record held behind an indication and its window when alarm rises carries 1",
    "step E 0 0 0", "step B 1 0 0", "held 0", "step B 2 1 1", "held 1",
    "case a firing record held behind an indication and its window when alarm falls carries 0",
    "step D 3 1 1", "step G 0 1 1", "step G 0 0 0", "held 1",
    "case rst_n alone with the record of a rise waiting: the record is not sent, alarm is low after",
    "step E 0 0 0", "step B 1 0 0", "resetwait B", "step B 1 0 0", "step B 2 1 1",
    "case trst_n alone with the record of a fall waiting: the record carries 0, IDCODE after trst_n",
    "step D 3 1 1", "step G 0 1 1", "trstwait G 0 0 0", "held 1"
  };

  // the firing records of the last step or sequence against the bits that
  // a script line expects, one 0 or 1 for each record in the order sent
  function automatic void expect_records(string where, string expected);
    if (expected == "") return;
    check(record_alarm_bits == expected, $sformatf("%s: %s: firing records carry alarm bits %s, expected %s", coupling_case, where,
                                                   record_alarm_bits, expected));
  endfunction

  // the coupling law's firing record of the current step has reached the
  // host's model: its last point is in and its record waits, with an
  // indication and its window still in flight ahead of it
  task automatic wait_record_held(string where);
    int left;
    while (record_queue.size() == 0) @(posedge clk);
    left = 0;
    if (event_bytes.size() > 0 && event_bytes[0] == 8'h20) left = 171 - event_bytes.size();
    else if (window_expected >= 0) left = 155 - event_bytes.size();
    check(left >= 8, $sformatf("%s: %s: bench timing, the firing record of law %0d does not wait behind a window (%0d bytes left)",
                               coupling_case, where, record_queue[0].law_index, left));
    $display("%s: the firing record of law %0d step %0d waits behind a window with %0d bytes left", coupling_case,
             record_queue[0].law_index, record_queue[0].step, left);
  endtask

  // An update c written so that its Update-DR lands inside the A-scan of
  // law 0 of the next sequence: from the start of the write to Update-DR an
  // IR scan of 10 TCK cycles unless USER_CFG is selected and 708 cycles of DR
  // scan, from the encoder step to the fire of law 0 about 1 us, and 10 us
  // into an A-scan of about 27 us. The core copies the update at once and
  // applies it in the gap before law 1, so alarm keeps its value until then.
  task automatic mid_sequence_update(string where, config_t c);
    real lead;
    bit alarm_then;
    lead = (tap_ir == IR_CFG ? 708.0 : 718.0) * 100.0 - 1000.0 - 10000.0;
    fork
      write_config(c);
      begin
        #(lead);
        encoder_step(1);
      end
      begin
        @(tap_update);
        check(acquiring != null && acquiring.law_index == 0 && acquiring.points <= 200,
              $sformatf("%s: %s: bench timing, Update-DR not inside the A-scan of law 0", coupling_case, where));
        alarm_then = alarm;
        #(1500.0);
        check(alarm === alarm_then, $sformatf("%s: %s: alarm %b after the copy, before the gap, was %b", coupling_case, where, alarm,
                                              alarm_then));
      end
    join
    wait_idle(400.0);
  endtask

  bit glitch_next = 0;

  // one line of a loss-of-coupling script (see coupling_script)
  task automatic coupling_line(inout config_t c, input string line);
    string action;
    string scenes;
    string records;
    int values[6];
    int loss;
    int alarm_expected;
    int found;
    int events_before;
    bit held_at_trst;
    action = "";
    scenes = "";
    records = "";
    foreach (values[k]) values[k] = 0;
    void'($sscanf(line, "%s", action));
    case (action)
      "case": begin
        coupling_end();
        coupling_case = line.substr(5, line.len() - 1);
        coupling_case_errors = errors;
      end

      // an optional last word gives the alarm bit of each firing record
      "step": begin
        void'($sscanf(line, "%s %s %d %d %s", action, scenes, loss, alarm_expected, records));
        for (int l = 0; l < scenes.len(); l++) coupling_plan[l].push_back(scenes[l]);
        record_alarm_bits = "";
        if (glitch_next)
          fork
            begin
              wait (fire === 1'b1);
              #(9000.0);
              afe_glitch[0] = 1;
            end
          join_none
        glitch_next = 0;
        run_steps(1, 400.0);
        coupling_expect(scenes, loss, alarm_expected);
        expect_records(scenes, records);
      end

      // a frame bit on word 1 of AFE0 in the firing of the next step
      "glitch": glitch_next = 1;

      // byte 6 of the last firing record of a law
      "byte6": begin
        void'($sscanf(line, "%s %d %h", action, values[0], values[1]));
        check(last_flags[values[0]] == 8'(values[1]), $sformatf("%s: firing record law %0d byte 6 is %02x, expected %02x",
                                                                coupling_case, values[0], last_flags[values[0]], values[1]));
      end

      // whether the last firing record waited behind an indication and its window
      "held": begin
        void'($sscanf(line, "%s %d", action, values[0]));
        check(last_record != null && last_record.held == values[0],
              $sformatf("%s: the last firing record %s behind an indication and its window, expected %0d", coupling_case,
                        last_record != null && last_record.held ? "waited" : "did not wait", values[0]));
        if (last_record != null)
          $display("%s: firing record law %0d step %0d sent %0.2f us after its last point", coupling_case,
                   last_record.law_index, last_record.step, (last_record.record_at - last_record.last_point_at) / 1000.0);
      end

      // a sequence whose update lands in the A-scan of law 0 and acts in the
      // gap before law 1: coupling_steps, coupling_threshold, coupling_law,
      // the enable of law 1, then the count, alarm and records after it
      "mid": begin
        found = $sscanf(line, "%s %s %d %d %d %d %d %d %s", action, scenes, values[0], values[1], values[2], values[3], loss,
                        alarm_expected, records);
        for (int l = 0; l < scenes.len(); l++) coupling_plan[l].push_back(scenes[l]);
        c.global.coupling_steps = values[0];
        c.global.coupling_threshold = values[1];
        c.global.coupling_law = values[2];
        c.law[1].enable = values[3];
        record_alarm_bits = "";
        mid_sequence_update(line, c);
        coupling_expect(line, loss, alarm_expected);
        expect_records(line, records);
      end

      // rst_n alone while the coupling law's firing record waits behind a
      // window: the record is not sent, alarm is low and the counts are 0
      "resetwait": begin
        void'($sscanf(line, "%s %s", action, scenes));
        for (int l = 0; l < scenes.len(); l++) coupling_plan[l].push_back(scenes[l]);
        record_alarm_bits = "";
        encoder_step(1);
        wait_record_held(line);
        @(posedge clk);
        #(1.0);
        rst_n = 0;
        events_before = bytes_event;
        #(1000.0);
        check(alarm === 1'b0, $sformatf("%s: alarm %b during rst_n", coupling_case, alarm));
        @(posedge clk);
        #(1.0);
        rst_n = 1;
        #(3000.0);
        check(bytes_event == events_before && record_alarm_bits == "",
              $sformatf("%s: %0d event bytes after rst_n, records %s", coupling_case, bytes_event - events_before,
                        record_alarm_bits));
        coupling_expect("rst_n with a firing record waiting", 0, 0);
      end

      // trst_n alone, and an IDCODE read after it, while the coupling law's
      // firing record waits: the record is sent with alarm after its count
      "trstwait": begin
        void'($sscanf(line, "%s %s %d %d %s", action, scenes, loss, alarm_expected, records));
        for (int l = 0; l < scenes.len(); l++) coupling_plan[l].push_back(scenes[l]);
        record_alarm_bits = "";
        encoder_step(1);
        wait_record_held(line);
        held_at_trst = 0;
        fork
          begin
            @(negedge trst_n);
            held_at_trst = record_queue.size() > 0;
          end
        join_none
        tap_lock();
        trst_pulse();
        check(held_at_trst, $sformatf("%s: bench timing, the firing record left before trst_n", coupling_case));
        check(alarm === coupling_model.alarm, $sformatf("%s: alarm %b after trst_n, model %b", coupling_case, alarm,
                                                        coupling_model.alarm));
        tap_first_access(coupling_case);
        tap_unlock();
        wait_idle(400.0);
        coupling_expect(line, loss, alarm_expected);
        expect_records(line, records);
      end

      // back to back, with one step pending at a time
      "bulk": begin
        void'($sscanf(line, "%s %d %d %d", action, values[0], loss, alarm_expected));
        repeat (values[0]) coupling_plan[0].push_back("B");
        repeat (values[0]) begin
          wait (!sequence_pending && sequence_owed == 0);
          encoder_step(1);
          #(1000.0);
        end
        wait_idle(10000.0);
        coupling_expect($sformatf("%0d bad A-scans", values[0]), loss, alarm_expected);
      end

      // the last two numbers are the loss-of-coupling count, kept over the update, and the alarm
      "config", "clear": begin
        if (action == "config") begin
          void'($sscanf(line, "%s %d %d %d %d %d %d", action, values[0], values[1], values[2], values[3], loss, values[4]));
          c.global.coupling_steps = values[0];
          c.global.coupling_threshold = values[1];
          c.global.coupling_law = values[2];
          c.law[1].enable = values[3];
        end else begin
          c.global.irq_clear = 8'h01;
          loss = coupling_model.loss;
          values[4] = coupling_model.alarm;
        end
        write_config(c);
        c.global.irq_clear = 0;
        #(2000.0);
        coupling_expect(line, loss, values[4]);
      end

      "sticky": begin
        void'($sscanf(line, "%s %d", action, values[0]));
        coupling_sticky_check(values[0]);
      end

      "mark": coupling_rises_mark = alarm_pin_rises;

      "rises": begin
        void'($sscanf(line, "%s %d", action, values[0]));
        check(alarm_pin_rises - coupling_rises_mark == values[0], $sformatf("%s: alarm rose %0d times, expected %0d",
                                                                          coupling_case, alarm_pin_rises - coupling_rises_mark,
                                                                          values[0]));
      end

      // alarm low during rst_n and after it, with the configuration kept
      "reset": begin
        @(posedge clk);
        #(1.0);
        rst_n = 0;
        #(1000.0);
        check(alarm === 1'b0, $sformatf("%s: alarm %b during rst_n", coupling_case, alarm));
        @(posedge clk);
        #(1.0);
        rst_n = 1;
        #(3000.0);
        coupling_expect("rst_n", 0, 0);
      end

      default: fail($sformatf("coupling script line '%s'", line));
    endcase
  endtask

  // the coupling run and the alarm runs, each a script of coupling_line; a
  // script line is called from this one place alone
  task automatic run_coupling();
    config_t c;
    int used[$] = '{0, 1};
    string script[$];
    c = default_config();
    c.law[0].enable = 1;
    c.global.coupling_steps = 3;
    c.global.coupling_threshold = 50;
    c.global.irq_mask = 8'h01;
    make_law(0, 1, 3, 0);
    make_law(1, 2, 3, 1);
    script = coupling_script;
    // alarm_record: law 0's window start of 0 lies below its smallest
    // delay, so its records have bit 3 set
    if (test_name == "alarm_record") begin
      c.global.coupling_steps = 2;
      c.law[0].window_start = 0;
      script = alarm_record_script;
    end else if (test_name == "alarm_config") begin
      c.global.coupling_steps = 2;
      c.law[1].enable = 1;
      script = alarm_config_script;
    end else if (test_name == "alarm_wait") begin
      // law 0's window start moves the end of its A-scan to where the
      // window in flight ahead of its record has most of its bytes to go
      c.global.coupling_steps = 2;
      c.law[0].window_start = WAIT_WINDOW_START;
      used = '{0};
      script = alarm_wait_script;
    end
    bring_up(c, used);

    foreach (script[i]) coupling_line(c, script[i]);
    coupling_end();

    if (test_name == "alarm_wait")
      check(records_held >= 3, $sformatf("alarm_wait: %0d firing records held behind a window", records_held));
    if (test_name != "coupling")
      check(alarm_bits_high > 0 && alarm_bits_high < alarm_bits_checked,
            $sformatf("%s: %0d of %0d firing records carried alarm, expected some but not all", test_name, alarm_bits_high,
                      alarm_bits_checked));
    check_status_register($sformatf("%s end", test_name));
    $display("%s: %0d firing records checked for alarm, %0d with alarm high, %0d held behind a window", test_name,
             alarm_bits_checked, alarm_bits_high, records_held);
    $display("%s: %0d alarm rises, %0d falls, %0d cases failed", test_name, alarm_pin_rises, alarm_pin_falls, coupling_cases_failed);
  endtask

  // IDCODE 0x2A1D0001 (interface, Configuration and TAP): after trst_n, with
  // no TMS reset, and after Test-Logic-Reset entered by TMS alone from
  // Run-Test/Idle, Pause-DR, Shift-IR and Pause-IR with other instructions
  // loaded. A 64-bit shift shows a 32-bit register.
  task automatic idcode_check(string where);
    logic [CONFIG_BITS-1:0] out;
    logic [CONFIG_BITS-1:0] pattern;
    pattern = '0;
    pattern[31:0] = 32'h6c3d_94e5;
    dr_scan(64, pattern, out);
    check(out[31:0] == IDCODE_VALUE, $sformatf("%s: IDCODE %08x, expected %08x", where, out[31:0], IDCODE_VALUE));
    check(out[31:28] == 4'd2, $sformatf("%s: IDCODE version field %0d, expected 2 from release 2.1", where, out[31:28]));
    check(out[63:32] == pattern[31:0], $sformatf("%s: IDCODE register not 32 bits: %08x after it, sent %08x", where, out[63:32],
                                                 pattern[31:0]));
  endtask

  // five or more clocks with tms high, then Run-Test/Idle
  task automatic tms_reset(int clocks);
    bit unused;
    repeat (clocks) tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_ir = IR_IDCODE;
  endtask

  task automatic run_idcode_v2();
    logic [CONFIG_BITS-1:0] out;
    logic [3:0] captured;
    bit unused;
    power_up();
    tap_lock();
    // trst_n alone with BYPASS loaded, then with USER_CFG loaded
    ir_scan(IR_BYPASS, captured);
    dr_scan(33, 704'h1_2345_6789, out);
    check(out[0] == 1'b0 && out[32:1] == 32'h2345_6789, "idcode_v2: BYPASS not selected before trst_n");
    trst_pulse();
    tap_first_access("idcode_v2, trst_n with BYPASS loaded");
    idcode_check("after trst_n with BYPASS loaded");
    ir_scan(IR_CFG, captured);
    trst_pulse();
    tap_first_access("idcode_v2, trst_n with USER_CFG loaded");
    idcode_check("after trst_n with USER_CFG loaded");

    // Test-Logic-Reset by tms from Run-Test/Idle with BYPASS loaded
    ir_scan(IR_BYPASS, captured);
    tms_reset(5);
    idcode_check("after Test-Logic-Reset from Run-Test/Idle with BYPASS");

    // from Pause-DR of USER_STATUS, through its harmless Update-DR
    ir_scan(IR_STATUS, captured);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    repeat (10) tap_clock(0, 1, unused);
    tap_clock(1, 1, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    tms_reset(5);
    idcode_check("after Test-Logic-Reset from Pause-DR of USER_STATUS");

    // from Shift-IR with two bits of BYPASS shifted in, through Update-IR
    tap_clock(1, 0, unused);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 1, unused);
    tap_clock(0, 1, unused);
    tms_reset(5);
    idcode_check("after Test-Logic-Reset from Shift-IR");

    // from Pause-IR with USER_LAW loaded, tms held high for eight clocks
    ir_scan(IR_LAW, captured);
    tap_clock(1, 0, unused);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(1, 1, unused);
    tap_clock(0, 0, unused);
    tms_reset(8);
    idcode_check("after Test-Logic-Reset from Pause-IR with USER_LAW");
    ir_scan(IR_BYPASS, captured);
    check(captured == 4'b0001, $sformatf("idcode_v2: IR capture %b after Test-Logic-Reset", captured));
    tap_unlock();
    check_status_register("idcode_v2 end");
  endtask

  // main

  real watchdog_us = 2500.0;

  initial begin
    foreach (law_known[i]) law_known[i] = 0;
    foreach (law_word[i]) law_word[i] = '0;
    foreach (entry_freed_at[i]) entry_freed_at[i] = -1.0e9;
    #0.002;
    fork
      afe_process(0);
      afe_process(1);
    join_none
    case (test_name)
      "workload": run_workload();
      "dec4": run_dec4();
      "resets": run_resets();
      "idcode": run_idcode();
      "afe": run_afe();
      "tables": run_tables();
      "entries": run_entries();
      "test_mode": run_test_mode();
      "coupling": run_coupling();
      "alarm_record", "alarm_config", "alarm_wait": run_coupling();
      "idcode_v2": run_idcode_v2();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bench_done = 1;
    finish_run();
  end

  // watchdog
  initial begin
    #0.002;
    case (test_name)
      "workload": watchdog_us = 4000.0;
      "entries": watchdog_us = 4000.0;
      "coupling": watchdog_us = 16000.0;
      "alarm_record": watchdog_us = 3000.0;
      "alarm_config": watchdog_us = 4000.0;
      "alarm_wait": watchdog_us = 3000.0;
      default: watchdog_us = 2000.0;
    endcase
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  initial begin
    wait (errors > 25);
    finish_run();
  end

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    // one beam sample every six core cycles (interface, Clocks and rates),
    // over the A-scans of every run whose AFEs keep their rate of one frame
    // every six core cycles; the afe run stops them, runs them off frequency
    // and glitches them on purpose
    if (bench_done && test_name != "afe" && beam_cycles_count > 0)
      check(beam_cycles_sum / beam_cycles_count > 5.99 && beam_cycles_sum / beam_cycles_count < 6.01,
            $sformatf("%s: one beam sample every %0.2f core cycles over %0d A-scans, not 6", test_name,
                      beam_cycles_sum / beam_cycles_count, beam_cycles_count));
    $display("%s: %0d sequences, %0d A-scans checked, %0d points checked, %0d skipped, %0d firing records, %0d status records",
             test_name, sequences_done, ascans_checked, points_checked, points_skipped, firing_records_seen,
             status_records_seen);
    $display("%s: %0d echoes, %0d indications, %0d windows, %0d marked lanes, %0d pairs, %0d drops, %0d host bytes",
             test_name, echoes_seen, indications_seen, windows_seen, marked_lanes, pairs.size(), drops.size(),
             bytes_ascan + bytes_event);
    $display("%s: sample 0 one pair early %0d, on the estimate %0d, one pair late %0d",
             test_name, aligned[0], aligned[1], aligned[2]);
    if (test_name == "workload" && beam_cycles_count > 0)
      $display("FIGURE beam_sample_cycles %0.2f", beam_cycles_sum / beam_cycles_count);
    if (power_from > 0.0 && power_to > power_from) begin
      $display("FIGURE power_from_ns %0.0f", power_from);
      $display("FIGURE power_to_ns %0.0f", power_to);
    end
    if (ascans_checked > 0) $display("FIGURE ascan_latency_cycles %0.2f", worst_latency);
    if (errors == 0 && bench_done) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

endmodule
