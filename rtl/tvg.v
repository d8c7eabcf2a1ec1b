module tvg (
  input             clk,
  input             rst_n,
  input             cg_test,
  input             fire_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [63:0] cfg_global,
  /* verilator lint_on UNUSEDSIGNAL */
  input             beam_valid,
  input      [15:0] beam_value,
  input      [9:0]  window_lead,
  input      [4:0]  gain_phase,
  input      [15:0] gain_base,
  input      [16:0] gain_slope,
  output reg        gain_step,
  output reg        pt_valid,
  output reg [7:0]  pt_index,
  output reg [7:0]  pt_value,
  output reg        acq_done
);

  // window and point position of the incoming beam sample
  reg       collecting;
  reg       dec4;
  reg [9:0] lead;
  reg [4:0] phase;
  reg [1:0] group;
  reg [7:0] points_taken;

  wire take = beam_valid & collecting;
  wire in_window = lead == 10'd0;
  wire first = group == 2'd0;
  wire last = dec4 ? group == 2'd3 : group == 2'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      dec4 <= 1'b0;
      phase <= 5'd0;
      group <= 2'd0;
      gain_step <= 1'b0;
    end else begin
      gain_step <= take & in_window & (phase == 5'd31);
      if (fire_start) begin
        collecting <= 1'b1;
        dec4 <= cfg_global[1];
        phase <= gain_phase;
        group <= 2'd0;
      end else if (take) begin
        phase <= phase + 5'd1;
        if (in_window) begin
          group <= last ? 2'd0 : group + 2'd1;
          if (last) begin
            collecting <= points_taken != 8'd255;
          end
        end
      end
    end
  end

  // window lead and point count, clocked only when they change
  wire lead_clk;
  wire taken_clk;

  clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (fire_start | (take & !in_window)),
    .test_enable (cg_test),
    .gated_clk   (lead_clk)
  );

  clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (fire_start | (take & in_window & last)),
    .test_enable (cg_test),
    .gated_clk   (taken_clk)
  );

  always @(posedge lead_clk or negedge rst_n) begin
    if (!rst_n)
      lead <= 10'd0;
    else if (fire_start)
      lead <= window_lead;
    else
      lead <= lead - 10'd1;
  end

  always @(posedge taken_clk or negedge rst_n) begin
    if (!rst_n)
      points_taken <= 8'd0;
    else if (fire_start)
      points_taken <= 8'd0;
    else
      points_taken <= points_taken + 8'd1;
  end

  // gain curve and rectification
  reg               valid1;
  reg               first1;
  reg               last1;
  reg        [14:0] magnitude1;
  reg signed [16:0] scaled1;

  wire signed [21:0] slope_phase = $signed(gain_slope) * $signed({1'b0, phase});
  wire        [14:0] magnitude = beam_value[15] ? 15'd0 - beam_value[14:0] : beam_value[14:0];

  always @(posedge clk) begin
    magnitude1 <= magnitude;
    scaled1 <= slope_phase[21:5];
    first1 <= first;
    last1 <= last;
  end

  reg        valid2;
  reg        first2;
  reg        last2;
  reg [14:0] magnitude2;
  reg [15:0] gain2;

  wire [15:0] gain = gain_base + scaled1[15:0];

  always @(posedge clk) begin
    magnitude2 <= magnitude1;
    gain2 <= gain;
    first2 <= first1;
    last2 <= last1;
  end

  // Gain multiply, one partial product for each byte of the gain. Their sum,
  // the product's final carry, is taken in the next stage. The low product's
  // bits below 8 meet only zeros, so they carry nothing into the level.
  reg        valid3;
  reg        first3;
  reg        last3;
  reg [22:0] upper3;
  reg [14:0] lower3;

  wire [22:0] upper = magnitude2 * gain2[15:8];
  wire [22:0] lower = magnitude2 * gain2[7:0];

  always @(posedge clk) begin
    upper3 <= upper;
    lower3 <= lower[22:8];
    first3 <= first2;
    last3 <= last2;
  end

  reg        valid4;
  reg        first4;
  reg        last4;
  reg [11:0] level4;

  wire [22:0] amplified = upper3 + {8'd0, lower3};

  always @(posedge clk) begin
    level4 <= amplified[22:11];
    first4 <= first3;
    last4 <= last3;
  end

  // limit and peak hold
  reg  [7:0] peak;

  wire [7:0] level = level4 > 12'd255 ? 8'd255 : level4[7:0];
  wire [7:0] highest = level > peak ? level : peak;

  always @(posedge clk) begin
    if (valid4) begin
      peak <= first4 ? level : highest;
    end
  end

  wire index_clk;
  wire value_clk;

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (fire_start | (valid4 & last4)),
    .test_enable (cg_test),
    .gated_clk   (index_clk)
  );

  clock_gate u_value_gate (
    .clk         (clk),
    .enable      (!fire_start & valid4 & last4),
    .test_enable (cg_test),
    .gated_clk   (value_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      pt_valid <= 1'b0;
      acq_done <= 1'b0;
    end else begin
      valid1 <= take & in_window;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      pt_valid <= valid4 & last4;
      acq_done <= pt_valid & (pt_index == 8'd255);
    end
  end

  always @(posedge index_clk or negedge rst_n) begin
    if (!rst_n)
      pt_index <= 8'd255;
    else if (fire_start)
      pt_index <= 8'd255;
    else
      pt_index <= pt_index + 8'd1;
  end

  always @(posedge value_clk or negedge rst_n) begin
    if (!rst_n)
      pt_value <= 8'd0;
    else
      pt_value <= highest;
  end

endmodule
