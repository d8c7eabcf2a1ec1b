module afe_rx (
  input             afe_clk,
  input             afe_rst_n,
  input             afe_frame,
  input      [11:0] afe_data,
  input             clk,
  input             rst_n,
  input             cg_test,
  input             pop,
  output            head_valid,
  output     [47:0] head_data,
  output     [5:0]  head_age,
  output     [2:0]  fill,
  output reg        full_drop,
  output reg        framing_error
);

  // pin capture
  reg [12:0] rise_word;
  reg [25:0] half;

  always @(negedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      rise_word <= 13'd0;
    end else begin
      rise_word <= {afe_frame, afe_data};
    end
  end

  always @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      half <= 26'd0;
    end else begin
      half <= {rise_word, afe_frame, afe_data};
    end
  end

  // frame assembly
  wire        rise_frame = half[25];
  wire [11:0] rise_sample = half[24:13];
  wire        fall_frame = half[12];
  wire [11:0] fall_sample = half[11:0];

  reg        in_frame;
  reg [23:0] first_half;

  wire frame_error = fall_frame | (in_frame & rise_frame);
  wire frame_start = !in_frame & rise_frame & !fall_frame;
  wire frame_done = in_frame & !rise_frame & !fall_frame;

  always @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      in_frame <= 1'b0;
    end else begin
      in_frame <= frame_start;
    end
  end

  always @(posedge afe_clk) begin
    if (frame_start) begin
      first_half <= {fall_sample, rise_sample};
    end
  end

  // write side
  reg  [2:0] read_bin;
  reg  [2:0] read_gray;
  reg        running;
  wire [2:0] read_sync;
  wire       running_sync;
  reg  [2:0] write_bin;
  reg  [2:0] write_gray;
  reg        error_toggle;
  reg        drop_toggle;
  // Each word is written by a gated block of its own below.
  /* verilator lint_off MULTIDRIVEN */
  reg [47:0] frames [0:3];
  /* verilator lint_on MULTIDRIVEN */

  wire [2:0] read_bin_afe = {read_sync[2], read_sync[2] ^ read_sync[1], read_sync[2] ^ read_sync[1] ^ read_sync[0]};
  wire       full = (write_bin ^ read_bin_afe) == 3'b100;
  wire       write = frame_done & !full & running_sync;
  wire [2:0] write_next = write_bin + 3'd1;

  // frames are accepted only while the core domain is out of reset
  sync_2ff #(.WIDTH(4)) u_read_sync (
    .clk   (afe_clk),
    .rst_n (afe_rst_n),
    .d     ({running, read_gray}),
    .q     ({running_sync, read_sync})
  );

  // one gated word for each slot
  genvar word;
  generate
    for (word = 0; word < 4; word = word + 1) begin : frame_word
      wire word_clk;

      clock_gate u_word_gate (
        .clk         (afe_clk),
        .enable      (write && write_bin[1:0] == word),
        .test_enable (cg_test),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk) begin
        frames[word] <= {fall_sample, rise_sample, first_half};
      end
    end
  endgenerate

  always @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      write_bin <= 3'd0;
      write_gray <= 3'd0;
      error_toggle <= 1'b0;
      drop_toggle <= 1'b0;
    end else begin
      if (write) begin
        write_bin <= write_next;
        write_gray <= write_next ^ (write_next >> 1);
      end
      if (frame_error & running_sync) begin
        error_toggle <= !error_toggle;
      end
      if (frame_done & full & running_sync) begin
        drop_toggle <= !drop_toggle;
      end
    end
  end

  // read side
  wire [2:0] write_sync;
  wire [1:0] event_sync;
  reg  [1:0] event_last;
  reg [23:0] ages;

  wire [2:0] write_bin_core = {write_sync[2], write_sync[2] ^ write_sync[1], write_sync[2] ^ write_sync[1] ^ write_sync[0]};
  wire [2:0] read_next = read_bin + 3'd1;
  wire       take = pop & head_valid;

  sync_2ff #(.WIDTH(3)) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_sync)
  );

  sync_2ff #(.WIDTH(2)) u_event_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({drop_toggle, error_toggle}),
    .q     (event_sync)
  );

  assign fill = write_bin_core - read_bin;
  assign head_valid = fill != 3'd0;
  assign head_data = frames[read_bin[1:0]];
  assign head_age = ages[6*read_bin[1:0] +: 6];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin <= 3'd0;
      read_gray <= 3'd0;
      running <= 1'b0;
      event_last <= 2'd0;
      full_drop <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      running <= 1'b1;
      if (take) begin
        read_bin <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
      event_last <= event_sync;
      full_drop <= event_sync[1] ^ event_last[1];
      framing_error <= event_sync[0] ^ event_last[0];
    end
  end

  // arrival age, counted in core cycles from the cycle a frame became visible
  integer i;
  reg [3:0] visible;

  always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
      visible[i] = {1'b0, i[1:0] - read_bin[1:0]} < fill;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ages <= 24'd0;
    end else begin
      for (i = 0; i < 4; i = i + 1) begin
        if (!visible[i]) begin
          ages[6*i +: 6] <= 6'd0;
        end else if (ages[6*i +: 6] != 6'd63) begin
          ages[6*i +: 6] <= ages[6*i +: 6] + 6'd1;
        end
      end
    end
  end

endmodule
