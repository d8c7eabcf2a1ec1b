module beamformer (
  input             clk,
  input             rst_n,
  input             pair_new,
  input      [95:0] pair_data,
  input     [127:0] tap_data,
  input      [3:0]  tap_zero,
  input      [3:0]  tap_newest,
  input      [31:0] fractions,
  input      [79:0] weights,
  output reg        beam_valid,
  output     [15:0] beam_value
);

  // cycle of the sample period, counted from the pair register load
  reg [7:0] stage;
  reg       second;
  reg       odd;
  reg       upper;

  wire second_early = stage[2] | stage[4];
  wire odd_early = stage[3] | stage[4];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 8'd0;
      beam_valid <= 1'b0;
      second <= 1'b0;
      odd <= 1'b0;
      upper <= 1'b0;
    end else begin
      stage <= {stage[6:0], pair_new};
      beam_valid <= stage[7];
      second <= second_early;
      odd <= odd_early;
      upper <= stage[2] | stage[3];
    end
  end

  // first sample of each element, from the ram, the pair register or zero
  wire [47:0] early_samples;

  genvar ram;
  generate
    for (ram = 0; ram < 4; ram = ram + 1) begin : gen_ram
      wire [11:0] tap_sample = upper ? tap_data[32*ram + 16 +: 12] : tap_data[32*ram +: 12];
      wire [11:0] newest_sample = upper ? pair_data[24*ram + 12 +: 12] : pair_data[24*ram +: 12];
      wire        load = (ram % 2 == 0) ? stage[1] | stage[3] : stage[2] | stage[4];
      reg  [11:0] early;

      always @(posedge clk) begin
        if (load) begin
          if (tap_zero[ram]) begin
            early <= 12'd0;
          end else if (tap_newest[ram]) begin
            early <= newest_sample;
          end else begin
            early <= tap_sample;
          end
        end
      end

      assign early_samples[12*ram +: 12] = early;
    end
  endgenerate

  // interpolation and weight, each lane serves elements 4L, 4L+2, 4L+1, 4L+3 in turn
  wire [51:0] products;

  genvar lane;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : gen_lane
      wire [63:0] lane_words = tap_data[64*lane +: 64];
      wire [11:0] lane_sample = lane_words[16*{second, odd} +: 12];
      wire        zero = second ? tap_zero[2*lane + 1] : tap_zero[2*lane];
      wire [11:0] start = second ? early_samples[24*lane + 12 +: 12] : early_samples[24*lane +: 12];
      wire [11:0] late = zero ? 12'd0 : lane_sample;
      wire [15:0] fraction_group = fractions[16*lane +: 16];
      wire [39:0] weight_group = weights[40*lane +: 40];
      reg  [3:0]  fraction;
      reg  [9:0]  weight;
      wire signed [12:0] slope = $signed({late[11], late}) - $signed({start[11], start});
      wire signed [15:0] step = slope * $signed({1'b0, fraction});
      wire        [15:0] sum = {start, 4'd0} + step;
      reg  signed [15:0] interpolated;
      wire signed [25:0] weighted = interpolated * $signed({1'b0, weight});
      reg         [25:0] product;

      // fraction and weight are chosen a cycle ahead to keep the select out of the arithmetic
      always @(posedge clk) begin
        fraction <= fraction_group[4*{second_early, odd_early} +: 4];
        weight <= weight_group[10*{second, odd} +: 10];
        interpolated <= sum;
        product <= weighted;
      end

      assign products[26*lane +: 26] = product;
    end
  endgenerate

  // sum of eight, cycles 5 to 8
  reg [28:0] total;

  wire [28:0] pair_sum = {{3{products[25]}}, products[25:0]} + {{3{products[51]}}, products[51:26]};

  always @(posedge clk) begin
    if (stage[4]) begin
      total <= pair_sum;
    end else if (stage[5] | stage[6] | stage[7]) begin
      total <= total + pair_sum;
    end
  end

  // the sum stays within -32736 and 32719 after the shift, so the clamp to 32767 never acts
  assign beam_value = total[28:13];

endmodule
