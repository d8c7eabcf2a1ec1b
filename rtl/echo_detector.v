module echo_detector (
  input             clk,
  input             rst_n,
  input  [63:0]     cfg_global,
  input  [15:0]     pos,
  input             law_load,
  input  [2:0]      cur_law,
  input  [79:0]     cur_cfg,
  input  [7:0]      gate_surface_center,
  input  [7:0]      gate_surface_half,
  input  [7:0]      gate_foot_center,
  input  [7:0]      gate_foot_half,
  input             pt_valid,
  input  [7:0]      pt_index,
  input  [7:0]      pt_value,
  output reg        echo_valid,
  output reg [15:0] echo_x,
  output reg [7:0]  echo_z,
  output reg [7:0]  echo_amp,
  output reg [2:0]  echo_law,
  output reg [7:0]  echo_point,
  input             echo_ready
);

  wire [7:0] echo_threshold = cfg_global[28:21];

  // law settings, taken one cycle after the load
  reg        load_delay;
  reg [2:0]  law;
  reg [7:0]  proj;
  reg [7:0]  depth;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_delay <= 1'b0;
      law <= 3'd0;
      proj <= 8'd0;
      depth <= 8'd0;
    end else begin
      load_delay <= law_load;
      if (load_delay) begin
        law <= cur_law;
        proj <= cur_cfg[18:11];
        depth <= cur_cfg[26:19];
      end
    end
  end

  // echo region from the gates in use
  reg [9:0] region_first;
  reg [9:0] region_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_first <= 10'd0;
      region_last <= 10'd0;
    end else begin
      region_first <= {2'b00, gate_surface_center} + {2'b00, gate_surface_half} + 10'd1;
      region_last <= {2'b00, gate_foot_center} - {2'b00, gate_foot_half} - 10'd1;
    end
  end

  // runs above threshold
  wire       in_region = {2'b00, pt_index} >= region_first && !region_last[9] && {2'b00, pt_index} <= region_last;
  wire       above = in_region && pt_value >= echo_threshold;
  reg        in_run;
  reg [7:0]  run_amp;
  reg [7:0]  run_point;
  reg        run_end;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_run <= 1'b0;
      run_amp <= 8'd0;
      run_point <= 8'd0;
      run_end <= 1'b0;
    end else begin
      run_end <= 1'b0;
      if (law_load) begin
        in_run <= 1'b0;
      end else if (pt_valid) begin
        if (above && (!in_run || pt_value > run_amp)) begin
          run_amp <= pt_value;
          run_point <= pt_index;
        end
        in_run <= above && pt_index != 8'd255;
        run_end <= (in_run && !above) || (above && pt_index == 8'd255);
      end
    end
  end

  // projection
  reg               product_valid;
  reg signed [16:0] x_product;
  reg [15:0]        z_product;
  reg [7:0]         product_amp;
  reg [7:0]         product_point;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= run_end;
  end

  always @(posedge clk) begin
    if (run_end) begin
      x_product <= $signed({1'b0, run_point}) * $signed(proj);
      z_product <= run_point * depth;
      product_amp <= run_amp;
      product_point <= run_point;
    end
  end

  wire signed [16:0] x_shift = x_product >>> 4;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_valid <= 1'b0;
    end else if (product_valid) begin
      echo_valid <= 1'b1;
    end else if (echo_ready) begin
      echo_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (product_valid) begin
      echo_x <= {pos[11:0], 4'd0} + x_shift[15:0];
      echo_z <= z_product[15:8];
      echo_amp <= product_amp;
      echo_law <= law;
      echo_point <= product_point;
    end
  end

endmodule
