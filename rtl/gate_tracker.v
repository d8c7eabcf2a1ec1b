module gate_tracker (
  input            clk,
  input            rst_n,
  input            cg_test,
  input  [63:0]    cfg_global,
  input  [15:0]    step,
  input            law_load,
  input  [2:0]     cur_law,
  input  [79:0]    cur_cfg,
  input            cur_fresh,
  input            ws_raised,
  input            firing_error,
  input            pt_valid,
  input  [7:0]     pt_index,
  input  [7:0]     pt_value,
  input            acq_done,
  output reg [7:0] gate_surface_center,
  output reg [7:0] gate_surface_half,
  output reg [7:0] gate_foot_center,
  output reg [7:0] gate_foot_half,
  output reg       fire_rec_valid,
  output reg [7:0] fire_rec_byte,
  output reg       fire_rec_last,
  input            fire_rec_ready,
  output reg       record_done,
  output reg       alarm,
  output reg [7:0] coupling_count
);

  wire [2:0] coupling_law = cfg_global[4:2];
  wire [7:0] coupling_steps = cfg_global[12:5];
  wire [7:0] coupling_threshold = cfg_global[20:13];

  // Tracked centers of every law. Each law's byte is written by a gated
  // block of its own below.
  /* verilator lint_off MULTIDRIVEN */
  reg  [63:0] surface_track;
  reg  [63:0] foot_track;
  /* verilator lint_on MULTIDRIVEN */

  // gates of the current A-scan
  reg        load_delay;
  reg        window_delay;
  reg [2:0]  law;
  reg [7:0]  surface_threshold;
  reg [7:0]  foot_threshold;
  reg [7:0]  surface_first;
  reg [7:0]  surface_last;
  reg [7:0]  foot_first;
  reg [7:0]  foot_last;

  wire [9:0] surface_low = {2'b00, gate_surface_center} - {2'b00, gate_surface_half};
  wire [9:0] surface_high = {2'b00, gate_surface_center} + {2'b00, gate_surface_half};
  wire [9:0] foot_low = {2'b00, gate_foot_center} - {2'b00, gate_foot_half};
  wire [9:0] foot_high = {2'b00, gate_foot_center} + {2'b00, gate_foot_half};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_delay <= 1'b0;
      window_delay <= 1'b0;
    end else begin
      load_delay <= law_load;
      window_delay <= load_delay;
    end
  end

  wire gates_clk;
  wire window_clk;

  clock_gate u_gates_gate (
    .clk         (clk),
    .enable      (load_delay),
    .test_enable (cg_test),
    .gated_clk   (gates_clk)
  );

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_delay),
    .test_enable (cg_test),
    .gated_clk   (window_clk)
  );

  always @(posedge gates_clk or negedge rst_n) begin
    if (!rst_n) begin
      law <= 3'd0;
      gate_surface_center <= 8'd0;
      gate_surface_half <= 8'd0;
      gate_foot_center <= 8'd0;
      gate_foot_half <= 8'd0;
      surface_threshold <= 8'd0;
      foot_threshold <= 8'd0;
    end else begin
      law <= cur_law;
      gate_surface_center <= cur_fresh ? cur_cfg[34:27] : surface_track[8*cur_law +: 8];
      gate_surface_half <= cur_cfg[42:35];
      surface_threshold <= cur_cfg[50:43];
      gate_foot_center <= cur_fresh ? cur_cfg[58:51] : foot_track[8*cur_law +: 8];
      gate_foot_half <= cur_cfg[66:59];
      foot_threshold <= cur_cfg[74:67];
    end
  end

  always @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      surface_first <= 8'd0;
      surface_last <= 8'd0;
      foot_first <= 8'd0;
      foot_last <= 8'd0;
    end else begin
      surface_first <= surface_low[9] ? 8'd0 : surface_low[7:0];
      surface_last <= surface_high[8] ? 8'd255 : surface_high[7:0];
      foot_first <= foot_low[9] ? 8'd0 : foot_low[7:0];
      foot_last <= foot_high[8] ? 8'd255 : foot_high[7:0];
    end
  end

  // largest value and its first point in each gate
  reg [7:0] surface_max;
  reg [7:0] surface_point;
  reg [7:0] foot_max;
  reg [7:0] foot_point;

  wire in_surface = pt_index >= surface_first && pt_index <= surface_last;
  wire in_foot = pt_index >= foot_first && pt_index <= foot_last;

  wire surface_peak = pt_valid && in_surface && pt_value > surface_max;
  wire foot_peak = pt_valid && in_foot && pt_value > foot_max;
  wire surface_clk;
  wire foot_clk;

  clock_gate u_surface_gate (
    .clk         (clk),
    .enable      (window_delay || surface_peak),
    .test_enable (cg_test),
    .gated_clk   (surface_clk)
  );

  clock_gate u_foot_gate (
    .clk         (clk),
    .enable      (window_delay || foot_peak),
    .test_enable (cg_test),
    .gated_clk   (foot_clk)
  );

  always @(posedge surface_clk or negedge rst_n) begin
    if (!rst_n) begin
      surface_max <= 8'd0;
      surface_point <= 8'd0;
    end else if (window_delay) begin
      surface_max <= 8'd0;
      surface_point <= surface_low[9] ? 8'd0 : surface_low[7:0];
    end else begin
      surface_max <= pt_value;
      surface_point <= pt_index;
    end
  end

  always @(posedge foot_clk or negedge rst_n) begin
    if (!rst_n) begin
      foot_max <= 8'd0;
      foot_point <= 8'd0;
    end else if (window_delay) begin
      foot_max <= 8'd0;
      foot_point <= foot_low[9] ? 8'd0 : foot_low[7:0];
    end else begin
      foot_max <= pt_value;
      foot_point <= pt_index;
    end
  end

  // end of the A-scan: new centers, coupling, record
  wire surface_found = surface_max >= surface_threshold;
  wire foot_found = foot_max >= foot_threshold;
  reg  [7:0] record_flags;

  // loss of coupling with recovery
  reg  [7:0] recovery_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      alarm <= 1'b0;
    else if (coupling_steps == 8'd0)
      alarm <= 1'b0;
    else if (alarm)
      alarm <= recovery_count < coupling_steps;
    else
      alarm <= coupling_count >= coupling_steps;
  end

  // tracked centers, one gated pair for each law
  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : track
      wire track_clk;

      clock_gate u_track_gate (
        .clk         (clk),
        .enable      (acq_done && law == index),
        .test_enable (cg_test),
        .gated_clk   (track_clk)
      );

      always @(posedge track_clk or negedge rst_n) begin
        if (!rst_n) begin
          surface_track[8*index +: 8] <= 8'd0;
          foot_track[8*index +: 8] <= 8'd0;
        end else begin
          surface_track[8*index +: 8] <= surface_found ? surface_point : gate_surface_center;
          foot_track[8*index +: 8] <= foot_found ? foot_point : gate_foot_center;
        end
      end
    end
  endgenerate

  wire flags_clk;
  wire coupling_clk;

  clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (acq_done),
    .test_enable (cg_test),
    .gated_clk   (flags_clk)
  );

  clock_gate u_coupling_gate (
    .clk         (clk),
    .enable      (acq_done && law == coupling_law),
    .test_enable (cg_test),
    .gated_clk   (coupling_clk)
  );

  always @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n)
      record_flags <= 8'd0;
    else
      record_flags <= {4'd0, ws_raised, firing_error, foot_found, surface_found};
  end

  always @(posedge coupling_clk or negedge rst_n) begin
    if (!rst_n)
      coupling_count <= 8'd0;
    else if (foot_max < coupling_threshold)
      coupling_count <= coupling_count == 8'd255 ? 8'd255 : coupling_count + 8'd1;
    else
      coupling_count <= 8'd0;
  end

  // good A-scans in a row while the alarm is high
  always @(posedge coupling_clk or negedge rst_n) begin
    if (!rst_n)
      recovery_count <= 8'd0;
    else if (alarm && foot_max >= coupling_threshold)
      recovery_count <= recovery_count == 8'd255 ? 8'd255 : recovery_count + 8'd1;
    else
      recovery_count <= 8'd0;
  end

  // firing record, 8 bytes
  reg        record_pending;
  reg [2:0]  record_index;
  reg [7:0]  record_byte;

  // Byte 6, bit 4 is alarm as it stands when the byte is taken. The
  // sequence counts no A-scan and applies no configuration until the
  // record's last byte has gone, so it is alarm after this firing's count.
  always @* begin
    case (record_index)
      3'd0: record_byte = {5'b00010, law};
      3'd1: record_byte = step[7:0];
      3'd2: record_byte = gate_surface_center;
      3'd3: record_byte = surface_max;
      3'd4: record_byte = gate_foot_center;
      3'd5: record_byte = foot_max;
      3'd6: record_byte = {record_flags[7:5], alarm, record_flags[3:0]};
      default: record_byte = foot_point;
    endcase
  end

  wire record_send = !acq_done && record_pending && (!fire_rec_valid || fire_rec_ready);
  wire byte_clk;

  clock_gate u_byte_gate (
    .clk         (clk),
    .enable      (record_send),
    .test_enable (cg_test),
    .gated_clk   (byte_clk)
  );

  always @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n)
      fire_rec_byte <= 8'd0;
    else
      fire_rec_byte <= record_byte;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pending <= 1'b0;
      record_index <= 3'd0;
      fire_rec_valid <= 1'b0;
      fire_rec_last <= 1'b0;
      record_done <= 1'b0;
    end else begin
      record_done <= fire_rec_valid && fire_rec_ready && fire_rec_last;
      if (acq_done) begin
        record_pending <= 1'b1;
        record_index <= 3'd0;
      end else if (record_pending && (!fire_rec_valid || fire_rec_ready)) begin
        fire_rec_valid <= 1'b1;
        fire_rec_last <= record_index == 3'd7;
        record_index <= record_index + 3'd1;
        record_pending <= record_index != 3'd7;
      end else if (fire_rec_valid && fire_rec_ready) begin
        fire_rec_valid <= 1'b0;
        fire_rec_last <= 1'b0;
      end
    end
  end

endmodule
