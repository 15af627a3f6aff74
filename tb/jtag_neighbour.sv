// Behavioural IEEE 1149.1 TAP standing for a neighbour on the JTAG daisy chain
module jtag_neighbour (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  int          ir_length,
  input  logic [31:0] idcode,
  input  logic [7:0]  idcode_instruction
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
  } tap_state_t;

  tap_state_t  state;
  logic [7:0]  instruction;
  logic [7:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        select_idcode;

  assign select_idcode = (instruction == idcode_instruction);

  // Controller
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      case (state)
        TEST_LOGIC_RESET: state <= tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE:    state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_DR:        state <= tms ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR:       state <= tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR:         state <= tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR:         state <= tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR:         state <= tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR:         state <= tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR:        state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_IR:        state <= tms ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR:       state <= tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR:         state <= tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR:         state <= tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR:         state <= tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR:         state <= tms ? UPDATE_IR : SHIFT_IR;
        default:          state <= tms ? SELECT_DR : RUN_TEST_IDLE;
      endcase
    end
  end

  // Shift registers
  always_ff @(posedge tck) begin
    case (state)
      CAPTURE_IR: ir_shift <= 8'h01;
      SHIFT_IR:   ir_shift <= (ir_shift >> 1) | (8'(tdi) << (ir_length - 1));
      CAPTURE_DR: dr_shift <= select_idcode ? idcode : 32'h0;
      SHIFT_DR:   dr_shift <= select_idcode ? {tdi, dr_shift[31:1]} : {31'h0, tdi};
      default:    ;
    endcase
  end

  // Instruction, updated on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= idcode_instruction;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= idcode_instruction;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
