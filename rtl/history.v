module history (
  input            clk,
  input            rst_n,
  input            cg_test,
  input  [15:0]    step,
  input  [2:0]     cur_law,
  input            pt_valid,
  input  [7:0]     pt_index,
  input  [7:0]     pt_value,
  input            ind_valid,
  input  [127:0]   ind_record,
  input  [2:0]     ind_law,
  input  [7:0]     ind_point,
  input  [15:0]    ind_close_step,
  output reg       ind_taken,
  output reg       ind_rec_valid,
  output reg [7:0] ind_rec_byte,
  output reg       ind_rec_last,
  input            ind_rec_ready
);

  localparam IDLE = 3'd0;
  localparam RECORD = 3'd1;
  localparam HEADER = 3'd2;
  localparam POINTS = 3'd3;
  localparam DONE = 3'd4;

  // SRAM request, registered at the macro pins
  reg        request_enable;
  reg        request_write;
  reg [1:0]  request_bank;
  reg [8:0]  request_address;
  reg [7:0]  request_value;
  reg [7:0]  request_lanes;
  reg        read_issued;
  reg        read_capture;
  reg  [1:0] read_bank;

  // The fields that the window, SRAM read and mark logic use are registered
  // here, because the wire from the run table crosses the die. The record
  // bytes go out unstaged, as the run table holds them until ind_taken. The
  // stage's valid drops with ind_taken, or the indication just sent would be
  // taken again.
  reg        staged_valid;
  reg [2:0]  staged_law;
  reg [7:0]  staged_point;
  reg [7:0]  staged_close_step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      staged_valid <= 1'b0;
    else
      staged_valid <= ind_valid && !ind_taken;
  end

  always @(posedge clk) begin
    if (ind_valid && !staged_valid) begin
      staged_law <= ind_law;
      staged_point <= ind_point;
      staged_close_step <= ind_close_step[7:0];
    end
  end

  wire [255:0] bank_data;
  wire [255:0] captured_data;
  wire [3:0]   bank_enable;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      reg  [63:0] captured;
      wire        capture_clk;
      wire [63:0] lane_mask;

      assign bank_enable[b] = request_enable && request_bank == b;
      assign lane_mask = {{8{request_lanes[7]}}, {8{request_lanes[6]}}, {8{request_lanes[5]}}, {8{request_lanes[4]}}, {8{request_lanes[3]}}, {8{request_lanes[2]}}, {8{request_lanes[1]}}, {8{request_lanes[0]}}};

      sram_512x64 u_sram (
        .clk    (clk),
        .enable (bank_enable[b]),
        .write  (request_write),
        .addr   (request_address),
        .wdata  ({8{request_value}}),
        .wmask  (lane_mask),
        .rdata  (bank_data[64*b +: 64])
      );

      clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_capture && read_bank == b),
        .test_enable (cg_test),
        .gated_clk   (capture_clk)
      );

      always @(posedge capture_clk)
        captured <= bank_data[64*b +: 64];

      assign captured_data[64*b +: 64] = captured;
    end
  endgenerate

  // writes of A-scan points, lane = step mod 8
  reg        writing;
  reg [2:0]  write_law;
  reg [2:0]  write_lane;
  reg [7:0]  write_step;
  reg [8:0]  write_next;
  reg        lane_done;

  wire       read_request;
  wire [8:0] read_address;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
      request_bank <= 2'd0;
      request_address <= 9'd0;
      request_value <= 8'd0;
      request_lanes <= 8'd0;
      read_issued <= 1'b0;
      read_capture <= 1'b0;
      read_bank <= 2'd0;
      writing <= 1'b0;
      write_law <= 3'd0;
      write_lane <= 3'd0;
      write_step <= 8'd0;
      write_next <= 9'd0;
      lane_done <= 1'b0;
    end else begin
      read_issued <= 1'b0;
      read_capture <= read_issued;
      lane_done <= 1'b0;
      if (pt_valid) begin
        request_enable <= 1'b1;
        request_write <= 1'b1;
        request_bank <= cur_law[2:1];
        request_address <= {cur_law[0], pt_index};
        request_value <= pt_value;
        request_lanes <= 8'd1 << step[2:0];
        writing <= pt_index != 8'd255;
        write_law <= cur_law;
        write_lane <= step[2:0];
        write_step <= step[7:0];
        write_next <= {1'b0, pt_index} + 9'd1;
        lane_done <= pt_index == 8'd255;
      end else if (read_request) begin
        request_enable <= 1'b1;
        request_write <= 1'b0;
        request_bank <= staged_law[2:1];
        request_address <= read_address;
        request_lanes <= 8'd0;
        read_issued <= 1'b1;
        read_bank <= staged_law[2:1];
      end else begin
        request_enable <= 1'b0;
        request_write <= 1'b0;
      end
    end
  end

  // step tags, one gated bank for each law and lane
  wire [63:0]  tag_update = lane_done ? 64'd1 << {write_law, write_lane} : 64'd0;
  wire [511:0] tags;
  wire [63:0]  written;

  genvar t;
  generate
    for (t = 0; t < 64; t = t + 1) begin : tag
      reg  [7:0] value;
      reg        valid;
      wire       tag_clk;
      wire       update = tag_update[t];

      clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (update),
        .test_enable (cg_test),
        .gated_clk   (tag_clk)
      );

      always @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n)
          value <= 8'd0;
        else
          value <= write_step;
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          valid <= 1'b0;
        else if (update)
          valid <= 1'b1;
      end

      assign tags[8*t +: 8] = value;
      assign written[t] = valid;
    end
  endgenerate

  // record sequence
  reg  [2:0] state;
  reg  [3:0] index;
  reg  [3:0] point;
  reg  [7:0] window_first;
  reg  [7:0] lane_marks;
  reg  [7:0] point_marks;
  reg        word_ready;
  reg        read_wait;

  wire [7:0] peak_low = staged_point < 8'd8 ? 8'd0 : staged_point - 8'd8;
  wire [7:0] window_start = peak_low > 8'd240 ? 8'd240 : peak_low;
  wire [7:0] read_point = window_first + {4'd0, point};
  assign read_address = {staged_law[0], read_point};

  wire [3:0] header_lane = index - 4'd3;
  wire [5:0] tag_select = {staged_law, header_lane[2:0]};
  wire [7:0] tag_value = tags[8*tag_select +: 8];
  wire [7:0] tag_age = tag_value - staged_close_step;
  wire       tag_mark = !written[tag_select] || !tag_age[7];

  // lanes of the indication law rewritten after the marks were taken
  wire       lane_new = lane_done && write_law == staged_law;

  // the lane in progress is new below the write pointer
  wire       point_new = writing && write_law == staged_law && {1'b0, read_point} < write_next;
  wire [7:0] new_lanes = point_new ? 8'd1 << write_lane : 8'd0;

  wire       take = ind_rec_valid && ind_rec_ready;
  wire       load = !ind_rec_valid || take;
  assign read_request = state == POINTS && !word_ready && !read_wait && !pt_valid;

  wire [63:0] window_word = captured_data[64*read_bank +: 64];
  wire [3:0]  lane_index = index - 4'd1;
  wire [7:0]  lane_byte = window_word[8*lane_index[2:0] +: 8];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      index <= 4'd0;
      point <= 4'd0;
      window_first <= 8'd0;
      lane_marks <= 8'd0;
      point_marks <= 8'd0;
      word_ready <= 1'b0;
      read_wait <= 1'b0;
      ind_taken <= 1'b0;
      ind_rec_valid <= 1'b0;
      ind_rec_byte <= 8'd0;
      ind_rec_last <= 1'b0;
    end else begin
      ind_taken <= 1'b0;
      if (take)
        ind_rec_valid <= 1'b0;
      if (lane_new)
        lane_marks[write_lane] <= 1'b1;
      if (read_request)
        read_wait <= 1'b1;
      if (read_capture) begin
        read_wait <= 1'b0;
        word_ready <= 1'b1;
      end
      if (read_request)
        point_marks <= new_lanes;
      case (state)
        IDLE: begin
          index <= 4'd0;
          if (staged_valid && !ind_taken) begin
            state <= RECORD;
            window_first <= window_start;
            lane_marks <= 8'd0;
          end
        end
        RECORD: begin
          if (load) begin
            ind_rec_valid <= 1'b1;
            ind_rec_byte <= ind_record[8*index +: 8];
            ind_rec_last <= 1'b0;
            index <= index + 4'd1;
            if (index == 4'd15) begin
              state <= HEADER;
              index <= 4'd0;
            end
          end
        end
        HEADER: begin
          if (load) begin
            ind_rec_valid <= 1'b1;
            index <= index + 4'd1;
            if (index == 4'd0)
              ind_rec_byte <= 8'h30;
            else if (index == 4'd1)
              ind_rec_byte <= {5'd0, staged_law};
            else if (index == 4'd2)
              ind_rec_byte <= window_first;
            else
              ind_rec_byte <= tag_value;
            if (index >= 4'd3)
              lane_marks[header_lane[2:0]] <= tag_mark || lane_new && write_lane == header_lane[2:0];
            if (index == 4'd10) begin
              state <= POINTS;
              index <= 4'd0;
              point <= 4'd0;
            end
          end
        end
        POINTS: begin
          if (load && word_ready) begin
            ind_rec_valid <= 1'b1;
            index <= index + 4'd1;
            if (index == 4'd0)
              ind_rec_byte <= lane_marks | point_marks;
            else
              ind_rec_byte <= lane_byte;
            ind_rec_last <= index == 4'd8 && point == 4'd15;
            if (index == 4'd8) begin
              index <= 4'd0;
              word_ready <= 1'b0;
              point <= point + 4'd1;
              if (point == 4'd15)
                state <= DONE;
            end
          end
        end
        default: begin
          if (take) begin
            ind_rec_last <= 1'b0;
            ind_taken <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
