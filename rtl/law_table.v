module law_table (
  input             clk,
  input             rst_n,
  input             cg_test,
  input             law_load,
  input      [2:0]  cur_law,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [79:0] cur_cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input             fire_start,
  input             lt_wr_valid,
  input      [8:0]  lt_wr_addr,
  input      [15:0] lt_wr_data,
  input             gain_step,
  output reg        law_loaded,
  output reg        ws_raised,
  output reg        lt_wr_done,
  output     [63:0] delays,
  output     [31:0] fractions,
  output     [79:0] weights,
  output reg [9:0]  window_lead,
  output     [4:0]  gain_phase,
  output reg [15:0] gain_base,
  output reg [16:0] gain_slope
);

  localparam KIND_NONE = 3'd0;
  localparam KIND_MIN = 3'd1;
  localparam KIND_DELAY = 3'd2;
  localparam KIND_WEIGHT = 3'd3;
  localparam KIND_GAIN = 3'd4;

  // law load sequence: smallest delay, then delays and weights
  reg        loading;
  reg  [4:0] load_step;
  reg  [1:0] gain_pending;
  reg  [5:0] gain_next;
  reg  [4:0] gain_start;
  reg        written;

  wire [9:0] window_start = cur_cfg[10:1];
  wire       gain_read = !loading & (gain_pending != 2'd0);
  wire       config_write = !loading & !gain_read & lt_wr_valid & !written;
  wire [5:0] load_offset = load_step[4:3] == 2'd0 ? {1'b0, load_step} : {1'b0, load_step} - 6'd8;

  reg  [2:0] issue_kind;
  reg  [8:0] ram_addr;

  always @(*) begin
    issue_kind = KIND_NONE;
    ram_addr = lt_wr_addr;
    if (loading) begin
      ram_addr = {cur_law, load_offset};
      if (load_step[4:3] == 2'd0) begin
        issue_kind = KIND_MIN;
      end else if (load_step[4:3] == 2'd1) begin
        issue_kind = KIND_DELAY;
      end else begin
        issue_kind = KIND_WEIGHT;
      end
    end else if (gain_read) begin
      ram_addr = {cur_law, 6'd16 + gain_next};
      issue_kind = KIND_GAIN;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_step <= 5'd0;
    end else if (law_load) begin
      loading <= 1'b1;
      load_step <= 5'd0;
    end else if (loading) begin
      loading <= load_step != 5'd23;
      load_step <= load_step + 5'd1;
    end
  end

  // gain point reads, two at the start of a firing and one a segment
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_pending <= 2'd0;
      gain_next <= 6'd0;
    end else if (fire_start) begin
      gain_pending <= 2'd2;
      gain_next <= {1'b0, gain_start};
    end else begin
      gain_pending <= gain_pending - {1'b0, gain_read} + {1'b0, gain_step};
      if (gain_read & (gain_next != 6'd47)) begin
        gain_next <= gain_next + 6'd1;
      end
    end
  end

  // configuration writes
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
      lt_wr_done <= 1'b0;
    end else begin
      written <= lt_wr_valid & (written | config_write);
      lt_wr_done <= config_write;
    end
  end

  // memory and read data
  wire [15:0] ram_rdata;
  reg  [15:0] read_data;
  reg  [5:0]  kind_pipe;
  reg  [5:0]  element_pipe;

  sram_512x16 u_ram (
    .clk    (clk),
    .enable ((issue_kind != KIND_NONE) | config_write),
    .write  (config_write),
    .addr   (ram_addr),
    .wdata  (lt_wr_data),
    .wmask  (16'hffff),
    .rdata  (ram_rdata)
  );

  always @(posedge clk) begin
    read_data <= ram_rdata;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_pipe <= 6'd0;
      element_pipe <= 6'd0;
    end else begin
      kind_pipe <= {kind_pipe[2:0], issue_kind};
      element_pipe <= {element_pipe[2:0], load_step[2:0]};
    end
  end

  wire [2:0] read_kind = kind_pipe[5:3];
  wire [2:0] read_element = element_pipe[5:3];
  wire [7:0] read_delay = read_data[11:4] == 8'd255 ? 8'd254 : read_data[11:4];

  // smallest delay and window
  reg [7:0] min_delay;

  wire       raised = window_start < {2'b0, min_delay};
  wire [9:0] window_base = raised ? {2'b0, min_delay} : window_start;

  assign gain_phase = min_delay[4:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      min_delay <= 8'd0;
      window_lead <= 10'd0;
      gain_start <= 5'd0;
      ws_raised <= 1'b0;
      law_loaded <= 1'b0;
    end else begin
      if (read_kind == KIND_MIN) begin
        if (read_element == 3'd0 || read_delay < min_delay) begin
          min_delay <= read_delay;
        end
      end
      law_loaded <= read_kind == KIND_WEIGHT && read_element == 3'd7;
      if (read_kind == KIND_WEIGHT && read_element == 3'd7) begin
        window_lead <= window_base - {2'b0, min_delay};
        gain_start <= window_base[9:5];
        ws_raised <= raised;
      end
    end
  end

  // delay and weight banks, one clock gate for each register
  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : gen_element
      wire       delay_clk;
      wire       weight_clk;
      reg [11:0] delay;
      reg [9:0]  weight;

      clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (read_kind == KIND_DELAY && read_element == e),
        .test_enable (cg_test),
        .gated_clk   (delay_clk)
      );

      clock_gate u_weight_gate (
        .clk         (clk),
        .enable      (read_kind == KIND_WEIGHT && read_element == e),
        .test_enable (cg_test),
        .gated_clk   (weight_clk)
      );

      always @(posedge delay_clk) begin
        delay <= {read_delay - min_delay, read_data[3:0]};
      end

      always @(posedge weight_clk) begin
        weight <= read_data[9:0];
      end

      assign delays[8*e +: 8] = delay[11:4];
      assign fractions[4*e +: 4] = delay[3:0];
      assign weights[10*e +: 10] = weight;
    end
  endgenerate

  // gain points of the current segment
  wire gain_clk;

  clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (read_kind == KIND_GAIN),
    .test_enable (cg_test),
    .gated_clk   (gain_clk)
  );

  reg [15:0] gain_end;

  always @(posedge gain_clk) begin
    gain_base <= gain_end;
    gain_end <= read_data;
    gain_slope <= {1'b0, read_data} - {1'b0, gain_end};
  end

endmodule
