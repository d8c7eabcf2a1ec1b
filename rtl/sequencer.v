module sequencer (
  input              clk,
  input              rst_n,
  input              cg_test,
  input              enc_a,
  input              enc_b,

  input      [63:0]  cfg_global,
  input      [639:0] cfg_law_hold,
  input      [7:0]   law_enable,
  input      [7:0]   irq_clear,
  output reg         cfg_apply,

  output reg [15:0]  step,
  output reg [15:0]  pos,
  output reg         seq_start,
  input              close_done,
  output reg         law_load,
  output reg [2:0]   cur_law,
  output reg [79:0]  cur_cfg,
  output reg         cur_fresh,
  input              law_loaded,
  output reg         fire_start,
  output reg         fire,
  output     [2:0]   law,
  input              acq_done,
  input              record_done,

  input              pair_drop,
  input              framing_error,
  input              echo_lost,
  input      [7:0]   table_used,
  input              alarm,
  input      [7:0]   coupling_count,
  output reg         irq_level,
  output     [63:0]  status_snapshot,

  output reg         stat_rec_valid,
  output     [7:0]   stat_rec_byte,
  output reg         stat_rec_last,
  input              stat_rec_ready
);

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] CLOSE   = 3'd1;
  localparam [2:0] APPLY   = 3'd2;
  localparam [2:0] LOAD    = 3'd3;
  localparam [2:0] FIRING  = 3'd4;
  localparam [2:0] ACQUIRE = 3'd5;
  localparam [2:0] STATUS  = 3'd6;

  // fire waits this long after law_load so that the six header bytes, of two
  // cycles each and behind at most one event byte, leave before it
  localparam [4:0] LOAD_CYCLES = 5'd16;

  reg  [2:0]  state;
  reg  [15:0] position;
  reg  [1:0]  enc_prev;
  reg  [1:0]  enc_warm;
  reg         step_seen;
  reg         step_forward;
  reg         pending;
  reg         started;
  reg  [7:0]  fresh;
  reg  [4:0]  load_count;
  reg         loaded;
  reg  [2:0]  fire_count;
  reg  [1:0]  settle;
  reg         acq_seen;
  reg         record_seen;

  reg  [4:0]  sticky;
  reg         alarm_prev;
  reg  [7:0]  overrun_count;
  reg  [7:0]  pair_drop_count;
  reg  [7:0]  echo_lost_count;
  reg  [7:0]  framing_count;

  reg  [95:0] stat_shift;
  reg  [3:0]  stat_index;

  wire       run       = cfg_global[0];
  wire [7:0] irq_mask  = cfg_global[52:45];

  // encoder
  wire [1:0] enc_sync;

  sync_2ff #(.WIDTH(2)) u_sync_encoder (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({enc_a, enc_b}),
    .q     (enc_sync)
  );

  // a leading b counts up, and a change of both inputs is no step. steps
  // count only once the synchronizer holds the pins, because its reset
  // value is not the encoder's state
  wire [1:0] enc_change = enc_sync ^ enc_prev;
  wire       enc_step   = (enc_change[1] ^ enc_change[0]) & (enc_warm == 2'd3);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enc_warm     <= 2'd0;
      enc_prev     <= 2'b00;
      step_seen    <= 1'b0;
      step_forward <= 1'b0;
    end else begin
      if (enc_warm != 2'd3)
        enc_warm <= enc_warm + 2'd1;
      enc_prev     <= enc_sync;
      step_seen    <= enc_step;
      step_forward <= (enc_prev[1] == enc_sync[0]);
    end
  end

  wire [15:0] position_next = step_forward ? position + 16'd1 : position - 16'd1;

  wire position_clk;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (step_seen),
    .test_enable (cg_test),
    .gated_clk   (position_clk)
  );

  always @(posedge position_clk or negedge rst_n) begin
    if (!rst_n)
      position <= 16'd0;
    else
      position <= position_next;
  end

  // sequence start, also on a step in the cycle that ends a sequence, which
  // IDLE would miss
  wire idle_start    = (state == IDLE) & step_seen & run;
  wire status_done   = (state == STATUS) & ~stat_rec_valid & (settle == 2'd0);
  wire pending_start = status_done & (pending | step_seen) & run;
  wire start         = idle_start | pending_start;
  wire busy_step     = step_seen & run & (state != IDLE);
  wire overrun       = busy_step & pending & ~pending_start;

  // law slot
  reg  [2:0] cur_slot;
  wire       slot_enabled = cfg_law_hold[80*cur_slot];
  wire       last_slot    = (cur_slot == 3'd7);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      cfg_apply   <= 1'b0;
      seq_start   <= 1'b0;
      started     <= 1'b0;
      pending     <= 1'b0;
      cur_slot    <= 3'd0;
      law_load    <= 1'b0;
      load_count  <= 5'd0;
      loaded      <= 1'b0;
      fire        <= 1'b0;
      fire_start  <= 1'b0;
      fire_count  <= 3'd0;
      settle      <= 2'd0;
      acq_seen    <= 1'b0;
      record_seen <= 1'b0;
    end else begin
      seq_start  <= 1'b0;
      law_load   <= 1'b0;
      fire_start <= 1'b0;
      cfg_apply  <= 1'b0;
      if (settle != 2'd0)
        settle <= settle - 2'd1;

      if (pending_start)
        pending <= pending & busy_step;
      else if (busy_step)
        pending <= 1'b1;
      else if (status_done)
        pending <= 1'b0;

      if (start) begin
        seq_start <= 1'b1;
        started   <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start)
            state <= CLOSE;
          else
            cfg_apply <= 1'b1;
        end

        CLOSE: begin
          cur_slot <= 3'd0;
          if (close_done) begin
            state     <= APPLY;
            cfg_apply <= 1'b1;
          end
        end

        // cfg_apply is high here, so the holding enable is the applied one
        APPLY: begin
          if (slot_enabled) begin
            state      <= LOAD;
            law_load   <= 1'b1;
            load_count <= 5'd0;
            loaded     <= 1'b0;
          end else if (last_slot) begin
            state <= STATUS;
          end else begin
            cur_slot  <= cur_slot + 3'd1;
            cfg_apply <= 1'b1;
          end
        end

        LOAD: begin
          if (load_count != LOAD_CYCLES)
            load_count <= load_count + 5'd1;
          if (law_loaded)
            loaded <= 1'b1;
          if (loaded & (load_count == LOAD_CYCLES)) begin
            state       <= FIRING;
            fire        <= 1'b1;
            fire_start  <= 1'b1;
            fire_count  <= 3'd0;
            acq_seen    <= 1'b0;
            record_seen <= 1'b0;
          end
        end

        FIRING: begin
          fire_count <= fire_count + 3'd1;
          if (fire_count == 3'd7) begin
            fire  <= 1'b0;
            state <= ACQUIRE;
          end
          if (acq_done)
            acq_seen <= 1'b1;
          if (record_done)
            record_seen <= 1'b1;
        end

        ACQUIRE: begin
          if (acq_done)
            acq_seen <= 1'b1;
          if (record_done)
            record_seen <= 1'b1;
          if (acq_seen & record_seen) begin
            if (last_slot) begin
              state <= STATUS;
            end else begin
              state     <= APPLY;
              cur_slot  <= cur_slot + 3'd1;
              cfg_apply <= 1'b1;
              // the status snapshot waits until a rise of alarm from this
              // apply has reached the sticky bits, three cycles on
              settle    <= 2'd3;
            end
          end
        end

        default: begin
          if (pending_start)
            state <= CLOSE;
          else if (status_done) begin
            state     <= IDLE;
            cfg_apply <= 1'b1;
          end
        end
      endcase
    end
  end

  assign law = cur_law;

  // position and count of the sequence, taken at its start
  wire start_clk;
  wire count_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (cg_test),
    .gated_clk   (start_clk)
  );

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (start & started),
    .test_enable (cg_test),
    .gated_clk   (count_clk)
  );

  always @(posedge start_clk or negedge rst_n) begin
    if (!rst_n)
      pos <= 16'd0;
    else
      pos <= step_seen ? position_next : position;
  end

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      step <= 16'd0;
    else
      step <= step + 16'd1;
  end

  // settings of the law, taken when its slot is applied
  wire law_clk;

  clock_gate u_law_gate (
    .clk         (clk),
    .enable      ((state == APPLY) & slot_enabled),
    .test_enable (cg_test),
    .gated_clk   (law_clk)
  );

  always @(posedge law_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_law   <= 3'd0;
      cur_cfg   <= 80'd0;
      cur_fresh <= 1'b0;
    end else begin
      cur_law   <= cur_slot;
      cur_cfg   <= cfg_law_hold[80*cur_slot +: 80];
      cur_fresh <= fresh[cur_slot] | ~law_enable[cur_slot];
    end
  end

  // gates restart after reset and whenever a law was applied disabled
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fresh <= 8'hFF;
    else
      fresh <= (fresh | ~law_enable) & ~({7'd0, (state == APPLY) & slot_enabled} << cur_slot);
  end

  // sticky bits, counts and interrupt
  wire [4:0] sticky_set = {framing_error, pair_drop, overrun, echo_lost, alarm & ~alarm_prev};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_prev <= 1'b0;
      sticky     <= 5'd0;
      irq_level  <= 1'b0;
    end else begin
      alarm_prev <= alarm;
      sticky     <= sticky_set | (sticky & ~irq_clear[4:0]);
      irq_level  <= |(sticky & irq_mask[4:0]);
    end
  end

  // event counts, each stopping at 255
  wire overrun_clk;
  wire pair_drop_clk;
  wire echo_lost_clk;
  wire framing_clk;

  clock_gate u_overrun_gate (
    .clk         (clk),
    .enable      (overrun & (overrun_count != 8'hFF)),
    .test_enable (cg_test),
    .gated_clk   (overrun_clk)
  );

  clock_gate u_pair_drop_gate (
    .clk         (clk),
    .enable      (pair_drop & (pair_drop_count != 8'hFF)),
    .test_enable (cg_test),
    .gated_clk   (pair_drop_clk)
  );

  clock_gate u_echo_lost_gate (
    .clk         (clk),
    .enable      (echo_lost & (echo_lost_count != 8'hFF)),
    .test_enable (cg_test),
    .gated_clk   (echo_lost_clk)
  );

  clock_gate u_framing_gate (
    .clk         (clk),
    .enable      (framing_error & (framing_count != 8'hFF)),
    .test_enable (cg_test),
    .gated_clk   (framing_clk)
  );

  always @(posedge overrun_clk or negedge rst_n) begin
    if (!rst_n)
      overrun_count <= 8'd0;
    else
      overrun_count <= overrun_count + 8'd1;
  end

  always @(posedge pair_drop_clk or negedge rst_n) begin
    if (!rst_n)
      pair_drop_count <= 8'd0;
    else
      pair_drop_count <= pair_drop_count + 8'd1;
  end

  always @(posedge echo_lost_clk or negedge rst_n) begin
    if (!rst_n)
      echo_lost_count <= 8'd0;
    else
      echo_lost_count <= echo_lost_count + 8'd1;
  end

  always @(posedge framing_clk or negedge rst_n) begin
    if (!rst_n)
      framing_count <= 8'd0;
    else
      framing_count <= framing_count + 8'd1;
  end

  assign status_snapshot = {position, step, overrun_count, pair_drop_count, echo_lost_count, 3'd0, sticky};

  // status record, sent as a snapshot taken at the end of the sequence
  wire stat_clk;

  clock_gate u_stat_gate (
    .clk         (clk),
    .enable      (status_done | (stat_rec_valid & stat_rec_ready)),
    .test_enable (cg_test),
    .gated_clk   (stat_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_rec_valid <= 1'b0;
    end else if (status_done) begin
      stat_rec_valid <= 1'b1;
    end else if (stat_rec_valid & stat_rec_ready) begin
      if (stat_rec_last)
        stat_rec_valid <= 1'b0;
    end
  end

  always @(posedge stat_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_rec_last <= 1'b0;
      stat_index    <= 4'd0;
      stat_shift    <= 96'd0;
    end else if (status_done) begin
      stat_rec_last <= 1'b0;
      stat_index    <= 4'd0;
      stat_shift    <= {table_used, coupling_count, framing_count, overrun_count, echo_lost_count,
                        pair_drop_count, 3'd0, sticky, pos, step, 8'h40};
    end else begin
      stat_shift    <= {8'd0, stat_shift[95:8]};
      stat_index    <= stat_index + 4'd1;
      stat_rec_last <= (stat_index == 4'd10);
    end
  end

  assign stat_rec_byte = stat_shift[7:0];

endmodule
