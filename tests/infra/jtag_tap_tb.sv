// Unit testbench for jtag_tap on a daisy chain between two neighbours
`timescale 1ns / 1ps

module jtag_tap_tb;

  // IDCODE is {revision, 28'hCE5_0001}. The revision starts at 4'hD, which
  // differs from the shipped 2 in every bit, and moves to 2 later, so each
  // bit of the version field is seen at 0 and at 1.
  localparam logic [27:0] DUT_PART = 28'hCE5_0001;
  localparam logic [31:0] IN_ID  = 32'h4BA0_0477;
  localparam logic [31:0] OUT_ID = 32'h0490_1001;
  localparam int          IN_IR  = 5;
  localparam int          OUT_IR = 8;

  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b0;
  logic        tdi = 1'b0;
  logic        chain_tdo;
  logic        in_tdo;
  logic        dut_tdo;
  logic        dut_tdo_en;
  logic        test_mode;
  logic [3:0]  group_enable;
  logic        mbist_run;
  logic [12:0] mbist_status = 13'h1ABC;
  logic [3:0]  revision = 4'hD;
  logic [31:0] DUT_ID;
  int          errors = 0;

  always #5 tck = ~tck;

  assign DUT_ID = {revision, DUT_PART};

  // Chain: tdi -> in neighbour -> dut -> out neighbour -> tdo
  jtag_neighbour u_in (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (in_tdo),
    .ir_length          (IN_IR),
    .idcode             (IN_ID),
    .idcode_instruction (8'h01)
  );

  jtag_tap u_dut (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (in_tdo),
    .tdo          (dut_tdo),
    .tdo_en       (dut_tdo_en),
    .test_mode    (test_mode),
    .group_enable (group_enable),
    .mbist_run    (mbist_run),
    .mbist_status (mbist_status),
    .revision     (revision)
  );

  jtag_neighbour u_out (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (dut_tdo),
    .tdo                (chain_tdo),
    .ir_length          (OUT_IR),
    .idcode             (OUT_ID),
    .idcode_instruction (8'h02)
  );

  // The DUT drives TDO only in its shift states
  logic dut_shifting = 1'b0;
  int   enable_errors = 0;

  always @(posedge tck) begin
    if (trst_n && dut_tdo_en !== dut_shifting) begin
      enable_errors++;
    end
  end

  task automatic check(input string what, input logic [127:0] seen, input logic [127:0] expected);
    if (seen !== expected) begin
      $error("%s: got %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic clock_tms(input logic value);
    @(negedge tck);
    tms = value;
    tdi = 1'b0;
  endtask

  // Scan from Run-Test/Idle back to Run-Test/Idle, LSB first
  task automatic scan(input logic ir, input int length, input logic [127:0] data_in,
                      output logic [127:0] data_out);
    clock_tms(1'b1);
    if (ir) begin
      clock_tms(1'b1);
    end
    clock_tms(1'b0);
    clock_tms(1'b0);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      @(negedge tck);
      tms = (i == length - 1);
      tdi = data_in[i];
      dut_shifting = 1'b1;
      @(posedge tck);
      data_out[i] = chain_tdo;
    end
    clock_tms(1'b1);
    dut_shifting = 1'b0;
    clock_tms(1'b0);
    @(negedge tck);
  endtask

  // Neighbours in BYPASS (all ones), the DUT on the given instruction
  task automatic load_instruction(input logic [3:0] code, output logic [127:0] captured);
    scan(1'b1, IN_IR + 4 + OUT_IR, {{IN_IR{1'b1}}, code, {OUT_IR{1'b1}}}, captured);
  endtask

  // One DR scan with both neighbours in BYPASS
  task automatic dut_dr(input int length, input logic [127:0] value, output logic [127:0] result);
    logic [127:0] raw;
    scan(1'b0, length + 2, {1'b0, value[125:0], 1'b0}, raw);
    // The out neighbour's bypass bit leads, the DUT's bits follow
    result = (raw >> 1) & ((128'd1 << length) - 1);
  endtask

  localparam logic [3:0] BYPASS_CODES [4] = '{4'b0000, 4'b0101, 4'b1100, 4'b1111};

  logic [127:0] result;
  logic [127:0] captured;

  initial begin
    // TRST released in the low phase, TMS = 0 on the very first edge
    #23;
    @(negedge tck);
    #2 trst_n = 1'b1;
    tms = 1'b0;

    // One TMS = 0 edge puts every TAP in Run-Test/Idle with IDCODE selected
    scan(1'b0, 96, '0, result);
    check("IDCODE chain after TRST", result[95:0], {IN_ID, DUT_ID, OUT_ID});

    // Instruction capture values
    load_instruction(4'b1111, captured);
    check("IR capture", captured[IN_IR+4+OUT_IR-1:0], {5'b00001, 4'b0001, 8'h01});

    // IDCODE through bypassed neighbours
    load_instruction(4'b0010, captured);
    dut_dr(32, '0, result);
    check("IDCODE in chain", result[31:0], DUT_ID);
    check("IDCODE version field", result[31:28], 4'hD);
    check("IDCODE part and manufacturer", result[27:0], 28'hCE5_0001);
    $display("jtag_tap_tb: IDCODE %h for revision %h", result[31:0], revision);

    // The version field follows the revision input at the next capture
    revision = 4'h2;
    dut_dr(32, '0, result);
    check("IDCODE for revision 2", result[31:0], 32'h2CE5_0001);
    $display("jtag_tap_tb: IDCODE %h for revision %h", result[31:0], revision);
    revision = 4'h5;
    dut_dr(32, '0, result);
    check("IDCODE for revision 5", result[31:0], 32'h5CE5_0001);

    // GROUP_SELECT write and read back
    check("GROUP_SELECT reset", group_enable, 4'b1111);
    load_instruction(4'b1001, captured);
    dut_dr(4, 4'b0101, result);
    check("GROUP_SELECT capture", result[3:0], 4'b1111);
    check("GROUP_SELECT update", group_enable, 4'b0101);
    dut_dr(4, 4'b0110, result);
    check("GROUP_SELECT read back", result[3:0], 4'b0101);
    check("GROUP_SELECT second update", group_enable, 4'b0110);

    // SCAN_MODE and MBIST_CONTROL
    load_instruction(4'b1000, captured);
    dut_dr(1, 1'b1, result);
    check("SCAN_MODE capture", result[0], 1'b0);
    check("SCAN_MODE update", test_mode, 1'b1);
    load_instruction(4'b1010, captured);
    check("SCAN_MODE kept over IR scan", test_mode, 1'b1);
    dut_dr(1, 1'b1, result);
    check("MBIST_CONTROL update", mbist_run, 1'b1);
    dut_dr(1, 1'b0, result);
    check("MBIST_CONTROL read back", result[0], 1'b1);
    check("MBIST_CONTROL cleared", mbist_run, 1'b0);

    // MBIST_STATUS is read only
    load_instruction(4'b1011, captured);
    dut_dr(13, 13'h0000, result);
    check("MBIST_STATUS capture", result[12:0], 13'h1ABC);
    mbist_status = 13'h0543;
    dut_dr(13, 13'h1FFF, result);
    check("MBIST_STATUS second capture", result[12:0], 13'h0543);

    // Unused codes select BYPASS
    for (int k = 0; k < 4; k++) begin
      load_instruction(BYPASS_CODES[k], captured);
      scan(1'b0, 8, 8'b1011_0110, result);
      check($sformatf("BYPASS %b", BYPASS_CODES[k]), result[7:0], {5'b10110, 3'b000});
    end

    // Five TMS ones reach Test-Logic-Reset and clear the test registers
    load_instruction(4'b1001, captured);
    dut_dr(4, 4'b0011, result);
    check("GROUP_SELECT before reset", group_enable, 4'b0011);
    repeat (5) clock_tms(1'b1);
    check("test_mode after TLR", test_mode, 1'b0);
    check("group_enable after TLR", group_enable, 4'b1111);
    clock_tms(1'b0);
    @(negedge tck);
    scan(1'b0, 96, '0, result);
    check("IDCODE after TLR", result[95:0], {IN_ID, DUT_ID, OUT_ID});

    // TRST in the middle of a DR scan
    load_instruction(4'b1000, captured);
    dut_dr(1, 1'b1, result);
    check("SCAN_MODE before TRST", test_mode, 1'b1);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    clock_tms(1'b0);
    dut_shifting = 1'b1;
    repeat (2) clock_tms(1'b0);
    #2 trst_n = 1'b0;
    dut_shifting = 1'b0;
    #1;
    check("test_mode in TRST", test_mode, 1'b0);
    check("tdo_en in TRST", dut_tdo_en, 1'b0);
    @(negedge tck);
    #3 trst_n = 1'b1;
    tms = 1'b0;
    scan(1'b0, 96, '0, result);
    check("IDCODE after second TRST", result[95:0], {IN_ID, DUT_ID, OUT_ID});

    // TRST released with TMS high keeps Test-Logic-Reset
    #2 trst_n = 1'b0;
    #10 trst_n = 1'b1;
    tms = 1'b1;
    repeat (3) @(posedge tck);
    clock_tms(1'b0);
    @(negedge tck);
    scan(1'b0, 96, '0, result);
    check("IDCODE after TRST with TMS high", result[95:0], {IN_ID, DUT_ID, OUT_ID});

    if (enable_errors != 0) begin
      $error("tdo_en differed from the shift states on %0d edges", enable_errors);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "jtag_tap_tb: %0d errors", errors);
    end
    $display("jtag_tap_tb PASS");
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "jtag_tap_tb: watchdog");
  end

endmodule
