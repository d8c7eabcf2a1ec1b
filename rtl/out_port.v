module out_port (
  input            clk,
  input            rst_n,
  input            cg_test,
  input  [63:0]    cfg_global,
  input  [15:0]    step,
  input  [15:0]    pos,
  input            law_load,
  input  [2:0]     cur_law,
  input            pt_valid,
  input  [7:0]     pt_value,
  input            fire_rec_valid,
  input  [7:0]     fire_rec_byte,
  input            fire_rec_last,
  output           fire_rec_ready,
  input            ind_rec_valid,
  input  [7:0]     ind_rec_byte,
  input            ind_rec_last,
  output           ind_rec_ready,
  input            stat_rec_valid,
  input  [7:0]     stat_rec_byte,
  input            stat_rec_last,
  output           stat_rec_ready,
  input            irq_level,
  output reg       out_clk,
  output reg       out_valid,
  output reg       out_frame,
  output reg [7:0] out_data,
  output reg       irq
);

  wire dec4 = cfg_global[1];

  // forwarded clock, toggled on the falling edge
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n)
      out_clk <= 1'b0;
    else
      out_clk <= !out_clk;
  end

  // outputs load on the rising edge while out_clk is high
  wire slot = out_clk;

  // A-scan header, six bytes from law_load
  reg  [2:0] header_count;
  reg  [7:0] header_byte;

  always @* begin
    case (header_count)
      3'd6: header_byte = {5'b10100, cur_law};
      3'd5: header_byte = {7'd0, dec4};
      3'd4: header_byte = step[7:0];
      3'd3: header_byte = step[15:8];
      3'd2: header_byte = pos[7:0];
      default: header_byte = pos[15:8];
    endcase
  end

  // one point waits while the header is sent
  reg       point_pending;
  reg [7:0] point_value;

  wire send_header = slot && header_count != 3'd0;
  wire send_point = slot && header_count == 3'd0 && point_pending;
  wire event_slot = slot && header_count == 3'd0 && !point_pending;

  // event sources, held from the first byte of a record to its last
  localparam FIRE = 2'd0;
  localparam INDICATION = 2'd1;
  localparam STATUS = 2'd2;

  reg        locked;
  reg  [1:0] owner;

  wire [1:0] choice = locked ? owner : fire_rec_valid ? FIRE : stat_rec_valid ? STATUS : INDICATION;
  wire       choice_valid = choice == FIRE ? fire_rec_valid : choice == STATUS ? stat_rec_valid : ind_rec_valid;
  wire [7:0] choice_byte = choice == FIRE ? fire_rec_byte : choice == STATUS ? stat_rec_byte : ind_rec_byte;
  wire       choice_last = choice == FIRE ? fire_rec_last : choice == STATUS ? stat_rec_last : ind_rec_last;
  wire       send_event = event_slot && choice_valid;

  assign fire_rec_ready = send_event && choice == FIRE;
  assign ind_rec_ready = send_event && choice == INDICATION;
  assign stat_rec_ready = send_event && choice == STATUS;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_count <= 3'd0;
      point_pending <= 1'b0;
      locked <= 1'b0;
      owner <= FIRE;
      out_valid <= 1'b0;
      out_frame <= 1'b0;
      irq <= 1'b0;
    end else begin
      if (law_load)
        header_count <= 3'd6;
      else if (send_header)
        header_count <= header_count - 3'd1;

      if (pt_valid) begin
        point_pending <= 1'b1;
      end else if (send_point) begin
        point_pending <= 1'b0;
      end

      if (send_event) begin
        locked <= !choice_last;
        owner <= choice;
      end

      if (slot) begin
        irq <= irq_level;
        out_valid <= send_header || send_point || send_event;
        out_frame <= send_header || send_point;
      end
    end
  end

  // the point and the data byte are clocked only when loaded
  wire point_clk;
  wire data_clk;

  clock_gate u_point_gate (
    .clk         (clk),
    .enable      (pt_valid),
    .test_enable (cg_test),
    .gated_clk   (point_clk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send_header || send_point || send_event),
    .test_enable (cg_test),
    .gated_clk   (data_clk)
  );

  always @(posedge point_clk or negedge rst_n) begin
    if (!rst_n)
      point_value <= 8'd0;
    else
      point_value <= pt_value;
  end

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n)
      out_data <= 8'd0;
    else if (send_header)
      out_data <= header_byte;
    else if (send_point)
      out_data <= point_value;
    else
      out_data <= choice_byte;
  end

endmodule
