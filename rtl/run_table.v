module run_table #(
  parameter RUN_TABLE_ENTRIES = 32
) (
  input            clk,
  input            rst_n,
  input            cg_test,
  input  [63:0]    cfg_global,
  input  [15:0]    step,
  input            seq_start,
  output reg       close_done,
  input            echo_valid,
  input  [15:0]    echo_x,
  input  [7:0]     echo_z,
  input  [7:0]     echo_amp,
  input  [2:0]     echo_law,
  input  [7:0]     echo_point,
  output           echo_ready,
  output reg       echo_lost,
  output reg [7:0] table_used,
  output           ind_valid,
  output [127:0]   ind_record,
  output [2:0]     ind_law,
  output [7:0]     ind_point,
  output [15:0]    ind_close_step,
  input            ind_taken
);

  localparam ENTRIES = RUN_TABLE_ENTRIES;
  localparam LEVELS = 6;

  // entry word layout, shared by the write bus and the read port
  localparam X_LSB = 0;
  localparam Z_LSB = 16;
  localparam MIN_LSB = 24;
  localparam MAX_LSB = 27;
  localparam AMP_LSB = 30;
  localparam LAW_LSB = 38;
  localparam POINT_LSB = 41;
  localparam PEAK_STEP_LSB = 49;
  localparam FIRST_LSB = 65;
  localparam WORD = 81;

  // a merge rewrites the bits from MIN_LSB up, and x and z hold
  localparam MERGED = WORD - MIN_LSB;
  localparam QUARTER = (MERGED + 3) / 4;

  wire [7:0] tol_x = cfg_global[36:29];
  wire [7:0] tol_z = cfg_global[44:37];

  // entry states and control
  reg  [ENTRIES-1:0] open_state;
  reg  [ENTRIES-1:0] closed_state;
  reg  [ENTRIES-1:0] hit;
  reg  [ENTRIES-1:0] generation;
  reg  [ENTRIES-1:0] merge_set;
  reg  [ENTRIES-1:0] merge_target;
  reg                bus_echo;
  reg                merge_read;
  reg                merge_active;
  (* keep *) reg [4*ENTRIES-1:0] merge_pick;
  (* keep *) reg [3:0] merge_step;
  reg                close_pending;
  reg  [15:0]        slot_step0;
  reg  [15:0]        slot_step1;

  // write bus: the echo, or the merge accumulator
  reg  [WORD-1:0]    bus;
  reg  [15:0]        match_x_low;
  reg  [15:0]        match_x_high;
  reg                match_x_wrap;
  reg  [7:0]         match_z_low;
  reg  [7:0]         match_z_high;

  // indication register
  reg                ind_busy;
  reg  [5:0]         ind_entry;
  reg  [WORD-1:0]    ind_word;
  reg  [15:0]        ind_step;

  wire [ENTRIES-1:0] match;
  wire [ENTRIES-1:0] greater;
  wire [WORD*ENTRIES-1:0] entry_word;

  wire idle = !bus_echo && !merge_read && !merge_active;
  wire merge_write = merge_active && merge_set == {ENTRIES{1'b0}};
  wire port_free = !merge_read && !merge_active;

  assign echo_ready = idle;

  // lowest set bit by a parallel prefix OR, 6 levels for up to 64 entries
  function [ENTRIES-1:0] lowest;
    input [ENTRIES-1:0] vector;
    reg   [ENTRIES-1:0] below;
    integer level;
    integer k;
    begin
      below = vector << 1;
      for (level = 0; level < LEVELS; level = level + 1) begin
        for (k = ENTRIES - 1; k >= 0; k = k - 1) begin
          if (k >= (1 << level))
            below[k] = below[k] | below[k - (1 << level)];
        end
      end
      lowest = vector & ~below;
    end
  endfunction

  // a >= b as a balanced tree, 4 levels over 16 bits
  function at_least;
    input [15:0] a;
    input [15:0] b;
    reg   [15:0] above;
    reg   [15:0] equal;
    integer level;
    integer k;
    begin
      above = a & ~b;
      equal = ~(a ^ b);
      for (level = 0; level < 4; level = level + 1) begin
        for (k = 0; k < 16; k = k + (2 << level)) begin
          above[k] = above[k + (1 << level)] | (equal[k + (1 << level)] & above[k]);
          equal[k] = equal[k + (1 << level)] & equal[k];
        end
      end
      at_least = above[0] | equal[0];
    end
  endfunction

  // match pick
  wire [ENTRIES-1:0] free_state = ~(open_state | closed_state);
  wire [ENTRIES-1:0] hit_select = lowest(match);
  wire [ENTRIES-1:0] free_select = lowest(free_state);
  wire               any_match = |match;
  wire               any_free = |free_state;
  wire [ENTRIES-1:0] others = match & ~hit_select;
  wire [ENTRIES-1:0] open_select = any_match ? {ENTRIES{1'b0}} : free_select;

  // entries
  genvar i;
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : entry
      reg  [15:0] x;
      reg  [7:0]  z;
      reg  [2:0]  law_min;
      reg  [2:0]  law_max;
      reg  [7:0]  amp;
      reg  [2:0]  peak_law;
      reg  [7:0]  peak_point;
      reg  [15:0] peak_step;
      reg  [15:0] first_step;
      wire        position_clk;
      wire        peak_clk;
      wire        first_clk;

      // flat compare against the window bounds taken at the input
      wire x_above_low = at_least(x, match_x_low);
      wire x_below_high = at_least(match_x_high, x);
      wire x_near = match_x_wrap ? x_above_low || x_below_high : x_above_low && x_below_high;
      wire z_near = at_least({8'd0, z}, {8'd0, match_z_low}) && at_least({8'd0, match_z_high}, {8'd0, z});

      assign match[i] = bus_echo && open_state[i] && x_near && z_near;
      assign greater[i] = !at_least({8'd0, amp}, {8'd0, bus[AMP_LSB +: 8]});

      wire keep_min = bus_echo && open_state[i] && law_min < bus[MIN_LSB +: 3];
      wire keep_max = bus_echo && open_state[i] && law_max > bus[MAX_LSB +: 3];
      wire target_write = merge_write && merge_target[i];
      wire echo_write = bus_echo && (hit_select[i] || open_select[i]);
      wire peak_write = bus_echo && ((hit_select[i] && greater[i]) || open_select[i]);
      wire first_write = bus_echo && open_select[i];

      clock_gate u_position_gate (
        .clk         (clk),
        .enable      (echo_write || target_write),
        .test_enable (cg_test),
        .gated_clk   (position_clk)
      );

      clock_gate u_peak_gate (
        .clk         (clk),
        .enable      (peak_write || target_write),
        .test_enable (cg_test),
        .gated_clk   (peak_clk)
      );

      clock_gate u_first_gate (
        .clk         (clk),
        .enable      (first_write || target_write),
        .test_enable (cg_test),
        .gated_clk   (first_clk)
      );

      always @(posedge position_clk) begin
        x <= bus[X_LSB +: 16];
        z <= bus[Z_LSB +: 8];
        law_min <= keep_min ? law_min : bus[MIN_LSB +: 3];
        law_max <= keep_max ? law_max : bus[MAX_LSB +: 3];
      end

      always @(posedge peak_clk) begin
        amp <= bus[AMP_LSB +: 8];
        peak_law <= bus[LAW_LSB +: 3];
        peak_point <= bus[POINT_LSB +: 8];
        peak_step <= bus[PEAK_STEP_LSB +: 16];
      end

      always @(posedge first_clk) begin
        first_step <= bus[FIRST_LSB +: 16];
      end

      assign entry_word[WORD*i +: WORD] = {first_step, peak_step, peak_point, peak_law, amp, law_max, law_min, z, x};
    end
  endgenerate

  // read port, shared by the merge and the indication register
  wire [ENTRIES-1:0] merge_select = lowest(merge_set);
  wire [ENTRIES-1:0] closed_select = lowest(closed_state);
  wire [ENTRIES-1:0] port_select = merge_read ? merge_target : merge_active ? {ENTRIES{1'b0}} : closed_select;
  reg  [WORD-1:0]    read_word;
  reg  [3:0]         quarter_select;
  reg                read_generation;
  reg  [5:0]         read_entry;
  reg  [5:0]         index;
  integer k;
  integer q;

  always @* begin
    read_word = {WORD{1'b0}};
    read_generation = 1'b0;
    read_entry = 6'd0;
    for (k = 0; k < ENTRIES; k = k + 1) begin
      index = k[5:0];
      for (q = 0; q < 4; q = q + 1)
        quarter_select[q] = merge_pick[ENTRIES*q + k] | port_select[k];
      read_word = read_word | (entry_word[WORD*k +: WORD] & {{MERGED - 3*QUARTER{quarter_select[3]}},
        {QUARTER{quarter_select[2]}}, {QUARTER{quarter_select[1]}}, {QUARTER{quarter_select[0]}}, {MIN_LSB{port_select[k]}}});
      read_generation = read_generation | (generation[k] & port_select[k]);
      read_entry = read_entry | (index & {6{port_select[k]}});
    end
  end

  // merge of one further entry into the accumulator
  wire [15:0] first_order = read_word[FIRST_LSB +: 16] - bus[FIRST_LSB +: 16];
  wire        take_peak = read_word[AMP_LSB +: 8] > bus[AMP_LSB +: 8];
  wire        take_first = first_order[15];
  wire        take_min = read_word[MIN_LSB +: 3] < bus[MIN_LSB +: 3];
  wire        take_max = read_word[MAX_LSB +: 3] > bus[MAX_LSB +: 3];

  reg [WORD-1:0] merged;

  always @* begin
    merged = bus;
    if (take_peak)
      merged[AMP_LSB +: 35] = read_word[AMP_LSB +: 35];
    if (take_first)
      merged[FIRST_LSB +: 16] = read_word[FIRST_LSB +: 16];
    if (take_min)
      merged[MIN_LSB +: 3] = read_word[MIN_LSB +: 3];
    if (take_max)
      merged[MAX_LSB +: 3] = read_word[MAX_LSB +: 3];
  end

  // write bus and echo input; the x window may wrap around 65536
  wire       echo_take = echo_valid && idle;
  wire [16:0] x_low = {1'b0, echo_x} - {9'd0, tol_x};
  wire [16:0] x_high = {1'b0, echo_x} + {9'd0, tol_x};
  wire [8:0]  z_low = {1'b0, echo_z} - {1'b0, tol_z};
  wire [8:0]  z_high = {1'b0, echo_z} + {1'b0, tol_z};

  integer b;

  always @(posedge clk) begin
    if (echo_take) begin
      bus <= {step, step, echo_point, echo_law, echo_amp, echo_law, echo_law, echo_z, echo_x};
      match_x_low <= x_low[15:0];
      match_x_high <= x_high[15:0];
      match_x_wrap <= x_low[16] || x_high[16];
      match_z_low <= z_low[8] ? 8'd0 : z_low[7:0];
      match_z_high <= z_high[8] ? 8'd255 : z_high[7:0];
    end else if (merge_read) begin
      bus <= read_word;
    end else begin
      for (b = MIN_LSB; b < WORD; b = b + 1)
        if (merge_step[(b - MIN_LSB)/QUARTER])
          bus[b] <= merged[b];
    end
  end

  // The merge select is registered a cycle ahead, one copy for each quarter
  // of the merged bits, so that no single gate drives the bus through a
  // tree. merge_step is high exactly while merge_active is and entries
  // remain.
  wire               merge_next = merge_read || (merge_active && !merge_write);
  wire [ENTRIES-1:0] merge_rest = merge_read ? merge_set : merge_set & ~merge_select;
  wire [ENTRIES-1:0] pick_next = merge_next ? lowest(merge_rest) : {ENTRIES{1'b0}};
  wire               step_next = merge_next && merge_rest != {ENTRIES{1'b0}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_pick <= {4*ENTRIES{1'b0}};
      merge_step <= 4'd0;
    end else begin
      merge_pick <= {4{pick_next}};
      merge_step <= {4{step_next}};
    end
  end

  // closing at a step boundary, into one of two closing-step slots
  wire [ENTRIES-1:0] to_close = open_state & ~hit;
  wire               slot0_used = |(closed_state & ~generation);
  wire               slot1_used = |(closed_state & generation);
  wire               close_now = close_pending && idle && !echo_valid && (to_close == {ENTRIES{1'b0}} || !slot0_used || !slot1_used);
  wire               close_slot = slot0_used;

  // indication register, loaded after a closing so that the lowest entry goes first
  wire               ind_load = !ind_busy && port_free && !close_now && |closed_state;
  reg  [ENTRIES-1:0] ind_free;

  always @* begin
    for (k = 0; k < ENTRIES; k = k + 1)
      ind_free[k] = ind_taken && ind_busy && ind_entry == k[5:0];
  end

  // entry count, one cycle late to keep it off the match path
  reg  opened_last;
  wire opened = bus_echo && !any_match && any_free;
  wire merged_away = merge_active && !merge_write;
  wire ind_freed = ind_taken && ind_busy;

  // entry states
  reg [ENTRIES-1:0] open_next;
  reg [ENTRIES-1:0] closed_next;
  reg [ENTRIES-1:0] hit_next;
  reg [ENTRIES-1:0] generation_next;

  always @* begin
    open_next = open_state;
    closed_next = closed_state & ~ind_free;
    hit_next = hit;
    generation_next = generation;
    if (bus_echo) begin
      open_next = open_next | open_select;
      hit_next = hit_next | hit_select | open_select;
    end
    if (merge_active && !merge_write) begin
      open_next = open_next & ~merge_select;
      hit_next = hit_next & ~merge_select;
    end
    if (close_now) begin
      open_next = open_state & ~to_close;
      closed_next = closed_next | to_close;
      hit_next = {ENTRIES{1'b0}};
      generation_next = (generation & ~to_close) | (to_close & {ENTRIES{close_slot}});
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_state <= {ENTRIES{1'b0}};
      closed_state <= {ENTRIES{1'b0}};
      hit <= {ENTRIES{1'b0}};
      generation <= {ENTRIES{1'b0}};
      merge_set <= {ENTRIES{1'b0}};
      merge_target <= {ENTRIES{1'b0}};
      bus_echo <= 1'b0;
      merge_read <= 1'b0;
      merge_active <= 1'b0;
      close_pending <= 1'b0;
      close_done <= 1'b0;
      echo_lost <= 1'b0;
      table_used <= 8'd0;
      opened_last <= 1'b0;
      slot_step0 <= 16'd0;
      slot_step1 <= 16'd0;
      ind_busy <= 1'b0;
      ind_entry <= 6'd0;
    end else begin
      open_state <= open_next;
      closed_state <= closed_next;
      hit <= hit_next;
      generation <= generation_next;
      opened_last <= opened;
      table_used <= table_used + {7'd0, opened_last} - {7'd0, merged_away} - {7'd0, ind_freed};

      // echo and merge sequence
      bus_echo <= echo_take;
      echo_lost <= bus_echo && !any_match && !any_free;
      if (bus_echo) begin
        merge_set <= others;
        merge_target <= hit_select;
        merge_read <= others != {ENTRIES{1'b0}};
      end else begin
        merge_read <= 1'b0;
      end
      if (merge_read)
        merge_active <= 1'b1;
      else if (merge_write)
        merge_active <= 1'b0;
      if (merge_active && !merge_write)
        merge_set <= merge_set & ~merge_select;

      // closing
      close_done <= close_now;
      if (seq_start)
        close_pending <= 1'b1;
      else if (close_now)
        close_pending <= 1'b0;
      if (close_now && !close_slot)
        slot_step0 <= step;
      if (close_now && close_slot)
        slot_step1 <= step;

      // indication handshake
      if (ind_load) begin
        ind_busy <= 1'b1;
        ind_entry <= read_entry;
      end else if (ind_taken) begin
        ind_busy <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (ind_load) begin
      ind_word <= read_word;
      ind_step <= read_generation ? slot_step1 : slot_step0;
    end
  end

  assign ind_valid = ind_busy;
  assign ind_law = ind_word[LAW_LSB +: 3];
  assign ind_point = ind_word[POINT_LSB +: 8];
  assign ind_close_step = ind_step;
  assign ind_record = {
    8'h5A,
    2'b00, ind_entry,
    5'd0, ind_word[MAX_LSB +: 3],
    ind_step,
    ind_word[FIRST_LSB +: 16],
    ind_word[PEAK_STEP_LSB +: 16],
    ind_word[POINT_LSB +: 8],
    2'b00, ind_word[MIN_LSB +: 3], ind_word[LAW_LSB +: 3],
    ind_word[AMP_LSB +: 8],
    ind_word[Z_LSB +: 8],
    ind_word[X_LSB +: 16],
    8'h20
  };

endmodule
