// IEEE 1149.1 TAP with IDCODE, BYPASS and the block's scan and MBIST registers.
// trst_n resets the controller and every register directly, with no release
// synchronizer: like the other TAPs on the chain it must act on TMS from the
// first tck edge after release, and TMS held high keeps it in
// Test-Logic-Reset if the release lands close to an edge.
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        test_mode,
  output logic [3:0]  group_enable,
  output logic        mbist_run,
  input  logic [12:0] mbist_status,
  input  logic [3:0]  revision
);

  // Controller states, in the standard's encoding
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0]  IR_IDCODE        = 4'b0010;
  localparam logic [3:0]  IR_SCAN_MODE     = 4'b1000;
  localparam logic [3:0]  IR_GROUP_SELECT  = 4'b1001;
  localparam logic [3:0]  IR_MBIST_CONTROL = 4'b1010;
  localparam logic [3:0]  IR_MBIST_STATUS  = 4'b1011;
  // Part number 0xCE50, manufacturer 0x000; the version field is the
  // metal-programmable revision
  localparam logic [27:0] IDCODE_PART      = 28'hCE5_0001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Data registers share one shift register; its length follows the instruction
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:        dr_shift <= {revision, IDCODE_PART};
        IR_SCAN_MODE:     dr_shift <= {31'b0, test_mode};
        IR_GROUP_SELECT:  dr_shift <= {28'b0, group_enable};
        IR_MBIST_CONTROL: dr_shift <= {31'b0, mbist_run};
        IR_MBIST_STATUS:  dr_shift <= {19'b0, mbist_status};
        default:          dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift       <= {tdi, dr_shift[31:1]};
        IR_GROUP_SELECT: dr_shift[3:0]  <= {tdi, dr_shift[3:1]};
        IR_MBIST_STATUS: dr_shift[12:0] <= {tdi, dr_shift[12:1]};
        default:         dr_shift[0]    <= tdi;
      endcase
    end
  end

  // Update registers, loaded on the falling edge in Update-DR
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode    <= 1'b0;
      group_enable <= 4'b1111;
      mbist_run    <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode    <= 1'b0;
      group_enable <= 4'b1111;
      mbist_run    <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (instruction == IR_SCAN_MODE) begin
        test_mode <= dr_shift[0];
      end
      if (instruction == IR_GROUP_SELECT) begin
        group_enable <= dr_shift[3:0];
      end
      if (instruction == IR_MBIST_CONTROL) begin
        mbist_run <= dr_shift[0];
      end
    end
  end

  // Test data output on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= (state == SHIFT_IR) ? ir_shift[0] : (state == SHIFT_DR) & dr_shift[0];
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

endmodule
