module config_ring (
  input              tck,
  input              tck_rst_n,
  input              tck_config_rst_n,
  input              tdi,
  input              dr_capture,
  input              dr_shift,
  input              dr_update,
  input              select_cfg,
  input              select_law,
  input              select_status,
  output             ring_tdo,

  input              clk,
  input              rst_n,
  input              config_rst_n,
  input              cg_test,
  input              cfg_apply,
  output     [63:0]  cfg_global,
  output     [639:0] cfg_law_hold,
  output reg [7:0]   law_enable,
  output reg [7:0]   irq_clear,
  output reg         lt_wr_valid,
  output reg [8:0]   lt_wr_addr,
  output reg [15:0]  lt_wr_data,
  input              lt_wr_done,
  input      [63:0]  status_snapshot
);

  genvar law;

  // reserved ring bits are not stored and capture as 0
  reg  [63:0]  shift_low;
  reg  [639:0] shift_high;
  reg  [60:0]  update_global;
  reg  [599:0] update_law;
  reg  [52:0]  hold_global;
  reg  [599:0] hold_law;
  reg  [52:0]  applied_global;

  wire         core_ready;
  wire         cfg_ack_sync;
  wire         law_ack_sync;
  wire         snap_req_sync;
  wire         cfg_req_sync;
  wire         law_req_sync;
  wire         snap_ack_sync;

  reg          cfg_req;
  reg          cfg_ack;
  reg          law_req;
  reg          law_ack;
  reg          law_ack_seen;
  reg          law_refused_core;
  reg          law_busy;
  reg  [8:0]   law_addr;
  reg  [15:0]  law_data;
  reg          snap_req;
  reg          snap_ack;
  reg  [63:0]  snap_hold;
  reg  [63:0]  status_copy;

  reg          cfg_refused;
  reg  [2:0]   cfg_refused_count;
  reg          law_refused;
  reg  [7:0]   law_refused_count;
  reg  [15:0]  law_written_count;

  reg  [2:0]   boot_count;
  reg          hold_ready;

  // tck side handshake state
  wire cfg_pending = (cfg_req != cfg_ack_sync) & core_ready;
  wire cfg_accept  = dr_update & select_cfg & ~cfg_pending;
  wire cfg_refuse  = dr_update & select_cfg & cfg_pending;

  wire law_pending = (law_req != law_ack_sync);
  wire law_write   = dr_update & select_law & shift_low[25];
  wire law_accept  = law_write & ~law_pending & core_ready;
  wire law_refuse  = law_write & ~law_accept;
  wire law_arrival = (law_ack_sync != law_ack_seen);

  // the captured handshake clears with the counts, one tck after the
  // acknowledge arrives, so that a capture in between still shows the word
  wire law_uncounted = (law_req != law_ack_seen);

  // capture values
  wire [63:0] cfg_capture    = {cfg_refused_count, update_global};
  wire [63:0] law_capture    = {38'd0, law_uncounted, ~core_ready, law_refused_count, law_written_count};
  wire [63:0] status_capture = {status_copy[63:7], law_refused, cfg_refused, status_copy[4:0]};

  wire [63:0] low_capture = select_cfg ? cfg_capture :
                            select_law ? law_capture :
                                         status_capture;

  wire low_top_in = select_cfg ? shift_high[0] : tdi;
  wire law_in     = select_law ? tdi : shift_low[26];

  wire [639:0] high_capture;

  generate
    for (law = 0; law < 8; law = law + 1) begin : g_capture
      assign high_capture[80*law +: 80] = {5'd0, update_law[75*law +: 75]};
    end
  endgenerate

  assign ring_tdo = shift_low[0];

  // shift stage
  wire shift_low_enable  = (dr_capture | dr_shift) & (select_cfg | select_law | select_status);
  wire shift_high_enable = (dr_capture | dr_shift) & select_cfg;
  wire shift_low_clk;
  wire shift_high_clk;

  clock_gate u_gate_shift_low (
    .clk         (tck),
    .enable      (shift_low_enable),
    .test_enable (cg_test),
    .gated_clk   (shift_low_clk)
  );

  clock_gate u_gate_shift_high (
    .clk         (tck),
    .enable      (shift_high_enable),
    .test_enable (cg_test),
    .gated_clk   (shift_high_clk)
  );

  always @(posedge shift_low_clk or negedge tck_rst_n) begin
    if (!tck_rst_n)
      shift_low <= 64'd0;
    else if (dr_capture)
      shift_low <= low_capture;
    else
      shift_low <= {low_top_in, shift_low[63:27], law_in, shift_low[25:1]};
  end

  always @(posedge shift_high_clk or negedge tck_rst_n) begin
    if (!tck_rst_n)
      shift_high <= 640'd0;
    else if (dr_capture)
      shift_high <= high_capture;
    else
      shift_high <= {tdi, shift_high[639:1]};
  end

  // update stage
  wire update_clk;

  clock_gate u_gate_update (
    .clk         (tck),
    .enable      (cfg_accept),
    .test_enable (cg_test),
    .gated_clk   (update_clk)
  );

  always @(posedge update_clk or negedge tck_config_rst_n) begin
    if (!tck_config_rst_n)
      update_global <= 61'd0;
    else
      update_global <= shift_low[60:0];
  end

  generate
    for (law = 0; law < 8; law = law + 1) begin : g_update
      always @(posedge update_clk or negedge tck_config_rst_n) begin
        if (!tck_config_rst_n)
          update_law[75*law +: 75] <= 75'd0;
        else
          update_law[75*law +: 75] <= shift_high[80*law +: 75];
      end
    end
  endgenerate

  // requests are kept through trst_n so that both ends keep their parity
  always @(posedge tck or negedge tck_config_rst_n) begin
    if (!tck_config_rst_n) begin
      cfg_req      <= 1'b0;
      law_req      <= 1'b0;
      law_ack_seen <= 1'b0;
      law_addr     <= 9'd0;
      law_data     <= 16'd0;
    end else begin
      if (cfg_accept)
        cfg_req <= ~cfg_req;
      if (law_accept) begin
        law_req  <= ~law_req;
        law_addr <= shift_low[24:16];
        law_data <= shift_low[15:0];
      end
      law_ack_seen <= law_ack_sync;
    end
  end

  // refusal flags and counts
  wire [1:0] law_refused_step = {1'b0, law_refuse} + {1'b0, law_arrival & law_refused_core};
  wire [8:0] law_refused_sum  = {1'b0, law_refused_count} + {7'd0, law_refused_step};

  always @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      cfg_refused       <= 1'b0;
      cfg_refused_count <= 3'd0;
      law_refused       <= 1'b0;
      law_refused_count <= 8'd0;
      law_written_count <= 16'd0;
    end else begin
      if (cfg_refuse) begin
        cfg_refused <= 1'b1;
        if (cfg_refused_count != 3'd7)
          cfg_refused_count <= cfg_refused_count + 3'd1;
      end
      if (law_refused_step != 2'd0) begin
        law_refused       <= 1'b1;
        law_refused_count <= law_refused_sum[8] ? 8'hFF : law_refused_sum[7:0];
      end
      if (law_arrival & ~law_refused_core)
        law_written_count <= law_written_count + 16'd1;
    end
  end

  // status snapshot into tck
  always @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      snap_ack    <= 1'b0;
      status_copy <= 64'd0;
    end else if (snap_req_sync != snap_ack) begin
      snap_ack    <= snap_req_sync;
      status_copy <= snap_hold;
    end
  end

  // synchronizers into tck
  sync_2ff u_sync_core_ready (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (hold_ready),
    .q     (core_ready)
  );

  sync_2ff u_sync_cfg_ack (
    .clk   (tck),
    .rst_n (tck_config_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  sync_2ff u_sync_law_ack (
    .clk   (tck),
    .rst_n (tck_config_rst_n),
    .d     (law_ack),
    .q     (law_ack_sync)
  );

  sync_2ff u_sync_snap_req (
    .clk   (tck),
    .rst_n (tck_rst_n),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  // synchronizers into clk
  sync_2ff u_sync_cfg_req (
    .clk   (clk),
    .rst_n (config_rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  sync_2ff u_sync_law_req (
    .clk   (clk),
    .rst_n (config_rst_n),
    .d     (law_req),
    .q     (law_req_sync)
  );

  sync_2ff u_sync_snap_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  // after rst_n the update stage is copied at once, whatever the handshake
  // state. an Update-DR in that cycle is copied again by the handshake
  // within four cycles, so the first apply waits until cycle 5
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boot_count <= 3'd0;
      hold_ready <= 1'b0;
    end else begin
      if (boot_count != 3'd6)
        boot_count <= boot_count + 3'd1;
      if (boot_count == 3'd5)
        hold_ready <= 1'b1;
    end
  end

  wire boot_copy  = (boot_count == 3'd0);
  wire boot_apply = (boot_count == 3'd5);
  wire cfg_copy   = boot_copy | (cfg_req_sync != cfg_ack);
  wire apply      = boot_apply | (cfg_apply & hold_ready);

  // holding register
  wire hold_clk;

  clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (cfg_copy),
    .test_enable (cg_test),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_global <= 53'd0;
      hold_law    <= 600'd0;
    end else begin
      hold_global <= update_global[52:0];
      hold_law    <= update_law;
    end
  end

  always @(posedge clk or negedge config_rst_n) begin
    if (!config_rst_n)
      cfg_ack <= 1'b0;
    else if (cfg_copy)
      cfg_ack <= cfg_req_sync;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      irq_clear <= 8'd0;
    else if (cfg_copy)
      irq_clear <= update_global[60:53];
    else
      irq_clear <= 8'd0;
  end

  generate
    for (law = 0; law < 8; law = law + 1) begin : g_hold
      assign cfg_law_hold[80*law +: 80] = {5'd0, hold_law[75*law +: 75]};
    end
  endgenerate

  // applied fields
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_global <= 53'd0;
      law_enable     <= 8'd0;
    end else if (apply) begin
      applied_global <= hold_global;
      law_enable     <= {hold_law[525], hold_law[450], hold_law[375], hold_law[300],
                         hold_law[225], hold_law[150], hold_law[75], hold_law[0]};
    end
  end

  assign cfg_global = {11'd0, applied_global};

  // law-table words: copy the word first, then check its law
  wire law_request = hold_ready & ~law_busy & (law_req_sync != law_ack);
  wire law_locked  = law_enable[lt_wr_addr[8:6]];
  wire law_check   = law_busy & ~lt_wr_valid;

  always @(posedge clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      law_ack          <= 1'b0;
      law_refused_core <= 1'b0;
    end else if (law_check & law_locked) begin
      law_ack          <= law_req_sync;
      law_refused_core <= 1'b1;
    end else if (lt_wr_valid & lt_wr_done) begin
      law_ack          <= law_req_sync;
      law_refused_core <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      law_busy    <= 1'b0;
      lt_wr_valid <= 1'b0;
      lt_wr_addr  <= 9'd0;
      lt_wr_data  <= 16'd0;
    end else begin
      if (law_request) begin
        law_busy   <= 1'b1;
        lt_wr_addr <= law_addr;
        lt_wr_data <= law_data;
      end else if ((law_check & law_locked) | (lt_wr_valid & lt_wr_done)) begin
        law_busy <= 1'b0;
      end
      if (law_check & ~law_locked)
        lt_wr_valid <= 1'b1;
      else if (lt_wr_done)
        lt_wr_valid <= 1'b0;
    end
  end

  // status snapshot held for the tck side
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_req  <= 1'b0;
      snap_hold <= 64'd0;
    end else if (snap_ack_sync == snap_req) begin
      snap_req  <= ~snap_req;
      snap_hold <= status_snapshot;
    end
  end

endmodule
