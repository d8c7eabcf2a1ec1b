module tap (
  input      tck,
  input      rst_n,
  input      cg_test,
  input      tms,
  input      tdi,
  input      ring_tdo,
  output reg tdo,
  output reg tdo_en,
  output     dr_capture,
  output     dr_shift,
  output     dr_update,
  output     select_cfg,
  output     select_law,
  output     select_status
);

  // controller states, codes of the standard's state table
  localparam [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam [3:0] SELECT_DR        = 4'h7;
  localparam [3:0] CAPTURE_DR       = 4'h6;
  localparam [3:0] SHIFT_DR         = 4'h2;
  localparam [3:0] EXIT1_DR         = 4'h1;
  localparam [3:0] PAUSE_DR         = 4'h3;
  localparam [3:0] EXIT2_DR         = 4'h0;
  localparam [3:0] UPDATE_DR        = 4'h5;
  localparam [3:0] SELECT_IR        = 4'h4;
  localparam [3:0] CAPTURE_IR       = 4'hE;
  localparam [3:0] SHIFT_IR         = 4'hA;
  localparam [3:0] EXIT1_IR         = 4'h9;
  localparam [3:0] PAUSE_IR         = 4'hB;
  localparam [3:0] EXIT2_IR         = 4'h8;
  localparam [3:0] UPDATE_IR        = 4'hD;

  localparam [3:0] IR_IDCODE      = 4'b0010;
  localparam [3:0] IR_USER_CFG    = 4'b1000;
  localparam [3:0] IR_USER_LAW    = 4'b1001;
  localparam [3:0] IR_USER_STATUS = 4'b1010;

  localparam [31:0] IDCODE = 32'h2A1D0001;

  reg  [3:0]  state;
  reg  [3:0]  state_next;
  reg  [3:0]  ir_shift;
  reg  [3:0]  ir;
  reg  [31:0] idcode_shift;
  reg         bypass;

  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge rst_n) begin
    if (!rst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // instruction register, clocked only in its own states
  wire ir_shift_clk;
  wire ir_clk;

  clock_gate u_ir_shift_gate (
    .clk         (tck),
    .enable      ((state == CAPTURE_IR) | (state == SHIFT_IR)),
    .test_enable (cg_test),
    .gated_clk   (ir_shift_clk)
  );

  clock_gate u_ir_gate (
    .clk         (tck),
    .enable      ((state == TEST_LOGIC_RESET) | (state == UPDATE_IR)),
    .test_enable (cg_test),
    .gated_clk   (ir_clk)
  );

  always @(posedge ir_shift_clk or negedge rst_n) begin
    if (!rst_n)
      ir_shift <= 4'b0001;
    else if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always @(posedge ir_clk or negedge rst_n) begin
    if (!rst_n)
      ir <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      ir <= IR_IDCODE;
    else
      ir <= ir_shift;
  end

  assign select_cfg    = (ir == IR_USER_CFG);
  assign select_law    = (ir == IR_USER_LAW);
  assign select_status = (ir == IR_USER_STATUS);

  wire select_idcode = (ir == IR_IDCODE);
  wire select_ring   = select_cfg | select_law | select_status;

  assign dr_capture = (state == CAPTURE_DR);
  assign dr_shift   = (state == SHIFT_DR);
  assign dr_update  = (state == UPDATE_DR);

  // idcode and bypass
  wire idcode_clk;

  clock_gate u_idcode_gate (
    .clk         (tck),
    .enable      (dr_capture | dr_shift),
    .test_enable (cg_test),
    .gated_clk   (idcode_clk)
  );

  always @(posedge idcode_clk or negedge rst_n) begin
    if (!rst_n)
      idcode_shift <= IDCODE;
    else if (dr_capture)
      idcode_shift <= IDCODE;
    else
      idcode_shift <= {tdi, idcode_shift[31:1]};
  end

  always @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      bypass <= 1'b0;
    end else begin
      if (dr_capture)
        bypass <= 1'b0;
      else if (dr_shift)
        bypass <= tdi;
    end
  end

  // tdo on the falling edge
  wire dr_out = select_idcode ? idcode_shift[0] :
                select_ring   ? ring_tdo        :
                                bypass;

  always @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= (state == SHIFT_IR) ? ir_shift[0] : dr_out;
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

endmodule
