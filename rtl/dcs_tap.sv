// ----------------------------------------------------------------------
// dcs_tap.sv
// IEEE 1149.1 TAP with MBIST registers
// ----------------------------------------------------------------------

module dcs_tap (
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  // MBIST_CTRL, to the clk domain
  output logic        mbist_start,
  output logic        mbist_force,
  output logic [47:0] mbist_select,

  // MBIST_STAT, from the clk domain
  input  logic        mbist_busy,
  input  logic        mbist_refused,
  input  logic        mbist_done,
  input  logic [47:0] mbist_fail
);

  localparam logic [3:0]  IR_IDCODE     = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE    = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE  = 32'h1DC5_0A71;

  // controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  // ----------------------------------------------------------------------
  // Controller
  // ----------------------------------------------------------------------

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET : state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE    : state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR        : state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR       : state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR         : state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR         : state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR         : state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR         : state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR        : state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR        : state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR       : state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR         : state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR         : state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR         : state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR         : state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR        : state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ----------------------------------------------------------------------
  // Instruction register
  // ----------------------------------------------------------------------

  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tap_tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tap_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  logic select_idcode;
  logic select_ctrl;
  logic select_stat;
  logic select_bypass;

  assign select_idcode = (instruction == IR_IDCODE);
  assign select_ctrl   = (instruction == IR_MBIST_CTRL);
  assign select_stat   = (instruction == IR_MBIST_STAT);
  assign select_bypass = ~(select_idcode | select_ctrl | select_stat);

  // ----------------------------------------------------------------------
  // MBIST status synchronizers
  // ----------------------------------------------------------------------

  logic busy_sync;
  logic refused_sync;
  logic done_sync;

  dcs_sync u_busy_sync (
    .clk   (tap_tck),
    .rst_n (tap_trst_n),
    .d     (mbist_busy),
    .q     (busy_sync)
  );

  dcs_sync u_refused_sync (
    .clk   (tap_tck),
    .rst_n (tap_trst_n),
    .d     (mbist_refused),
    .q     (refused_sync)
  );

  dcs_sync u_done_sync (
    .clk   (tap_tck),
    .rst_n (tap_trst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  // ----------------------------------------------------------------------
  // Data registers
  // ----------------------------------------------------------------------

  // IDCODE, MBIST_CTRL and MBIST_STAT share one shift register, and tap_tdi
  // enters at the selected register's top bit.
  logic [50:0] dr_shift;
  logic [50:0] dr_capture;
  logic [50:0] dr_shifted;
  logic        bypass;
  logic [49:0] control;

  // The fail flags hold still while the synchronized done is high, so they
  // are captured without a synchronizer of their own.
  always_comb begin
    dr_capture = '0;
    if (select_idcode) begin
      dr_capture[31:0] = IDCODE_VALUE;
    end else if (select_ctrl) begin
      dr_capture[49:0] = control;
    end else if (select_stat) begin
      dr_capture = {busy_sync, refused_sync, done_sync, done_sync ? mbist_fail : 48'd0};
    end
  end

  always_comb begin
    dr_shifted = {tap_tdi, dr_shift[50:1]};
    if (select_ctrl) begin
      dr_shifted[49] = tap_tdi;
    end
    if (select_idcode) begin
      dr_shifted[31] = tap_tdi;
    end
  end

  always_ff @(posedge tap_tck) begin
    if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
      bypass   <= 1'b0;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
      bypass   <= tap_tdi;
    end
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      control <= '0;
    end else if ((state == UPDATE_DR) && select_ctrl) begin
      control <= dr_shift[49:0];
    end
  end

  assign mbist_force  = control[49];
  assign mbist_start  = control[48];
  assign mbist_select = control[47:0];

  // ----------------------------------------------------------------------
  // Test data out
  // ----------------------------------------------------------------------

  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= select_bypass ? bypass : dr_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
