// Test access port

module rcf_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tap_tms,
  input  logic tap_tdi,
  output logic tap_tdo,
  output logic bist_request,
  input  logic bist_running,
  input  logic bist_done,
  input  logic bist_failed
);

  localparam logic [31:0] IDCODE_VALUE = 32'h15243001;
  localparam logic [3:0]  INSTR_IDCODE = 4'b0001;
  localparam logic [3:0]  INSTR_MBIST = 4'b1000;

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
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [2:0]  status_sync;
  logic [2:0]  status_last;
  logic [2:0]  status;
  logic        dr_out;

  // Step the controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Synchronize the status from the core
  rcf_sync #(.WIDTH(3)) u_status_sync (
    .clk      (tck),
    .async_in ({bist_failed, bist_done, bist_running}),
    .sync_out (status_sync)
  );

  // Take the status as one value once two samples in a row agree
  // The bits change together in clk, but each has its own synchronizer, so
  // one change can resolve on different tck edges. Their paths are bounded
  // to one clk period, far below a tck period, so two equal samples in a
  // row never mix old and new bits.
  always_ff @(posedge tck) begin
    status_last <= status_sync;
    if (status_sync == status_last) begin
      status <= status_sync;
    end
  end

  // Capture, shift and update the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= INSTR_IDCODE;
      instruction <= INSTR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir_shift <= INSTR_IDCODE;
      instruction <= INSTR_IDCODE;
    end else begin
      case (state)
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR:   ir_shift <= {tap_tdi, ir_shift[3:1]};
        UPDATE_IR:  instruction <= ir_shift;
        default:    ir_shift <= ir_shift;
      endcase
    end
  end

  // Shift every data register through one shift register
  always_ff @(posedge tck) begin
    case (state)
      CAPTURE_DR: begin
        if (instruction == INSTR_IDCODE) begin
          dr_shift <= IDCODE_VALUE;
        end else if (instruction == INSTR_MBIST) begin
          dr_shift <= {28'd0, status, bist_request};
        end else begin
          dr_shift <= 32'd0;
        end
      end
      SHIFT_DR: begin
        if (instruction == INSTR_IDCODE) begin
          dr_shift <= {tap_tdi, dr_shift[31:1]};
        end else if (instruction == INSTR_MBIST) begin
          dr_shift[7:0] <= {tap_tdi, dr_shift[7:1]};
        end else begin
          dr_shift[0] <= tap_tdi;
        end
      end
      default: begin
        dr_shift <= dr_shift;
      end
    endcase
  end

  // Update the MBIST request
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == INSTR_MBIST) begin
      bist_request <= dr_shift[0];
    end
  end

  // Drive the serial output on the falling edge
  assign dr_out = dr_shift[0];

  always_ff @(negedge tck) begin
    if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= dr_out;
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
