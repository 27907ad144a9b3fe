// IEEE 1149.1 TAP controller with a 4-bit instruction register, IDCODE, BYPASS
// and two BIST instructions. The instruction register and tdo change on the
// falling edge of tck, and the state, the instruction and the BIST request
// are reset by trst_n at once (the top releases it on tck). An Update-DR of
// MBIST_START raises a request level that is held until the BIST
// controller's acknowledge returns, and MBIST_STATUS captures the
// controller's status through synchronizers.
module mxu_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       bist_request,
  input  logic       bist_acknowledge,
  input  logic       bist_done,
  input  logic       bist_busy,
  input  logic [2:0] bist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_START = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h16D78001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  state_t      state_q;
  state_t      state_next;
  logic [3:0]  instruction_q;
  logic [3:0]  instruction_shift_q;
  logic [31:0] data_shift_q;
  logic        tdo_q;
  logic        request_q;
  logic        acknowledge_sync;
  logic        done_sync;
  logic        busy_sync;
  logic [2:0]  fail_sync;
  logic        start_update;
  logic [7:0]  status;

  // State machine
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      instruction_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      instruction_shift_q <= {tdi, instruction_shift_q[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_q <= IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      instruction_q <= IDCODE;
    end else if (state_q == UPDATE_IR) begin
      instruction_q <= instruction_shift_q;
    end
  end

  // Data registers, sharing one shift register
  assign status = {3'd0, fail_sync, busy_sync || request_q, done_sync && !request_q};

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      case (instruction_q)
        IDCODE: data_shift_q <= IDCODE_VALUE;
        MBIST_STATUS: data_shift_q <= {24'd0, status};
        default: data_shift_q <= 32'd0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (instruction_q)
        IDCODE: data_shift_q <= {tdi, data_shift_q[31:1]};
        MBIST_STATUS: data_shift_q[7:0] <= {tdi, data_shift_q[7:1]};
        default: data_shift_q[0] <= tdi;
      endcase
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= instruction_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= data_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

  // BIST request. An Update-DR raises the request level, which falls once
  // the acknowledge returns. An Update-DR while the request or its
  // acknowledge is still up is ignored and leaves nothing behind.
  mxu_sync u_sync_acknowledge (
    .clk(tck),
    .d(bist_acknowledge),
    .q(acknowledge_sync)
  );

  assign start_update = state_q == UPDATE_DR && instruction_q == MBIST_START && !acknowledge_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request_q <= 1'b0;
    end else if (request_q) begin
      request_q <= !acknowledge_sync;
    end else begin
      request_q <= start_update;
    end
  end

  assign bist_request = request_q;

  // BIST status
  mxu_sync u_sync_done (
    .clk(tck),
    .d(bist_done),
    .q(done_sync)
  );

  mxu_sync u_sync_busy (
    .clk(tck),
    .d(bist_busy),
    .q(busy_sync)
  );

  mxu_sync u_sync_fail_0 (
    .clk(tck),
    .d(bist_fail[0]),
    .q(fail_sync[0])
  );

  mxu_sync u_sync_fail_1 (
    .clk(tck),
    .d(bist_fail[1]),
    .q(fail_sync[1])
  );

  mxu_sync u_sync_fail_2 (
    .clk(tck),
    .d(bist_fail[2]),
    .q(fail_sync[2])
  );

endmodule
