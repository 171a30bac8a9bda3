// IEEE 1149.1 test access port with scan mode and MBIST instructions.
module jtag_tap #(
  parameter logic [31:0] IDCODE = 32'h10536001
) (
  input  logic        tck,
  input  logic        rst_n,          // synchronised trst_n, bypassed in test mode
  input  logic        trst_n,         // raw pin, for the test-mode register only
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        test_mode,
  output logic        mbist_request,
  input  logic        mbist_done,     // core domain, asynchronous
  input  logic [19:0] mbist_result    // core domain, held while mbist_done is high
);

  localparam logic [3:0] INSTR_IDCODE = 4'b0001;
  localparam logic [3:0] INSTR_SCAN_MODE = 4'b0010;
  localparam logic [3:0] INSTR_MBIST_RUN = 4'b0011;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  // CONTROLLER
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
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
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] ir_shift_next;
  logic [3:0] instruction;
  logic [3:0] instruction_next;

  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR) begin
      ir_shift_next = IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift_next = {tdi, ir_shift[3:1]};
    end
  end

  always_comb begin
    instruction_next = instruction;
    if (state == TEST_LOGIC_RESET) begin
      instruction_next = INSTR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction_next = ir_shift;
    end
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= IR_CAPTURE;
      instruction <= INSTR_IDCODE;
      mbist_request <= 1'b0;
    end else begin
      ir_shift <= ir_shift_next;
      instruction <= instruction_next;
      mbist_request <= instruction_next == INSTR_MBIST_RUN;
    end
  end

  // Reset by the raw pin, because the synchronised reset passes through a bypass that this
  // register selects. Its next value equals its reset value while the controller is held in
  // Test-Logic-Reset, so the asynchronous release cannot upset it.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode <= 1'b0;
    end else begin
      test_mode <= instruction_next == INSTR_SCAN_MODE;
    end
  end

  // MBIST RESULTS
  // A done is copied only after it was seen low while a run was requested, because the core
  // keeps the done of a run from before a TAP reset. The status bit is set with the copy, so
  // that it never shows beside the fail bits of an earlier run.
  logic        done_sync;
  logic        done_armed;
  logic        done;
  logic [19:0] fail;

  sync_bit u_done_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      done_armed <= 1'b0;
      done <= 1'b0;
      fail <= '1;
    end else begin
      if (done_sync && done_armed) begin
        done_armed <= 1'b0;
        done <= 1'b1;
        fail <= mbist_result;
      end else if (!done_sync) begin
        done <= 1'b0;
        if (mbist_request) begin
          done_armed <= 1'b1;
        end
      end
    end
  end

  // DATA REGISTERS
  // IDCODE, MBIST_STATUS and BYPASS share one shift register; TDI enters at the selected length.
  logic        select_idcode;
  logic        select_status;
  logic        select_bypass;
  logic [31:0] dr_shift;
  logic [31:0] dr_shift_next;

  assign select_idcode = instruction == INSTR_IDCODE;
  assign select_status = instruction == INSTR_MBIST_STATUS;
  assign select_bypass = !select_idcode && !select_status;

  always_comb begin
    dr_shift_next = dr_shift;
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift_next = IDCODE;
      end else if (select_status) begin
        dr_shift_next = {11'd0, fail, done};
      end else begin
        dr_shift_next = 32'd0;
      end
    end else if (state == SHIFT_DR) begin
      dr_shift_next = {tdi, dr_shift[31:1]};
      if (select_status) begin
        dr_shift_next[20] = tdi;
      end else if (select_bypass) begin
        dr_shift_next[0] = tdi;
      end
    end
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= 32'd0;
    end else begin
      dr_shift <= dr_shift_next;
    end
  end

  // TDO
  // Launched on the rising edge with the bit that the next rising edge samples.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= state_next == SHIFT_IR ? ir_shift_next[0] : dr_shift_next[0];
      tdo_en <= state_next == SHIFT_IR || state_next == SHIFT_DR;
    end
  end

endmodule
