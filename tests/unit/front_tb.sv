`timescale 1ns/1ps

module front_tb;

  localparam real CORE_PERIOD = 8.68;
  localparam real MIN_CROSSING = 56.4;
  localparam int LATENCY_LIMIT = 14;

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic afe_rst_n = 1'b0;
  logic [1:0] afe_clk = 2'b00;
  logic [1:0] afe_stop = 2'b00;
  real afe_half [2];
  real afe_start [2];

  always #(CORE_PERIOD / 2.0) clk = !clk;

  for (genvar a = 0; a < 2; a++) begin : gen_afe_clock
    initial begin
      #1;
      #(afe_start[a]);
      forever begin
        #(afe_half[a]);
        if (!afe_stop[a]) begin
          afe_clk[a] = !afe_clk[a];
        end
      end
    end
  end

  // design
  logic        afe0_frame = 1'b0;
  logic [11:0] afe0_data = 12'd0;
  logic        afe1_frame = 1'b0;
  logic [11:0] afe1_data = 12'd0;
  logic        fire_start = 1'b0;
  logic        law_load = 1'b0;
  logic [2:0]  cur_law = 3'd0;
  logic [79:0] cur_cfg = 80'd0;
  logic [63:0] cfg_global = 64'd0;
  logic        lt_wr_valid = 1'b0;
  logic [8:0]  lt_wr_addr = 9'd0;
  logic [15:0] lt_wr_data = 16'd0;

  wire        head0_valid, head1_valid, pop0, pop1;
  wire [47:0] head0_data, head1_data;
  wire [5:0]  head0_age, head1_age;
  wire [2:0]  fill0, fill1;
  wire        afe0_drop, afe1_drop, afe0_error, afe1_error;
  wire        pair_new;
  wire [95:0] pair_data;
  wire [127:0] tap_data;
  wire [3:0]  tap_zero, tap_newest;
  wire        pair_drop, framing_error, firing_error;
  wire [63:0] delays;
  wire [31:0] fractions;
  wire [79:0] weights;
  wire        law_loaded, ws_raised, lt_wr_done;
  wire [9:0]  window_lead;
  wire [4:0]  gain_phase;
  wire [15:0] gain_base;
  wire [16:0] gain_slope;
  wire        gain_step;
  wire        beam_valid;
  wire [15:0] beam_value;
  wire        pt_valid;
  wire [7:0]  pt_index, pt_value;
  wire        acq_done;

  afe_rx u_afe_rx0 (
    .afe_clk       (afe_clk[0]),
    .afe_rst_n     (afe_rst_n),
    .afe_frame     (afe0_frame),
    .afe_data      (afe0_data),
    .clk           (clk),
    .rst_n         (rst_n),
    .pop           (pop0),
    .head_valid    (head0_valid),
    .head_data     (head0_data),
    .head_age      (head0_age),
    .fill          (fill0),
    .full_drop     (afe0_drop),
    .framing_error (afe0_error),
    .cg_test (1'b0)
  );

  afe_rx u_afe_rx1 (
    .afe_clk       (afe_clk[1]),
    .afe_rst_n     (afe_rst_n),
    .afe_frame     (afe1_frame),
    .afe_data      (afe1_data),
    .clk           (clk),
    .rst_n         (rst_n),
    .pop           (pop1),
    .head_valid    (head1_valid),
    .head_data     (head1_data),
    .head_age      (head1_age),
    .fill          (fill1),
    .full_drop     (afe1_drop),
    .framing_error (afe1_error),
    .cg_test (1'b0)
  );

  delay_line u_delay_line (
    .clk           (clk),
    .rst_n         (rst_n),
    .fire_start    (fire_start),
    .acq_done      (acq_done),
    .head0_valid   (head0_valid),
    .head0_data    (head0_data),
    .head0_age     (head0_age),
    .fill0         (fill0),
    .afe0_drop     (afe0_drop),
    .afe0_error    (afe0_error),
    .head1_valid   (head1_valid),
    .head1_data    (head1_data),
    .head1_age     (head1_age),
    .fill1         (fill1),
    .afe1_drop     (afe1_drop),
    .afe1_error    (afe1_error),
    .delays        (delays),
    .pop0          (pop0),
    .pop1          (pop1),
    .pair_new      (pair_new),
    .pair_data     (pair_data),
    .tap_data      (tap_data),
    .tap_zero      (tap_zero),
    .tap_newest    (tap_newest),
    .pair_drop     (pair_drop),
    .framing_error (framing_error),
    .firing_error  (firing_error),
    .cg_test (1'b0)
  );

  law_table u_law_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .cg_test     (1'b0),
    .law_load    (law_load),
    .cur_law     (cur_law),
    .cur_cfg     (cur_cfg),
    .fire_start  (fire_start),
    .lt_wr_valid (lt_wr_valid),
    .lt_wr_addr  (lt_wr_addr),
    .lt_wr_data  (lt_wr_data),
    .gain_step   (gain_step),
    .law_loaded  (law_loaded),
    .ws_raised   (ws_raised),
    .lt_wr_done  (lt_wr_done),
    .delays      (delays),
    .fractions   (fractions),
    .weights     (weights),
    .window_lead (window_lead),
    .gain_phase  (gain_phase),
    .gain_base   (gain_base),
    .gain_slope  (gain_slope)
  );

  beamformer u_beamformer (
    .clk        (clk),
    .rst_n      (rst_n),
    .pair_new   (pair_new),
    .pair_data  (pair_data),
    .tap_data   (tap_data),
    .tap_zero   (tap_zero),
    .tap_newest (tap_newest),
    .fractions  (fractions),
    .weights    (weights),
    .beam_valid (beam_valid),
    .beam_value (beam_value)
  );

  tvg u_tvg (
    .clk         (clk),
    .rst_n       (rst_n),
    .fire_start  (fire_start),
    .cfg_global  (cfg_global),
    .beam_valid  (beam_valid),
    .beam_value  (beam_value),
    .window_lead (window_lead),
    .gain_phase  (gain_phase),
    .gain_base   (gain_base),
    .gain_slope  (gain_slope),
    .gain_step   (gain_step),
    .pt_valid    (pt_valid),
    .pt_index    (pt_index),
    .pt_value    (pt_value),
    .acq_done    (acq_done),
    .cg_test (1'b0)
  );

  // bookkeeping
  int errors = 0;
  longint edge_count = 0;
  int drop_count = 0;
  int error_count = 0;
  int lt_done_count = 0;
  longint latency_worst = 0;
  bit glitch_pending [2];
  int glitch_word [2];

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %0t %s", $time, text);
  endtask

  // afe senders: word 3 launch time and content of every frame
  localparam int FRAMES = 8192;
  real        launch_time [2][FRAMES];
  logic [47:0] sent_frame [2][FRAMES];
  int         frames_sent [2];
  bit         random_data = 1'b1;

  function automatic logic [11:0] sample_value(input int afe, input int frame, input int word);
    logic [11:0] value;
    value = $urandom;
    if (!random_data) begin
      value = 12'(frame * 37 + word * 11 + afe * 5);
    end
    if (word == 3) begin
      value = 12'(frame);
    end
    return value;
  endfunction

  for (genvar a = 0; a < 2; a++) begin : gen_afe_sender
    initial begin
      int word;
      int frame;
      real delay;
      logic [11:0] value;
      logic framing;
      word = 0;
      frame = 0;
      frames_sent[a] = 0;
      forever begin
        @(afe_clk[a]);
        if (afe_clk[a] == 1'b1 && word % 2 == 1) begin
          word = word + 1;
        end
        delay = 1.5 + $urandom_range(0, 350) / 100.0;
        value = sample_value(a, frame, word % 4);
        framing = word % 4 == 0;
        if (glitch_pending[a] && word % 4 == glitch_word[a]) begin
          framing = 1'b1;
          glitch_pending[a] = 1'b0;
        end
        sent_frame[a][frame % FRAMES][12*(word % 4) +: 12] = value;
        if (word % 4 == 3) begin
          launch_time[a][frame % FRAMES] = $realtime;
        end
        fork
          begin
            automatic logic [11:0] held_value = value;
            automatic logic held_framing = framing;
            #(delay);
            if (a == 0) begin
              afe0_data = held_value;
              afe0_frame = held_framing;
            end else begin
              afe1_data = held_value;
              afe1_frame = held_framing;
            end
          end
        join_none
        if (word % 4 == 3) begin
          frame = frame + 1;
          frames_sent[a] = frame;
        end
        word = word + 1;
      end
    end
  end

  // pairs, points and pulses seen in the core domain
  localparam int SAMPLES = 2304;
  logic [95:0] pairs [SAMPLES];
  longint      pair_edge [SAMPLES];
  int          pair_count = 0;
  logic [7:0]  points [256];
  longint      point_edge [256];
  int          point_count = 0;
  bit          firing_seen_error = 1'b0;
  real         crossing_min = 1.0e9;
  real         crossing_max = 0.0;
  real         skew_max = 0.0;
  int          last_frame [2];
  bit          check_sequence = 1'b1;
  int          sequence_breaks = 0;
  longint      acq_done_edge = 0;

  function automatic int find_frame(input int afe, input logic [47:0] data);
    int number;
    number = int'(data[47:36]);
    for (int back = 0; back < 8; back++) begin
      int candidate;
      candidate = frames_sent[afe] - 1 - back;
      if (candidate >= 0 && candidate[11:0] == number[11:0] && sent_frame[afe][candidate % FRAMES] == data) begin
        return candidate;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (pair_drop) begin
      drop_count++;
    end
    if (framing_error) begin
      error_count++;
    end
    if (lt_wr_done) begin
      lt_done_count++;
    end
    if (firing_error) begin
      firing_seen_error = 1'b1;
    end
    if (pair_new) begin
      int frame0;
      int frame1;
      real later;
      real crossing;
      if (pair_count < SAMPLES) begin
        pairs[pair_count] = pair_data;
        pair_edge[pair_count] = edge_count - 1;
      end
      pair_count++;
      frame0 = find_frame(0, pair_data[47:0]);
      frame1 = find_frame(1, pair_data[95:48]);
      if (frame0 < 0 || frame1 < 0) begin
        fail($sformatf("pair %0d holds data that no afe sent", pair_count - 1));
      end else begin
        later = launch_time[0][frame0 % FRAMES] > launch_time[1][frame1 % FRAMES] ? launch_time[0][frame0 % FRAMES] : launch_time[1][frame1 % FRAMES];
        crossing = $realtime - CORE_PERIOD - later;
        if (crossing < crossing_min) crossing_min = crossing;
        if (crossing > crossing_max) crossing_max = crossing;
        if (crossing < MIN_CROSSING - 0.01) begin
          fail($sformatf("crossing of %0.2f ns is below the minimum", crossing));
        end
        if (launch_time[0][frame0 % FRAMES] - launch_time[1][frame1 % FRAMES] > skew_max) skew_max = launch_time[0][frame0 % FRAMES] - launch_time[1][frame1 % FRAMES];
        if (launch_time[1][frame1 % FRAMES] - launch_time[0][frame0 % FRAMES] > skew_max) skew_max = launch_time[1][frame1 % FRAMES] - launch_time[0][frame0 % FRAMES];
        if (check_sequence && pair_count > 1 && (frame0 != last_frame[0] + 1 || frame1 != last_frame[1] + 1)) begin
          sequence_breaks++;
        end
        last_frame[0] = frame0;
        last_frame[1] = frame1;
      end
    end
    if (pt_valid) begin
      if (int'(pt_index) != point_count) begin
        fail($sformatf("point index %0d, expected %0d", pt_index, point_count));
      end
      if (point_count < 256) begin
        points[point_count] = pt_value;
        point_edge[point_count] = edge_count - 1;
      end
      point_count++;
    end
    if (acq_done) begin
      acq_done_edge = edge_count - 1;
    end
  end

  // law table contents as the bench wrote them
  logic [15:0] law_words [512];

  task automatic cycles(input int count);
    // stimulus changes on the falling edge, away from the edge that samples it
    repeat (count) @(negedge clk);
  endtask

  task automatic write_word(input int address, input logic [15:0] value);
    int done_count;
    int waited;
    done_count = lt_done_count;
    lt_wr_addr <= 9'(address);
    lt_wr_data <= value;
    lt_wr_valid <= 1'b1;
    waited = 0;
    while (lt_done_count == done_count) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail("law-table write never acknowledged");
        break;
      end
    end
    lt_wr_valid <= 1'b0;
    law_words[address] = value;
    @(negedge clk);
  endtask

  task automatic write_law(input int law, input int style);
    logic [15:0] word;
    for (int offset = 0; offset < 64; offset++) begin
      word = $urandom;
      if (offset < 8) begin
        case (style)
          0: word[15:4] = {4'h0, 8'($urandom_range(0, 40))};
          1: word[15:4] = {4'h5, 8'($urandom_range(20, 60))};
          2: word[15:4] = {4'h0, (offset == 3) ? 8'd255 : 8'($urandom_range(180, 254))};
          default: word[15:4] = {4'hf, 8'($urandom_range(0, 255))};
        endcase
        if (style == 0 && offset == 5) begin
          word[15:0] = 16'h0000;
        end
      end else if (offset < 16) begin
        if (style == 2) begin
          word[9:0] = 10'h3ff;
        end
      end else if (style == 2 && offset >= 40) begin
        word = 16'hffff;
      end
      write_word(64 * law + offset, word);
    end
  endtask

  // expected A-scan
  function automatic longint element_sample(input int element, input int index);
    if (index < 0) begin
      return 0;
    end
    return longint'($signed(pairs[index][12*element +: 12]));
  endfunction

  task automatic check_firing(input int law, input int window_start, input bit four);
    longint integer_delay [8];
    longint fraction [8];
    longint weight [8];
    longint smallest;
    longint window;
    longint count;
    longint worst;
    logic [7:0] expected [256];
    smallest = 255;
    for (int e = 0; e < 8; e++) begin
      integer_delay[e] = law_words[64 * law + e][11:4];
      if (integer_delay[e] > 254) integer_delay[e] = 254;
      fraction[e] = law_words[64 * law + e][3:0];
      weight[e] = law_words[64 * law + 8 + e][9:0];
      if (integer_delay[e] < smallest) smallest = integer_delay[e];
    end
    window = window_start > smallest ? window_start : smallest;
    if (ws_raised != (window_start < smallest)) begin
      fail("ws_raised differs from the law");
    end
    count = four ? 1024 : 512;
    for (int p = 0; p < 256; p++) expected[p] = 8'd0;
    for (longint j = 0; j < count; j++) begin
      longint k;
      longint sum;
      longint y;
      longint t;
      longint i;
      longint r;
      longint gain;
      longint magnitude;
      longint level;
      k = window - smallest + j;
      sum = 0;
      for (int e = 0; e < 8; e++) begin
        longint shifted;
        shifted = integer_delay[e] - smallest;
        sum += (element_sample(e, int'(k - shifted)) * (16 - fraction[e]) + element_sample(e, int'(k - shifted - 1)) * fraction[e]) * weight[e];
      end
      y = sum >>> 13;
      if (y > 32767) y = 32767;
      if (y < -32767) y = -32767;
      t = window + j;
      i = t >> 5;
      r = t & 31;
      if (i >= 47) begin
        gain = law_words[64 * law + 16 + 47];
      end else begin
        longint low;
        longint high;
        low = law_words[64 * law + 16 + i];
        high = law_words[64 * law + 16 + i + 1];
        gain = low + (((high - low) * r) >>> 5);
      end
      magnitude = y < 0 ? -y : y;
      level = (magnitude * gain) >> 19;
      if (level > 255) level = 255;
      if (level > expected[j / (four ? 4 : 2)]) expected[j / (four ? 4 : 2)] = 8'(level);
    end
    if (point_count != 256) begin
      fail($sformatf("firing gave %0d points", point_count));
    end
    worst = 0;
    for (int p = 0; p < 256 && p < point_count; p++) begin
      longint needed;
      longint latency;
      if (points[p] !== expected[p]) begin
        fail($sformatf("law %0d point %0d is %0d, expected %0d", law, p, points[p], expected[p]));
      end
      needed = window - smallest + p * (four ? 4 : 2) + (four ? 3 : 1);
      latency = point_edge[p] - pair_edge[needed];
      if (latency > worst) worst = latency;
    end
    if (worst > LATENCY_LIMIT) begin
      fail($sformatf("latency of %0d cycles from the pair register", worst));
    end
    if (acq_done_edge != point_edge[255] + 1) begin
      fail("acq_done is not the cycle after point 255");
    end
    $display("firing law %0d m %0d W %0d dec %0d: 256 points checked, latency %0d cycles, points 0, 100, 200: %0d %0d %0d", law, smallest, window, four ? 4 : 2, worst, points[0], points[100], points[200]);
    if (worst > latency_worst) latency_worst = worst;
  endtask

  task automatic fire(input int law, input int window_start, input bit four, input bit expect_clean);
    int waited;
    cfg_global <= {62'd0, four, 1'b1};
    cur_law <= 3'(law);
    cur_cfg <= {69'd0, 10'(window_start), 1'b1};
    @(negedge clk);
    law_load <= 1'b1;
    @(negedge clk);
    law_load <= 1'b0;
    waited = 0;
    while (!law_loaded) begin
      @(negedge clk);
      waited++;
      if (waited > 100) begin
        fail("law_loaded never came");
        break;
      end
    end
    cycles(6);
    fire_start <= 1'b1;
    @(negedge clk);
    fire_start <= 1'b0;
    pair_count = 0;
    point_count = 0;
    firing_seen_error = 1'b0;
    waited = 0;
    while (!acq_done) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        fail("acq_done never came");
        break;
      end
    end
    @(negedge clk);
    check_firing(law, window_start, four);
    if (expect_clean && firing_seen_error) begin
      fail("firing_error in a clean firing");
    end
  endtask

  // law-table writes to another law while a firing runs
  task automatic background_writes(input int law);
    for (int offset = 0; offset < 64; offset++) begin
      write_word(64 * law + offset, 16'($urandom));
      cycles($urandom_range(0, 3));
    end
  endtask

  string test;
  int skew_ps;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "normal";
    if (!$value$plusargs("skew_ps=%d", skew_ps)) skew_ps = 7000;
    // a slow drift against the core clock walks through every synchronizer phase
    afe_half[0] = 13.021;
    afe_half[1] = 13.021;
    afe_start[0] = 3.1 + (skew_ps < 0 ? -skew_ps : 0) / 1000.0;
    afe_start[1] = 3.1 + (skew_ps > 0 ? skew_ps : 0) / 1000.0;
    if (test == "fast") begin
      afe_half[0] = 12.89;
      afe_half[1] = 12.89;
    end
    repeat (20) @(negedge clk);
    afe_rst_n = 1'b1;
    rst_n <= 1'b1;
    cycles(40);

    if (test == "normal") begin
      write_law(0, 0);
      write_law(1, 1);
      write_law(2, 2);
      write_law(3, 3);
      fire(0, 5, 1'b0, 1'b1);
      fire(1, 10, 1'b1, 1'b1);
      fire(2, 900, 1'b1, 1'b1);
      fork
        fire(3, 300, 1'b0, 1'b1);
        background_writes(6);
      join
      fire(1, 0, 1'b0, 1'b1);
      if (drop_count != 0 || error_count != 0 || sequence_breaks != 0) begin
        fail($sformatf("%0d drops, %0d framing errors, %0d sequence breaks in clean traffic", drop_count, error_count, sequence_breaks));
      end
    end

    if (test == "faults") begin
      write_law(0, 0);
      fire(0, 20, 1'b0, 1'b1);
      fork
        fire(0, 20, 1'b0, 1'b0);
        begin
          cycles(1500);
          // a whole number of frames, so the skew after the stop is unchanged
          afe_stop[1] = 1'b1;
          #(80 * afe_half[1]);
          afe_stop[1] = 1'b0;
        end
      join
      if (!firing_seen_error) fail("stopped afe did not flag the firing");
      if (drop_count < 4) fail($sformatf("only %0d drops after a 1 us stop", drop_count));
      $display("afe 1 stopped for 1 us: %0d drops", drop_count);
      drop_count = 0;
      glitch_word[0] = 1;
      glitch_pending[0] = 1'b1;
      cycles(100);
      glitch_word[1] = 2;
      glitch_pending[1] = 1'b1;
      cycles(100);
      if (error_count != 2) fail($sformatf("%0d framing errors for two glitches", error_count));
      if (drop_count != 2) fail($sformatf("%0d drops for two glitches, one lone frame expected for each", drop_count));
      fire(0, 20, 1'b0, 1'b1);
      $display("glitches: %0d framing errors, %0d drops", error_count, drop_count);
    end

    if (test == "fast") begin
      write_law(0, 0);
      cycles(20000);
      if (drop_count == 0) fail("no backlog drop with fast afes");
      $display("afes 1%% fast, gap of 20000 cycles: %0d backlog drops", drop_count);
      drop_count = 0;
      fire(0, 0, 1'b0, 1'b0);
    end

    if (test == "phases") begin
      write_law(0, 0);
      write_law(1, 1);
      for (int firing = 0; firing < 12; firing++) begin
        cycles(firing % 7);
        fire(firing % 2, 0, 1'b0, 1'b1);
      end
      if (drop_count != 0 || error_count != 0) begin
        fail($sformatf("%0d drops, %0d framing errors over firings at every phase", drop_count, error_count));
      end
    end

    if (test == "reset") begin
      write_law(0, 0);
      write_law(2, 2);
      fork
        fire(0, 3, 1'b0, 1'b0);
        begin
          cycles(2000);
          rst_n <= 1'b0;
          afe_rst_n = 1'b0;
        end
      join_any
      disable fork;
      cycles(5);
      // core domain released first, afe domain some frames later
      rst_n <= 1'b1;
      @(negedge clk);
      law_load <= 1'b0;
      fire_start <= 1'b0;
      write_word(64 * 2 + 20, 16'h1234);
      cycles(60);
      afe_rst_n = 1'b1;
      cycles(40);
      drop_count = 0;
      error_count = 0;
      fire(2, 0, 1'b1, 1'b1);
      // afe domain released first
      rst_n <= 1'b0;
      afe_rst_n = 1'b0;
      cycles(3);
      afe_rst_n = 1'b1;
      cycles(50);
      rst_n <= 1'b1;
      @(negedge clk);
      fire(0, 7, 1'b0, 1'b0);
      if (error_count != 0) fail("framing errors after reset");
    end

    $display("FIGURE front_latency_cycles %0d", latency_worst);
    $display("crossing %0.2f to %0.2f ns, afe skew in pairs up to %0.2f ns", crossing_min, crossing_max, skew_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
