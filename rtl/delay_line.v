module delay_line (
  input              clk,
  input              rst_n,
  input              cg_test,
  input              fire_start,
  input              acq_done,
  input              head0_valid,
  input      [47:0]  head0_data,
  input      [5:0]   head0_age,
  input      [2:0]   fill0,
  input              afe0_drop,
  input              afe0_error,
  input              head1_valid,
  input      [47:0]  head1_data,
  input      [5:0]   head1_age,
  input      [2:0]   fill1,
  input              afe1_drop,
  input              afe1_error,
  input      [63:0]  delays,
  output             pop0,
  output             pop1,
  output reg         pair_new,
  output reg [95:0]  pair_data,
  output reg [127:0] tap_data,
  output reg [3:0]   tap_zero,
  output reg [3:0]   tap_newest,
  output reg         pair_drop,
  output reg         framing_error,
  output reg         firing_error
);

  // pairing by arrival age
  reg [2:0] slot;
  reg       firing;
  reg [2:0] flush0;
  reg [2:0] flush1;

  wire [6:0] age_difference = {1'b0, head0_age} - {1'b0, head1_age};
  wire       both = head0_valid & head1_valid;
  wire       close = (age_difference <= 7'd3) | (age_difference >= 7'd125);
  wire       older0 = head0_age > head1_age;
  wire       backlog = !firing & (fill0 >= 3'd3) & (fill1 >= 3'd3);
  wire       spaced = slot >= 3'd5;
  wire [2:0] left0 = fire_start ? fill0 : flush0;
  wire [2:0] left1 = fire_start ? fill1 : flush1;
  wire       settled = (left0 == 3'd0) & (left1 == 3'd0);
  wire       head_drop = settled & both & !close;
  wire       backlog_drop = settled & both & close & backlog;
  wire       pair_load = settled & both & close & !backlog & spaced;
  wire       pair_take = pair_load & firing;

  // every frame visible when fire rises is discarded without a count. the
  // newest of each AFE waits at its head for the other AFE's next head and
  // takes it along when the two would pair, so that sample 0 arrived after fire
  wire       flush_pair = !settled & both & (left0 <= 3'd1) & (left1 <= 3'd1);
  wire       flush0_pop = (left0 >= 3'd2) | (flush_pair & (close | older0));
  wire       flush1_pop = (left1 >= 3'd2) | (flush_pair & (close | !older0));

  assign pop0 = flush0_pop | (head_drop & older0) | backlog_drop | pair_load;
  assign pop1 = flush1_pop | (head_drop & !older0) | backlog_drop | pair_load;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush0 <= 3'd0;
      flush1 <= 3'd0;
    end else begin
      flush0 <= left0 - {2'd0, flush0_pop & (left0 != 3'd0)};
      flush1 <= left1 - {2'd0, flush1_pop & (left1 != 3'd0)};
    end
  end

  // firing window and sample index
  reg       restart;
  reg       period;
  reg [7:0] index;
  reg       filled;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      firing <= 1'b0;
      restart <= 1'b0;
      slot <= 3'd6;
      period <= 1'b0;
      pair_new <= 1'b0;
      index <= 8'd0;
      filled <= 1'b0;
    end else begin
      if (fire_start) begin
        firing <= 1'b1;
      end else if (acq_done) begin
        firing <= 1'b0;
      end
      if (fire_start) begin
        restart <= 1'b1;
      end else if (pair_take) begin
        restart <= 1'b0;
      end
      if (pair_load) begin
        slot <= 3'd0;
      end else if (slot != 3'd6) begin
        slot <= slot + 3'd1;
      end
      if (pair_load) begin
        period <= firing;
      end
      pair_new <= pair_take;
      if (pair_take) begin
        index <= restart ? 8'd0 : index + 8'd1;
        filled <= !restart & (filled | (index == 8'd255));
      end
    end
  end

  wire pair_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_take),
    .test_enable (cg_test),
    .gated_clk   (pair_clk)
  );

  always @(posedge pair_clk) begin
    pair_data <= {head1_data, head0_data};
  end

  // six-slot schedule, rams 1 and 3 one cycle behind rams 0 and 2
  reg  [3:0]   ram_enable;
  reg  [3:0]   ram_write;
  reg  [31:0]  ram_addr;
  reg  [127:0] ram_wdata;
  reg  [3:0]   read_zero;
  reg  [3:0]   read_newest;
  wire [127:0] ram_rdata;

  integer s;
  reg [2:0] step;
  reg [7:0] delay;
  reg [8:0] difference;

  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      step = slot - {2'd0, s[0]};
      delay = delays[16*s + 8*step[1] +: 8];
      difference = {1'b0, index} - {1'b0, delay} - {8'd0, step[0]};
      ram_enable[s] = period & (step <= 3'd4);
      ram_write[s] = step == 3'd4;
      ram_addr[8*s +: 8] = ram_write[s] ? index : difference[7:0];
      ram_wdata[32*s +: 32] = {4'd0, pair_data[24*s + 12 +: 12], 4'd0, pair_data[24*s +: 12]};
      read_zero[s] = difference[8] & !filled;
      read_newest[s] = (delay == 8'd0) & !step[0];
    end
  end

  sram_256x32 u_ram0 (
    .clk    (clk),
    .enable (ram_enable[0]),
    .write  (ram_write[0]),
    .addr   (ram_addr[7:0]),
    .wdata  (ram_wdata[31:0]),
    .wmask  (32'hffffffff),
    .rdata  (ram_rdata[31:0])
  );

  sram_256x32 u_ram1 (
    .clk    (clk),
    .enable (ram_enable[1]),
    .write  (ram_write[1]),
    .addr   (ram_addr[15:8]),
    .wdata  (ram_wdata[63:32]),
    .wmask  (32'hffffffff),
    .rdata  (ram_rdata[63:32])
  );

  sram_256x32 u_ram2 (
    .clk    (clk),
    .enable (ram_enable[2]),
    .write  (ram_write[2]),
    .addr   (ram_addr[23:16]),
    .wdata  (ram_wdata[95:64]),
    .wmask  (32'hffffffff),
    .rdata  (ram_rdata[95:64])
  );

  sram_256x32 u_ram3 (
    .clk    (clk),
    .enable (ram_enable[3]),
    .write  (ram_write[3]),
    .addr   (ram_addr[31:24]),
    .wdata  (ram_wdata[127:96]),
    .wmask  (32'hffffffff),
    .rdata  (ram_rdata[127:96])
  );

  // read data and its flags, aligned
  reg [3:0] zero_issued;
  reg [3:0] newest_issued;

  always @(posedge clk) begin
    tap_data <= ram_rdata;
    zero_issued <= read_zero;
    newest_issued <= read_newest;
    tap_zero <= zero_issued;
    tap_newest <= newest_issued;
  end

  // drop and error counts
  reg [2:0] drops_waiting;
  reg [1:0] errors_waiting;

  wire [2:0] drops_now = {2'd0, afe0_drop} + {2'd0, afe1_drop} + {2'd0, head_drop | backlog_drop};
  wire [1:0] errors_now = {1'd0, afe0_error} + {1'd0, afe1_error};
  wire [3:0] drops_total = {1'b0, drops_waiting} + {1'b0, drops_now};
  wire [2:0] errors_total = {1'b0, errors_waiting} + {1'b0, errors_now};
  wire [3:0] drops_left = drops_total - {3'd0, drops_total != 4'd0};
  wire [2:0] errors_left = errors_total - {2'd0, errors_total != 3'd0};
  wire       trouble = (drops_now != 3'd0) | (errors_now != 2'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_waiting <= 3'd0;
      errors_waiting <= 2'd0;
      pair_drop <= 1'b0;
      framing_error <= 1'b0;
      firing_error <= 1'b0;
    end else begin
      drops_waiting <= drops_left[3] ? 3'd7 : drops_left[2:0];
      errors_waiting <= errors_left[2] ? 2'd3 : errors_left[1:0];
      pair_drop <= drops_total != 4'd0;
      framing_error <= errors_total != 3'd0;
      if (fire_start) begin
        firing_error <= 1'b0;
      end else if (firing & trouble) begin
        firing_error <= 1'b1;
      end
    end
  end

endmodule
