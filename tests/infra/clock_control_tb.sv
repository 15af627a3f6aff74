// Unit testbench for clock_control driven through jtag_tap, as in the top
`timescale 1ns / 1ps

module clock_control_tb;

  logic       clk = 1'b0;
  logic       tck = 1'b0;
  logic       trst_n = 1'b0;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       tdo;
  logic       tdo_en;
  logic       test_mode_tck;
  logic [3:0] group_enable_tck;
  logic       mbist_run;
  logic       scan_en = 1'b0;
  logic [3:0] group_clk;
  logic       test_mode;
  logic [3:0] revision = 4'h7;
  int         errors = 0;

  always #0.5555 clk = ~clk;
  always #5 tck = ~tck;

  jtag_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .test_mode    (test_mode_tck),
    .group_enable (group_enable_tck),
    .mbist_run    (mbist_run),
    .mbist_status (13'h0000),
    .revision     (revision)
  );

  clock_control u_dut (
    .clk              (clk),
    .tck              (tck),
    .trst_n           (trst_n),
    .test_mode_tck    (test_mode_tck),
    .group_enable_tck (group_enable_tck),
    .scan_en          (scan_en),
    .group_clk        (group_clk),
    .test_mode        (test_mode)
  );

  // Pulse width monitor: no high or low phase shorter than half a clk period
  realtime last_edge [4];
  realtime shortest = 1.0e9;
  bit      watch_width = 1'b0;
  int      pulses [4] = '{0, 0, 0, 0};

  for (genvar g = 0; g < 4; g++) begin : g_monitor
    always @(group_clk[g]) begin
      if (watch_width && $realtime - last_edge[g] < shortest) begin
        shortest = $realtime - last_edge[g];
      end
      last_edge[g] = $realtime;
      if (group_clk[g] === 1'b1) begin
        pulses[g]++;
      end
    end
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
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

  // Shift one register from Run-Test/Idle and return to it. The call ends
  // just after the falling edge in Update.
  task automatic scan(input logic ir, input int length, input logic [31:0] value);
    clock_tms(1'b1);
    if (ir) begin
      clock_tms(1'b1);
    end
    clock_tms(1'b0);
    clock_tms(1'b0);
    for (int i = 0; i < length; i++) begin
      @(negedge tck);
      tms = (i == length - 1);
      tdi = value[i];
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
    #1;
  endtask

  // IDCODE, selected in Test-Logic-Reset: one DR scan from there, back to
  // Run-Test/Idle, TDO taken on each rising edge in Shift-DR
  task automatic read_idcode(output logic [31:0] value);
    clock_tms(1'b0);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    for (int i = 0; i < 32; i++) begin
      @(negedge tck);
      tms = (i == 31);
      @(posedge tck);
      value[i] = tdo;
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
    #1;
  endtask

  task automatic write_register(input logic [3:0] code, input int length, input logic [31:0] value);
    scan(1'b1, 4, {28'b0, code});
    @(negedge tck);
    scan(1'b0, length, value);
  endtask

  // Groups pulsed on each rising edge of tck, sampled within its high phase
  function automatic logic [3:0] expected_pattern(input logic shift, input int phase, input logic [3:0] enabled);
    if (shift) begin
      return enabled & (4'b0001 << phase);
    end
    return (phase == 0) ? enabled : 4'b0000;
  endfunction

  task automatic check_edges(input string what, input int count, input int first_phase,
                             input logic shift, input logic [3:0] enabled);
    for (int e = 0; e < count; e++) begin
      int phase;
      phase = (first_phase + e) % 4;
      @(posedge tck);
      #1;
      check($sformatf("%s edge %0d phase %0d", what, e, phase), {28'b0, group_clk},
            {28'b0, expected_pattern(shift, phase, enabled)});
    end
  endtask

  task automatic count_func_pulses(input string what);
    int start_count [4];
    start_count = pulses;
    #111.1;
    for (int g = 0; g < 4; g++) begin
      if (pulses[g] - start_count[g] < 99 || pulses[g] - start_count[g] > 101) begin
        $error("%s: group %0d pulsed %0d times in 100 clk periods", what, g, pulses[g] - start_count[g]);
        errors++;
      end
    end
  endtask

  initial begin
    #20 trst_n = 1'b1;
    clock_tms(1'b0);
    #50;

    // Functional mode: clk on every group
    watch_width = 1'b1;
    check("test_mode in func", {31'b0, test_mode}, 32'd0);
    count_func_pulses("func after TRST");

    // Enter scan mode with scan_en high; phase 0 is the third rising edge
    // after the falling edge in Update-DR
    scan_en = 1'b1;
    write_register(4'b1000, 1, 1);
    check("test_mode after SCAN_MODE", {31'b0, test_mode}, 32'd1);
    check_edges("entry", 2, 0, 1'b1, 4'b0000);
    check_edges("shift", 12, 0, 1'b1, 4'b1111);

    // scan_en changed just after the phase 3 edge: a capture frame follows
    scan_en = 1'b0;
    check_edges("capture", 4, 0, 1'b0, 4'b1111);

    // A change in the middle of a frame waits for the frame boundary
    check_edges("capture before change", 2, 0, 1'b0, 4'b1111);
    scan_en = 1'b1;
    check_edges("capture after change", 2, 2, 1'b0, 4'b1111);
    check_edges("shift after capture", 4, 0, 1'b1, 4'b1111);
    check_edges("shift before change", 1, 0, 1'b1, 4'b1111);
    scan_en = 1'b0;
    check_edges("shift after change", 3, 1, 1'b1, 4'b1111);
    check_edges("capture again", 4, 0, 1'b0, 4'b1111);
    scan_en = 1'b1;
    check_edges("shift again", 4, 0, 1'b1, 4'b1111);

    // Leave scan mode: clk returns to every group
    write_register(4'b1000, 1, 0);
    check("test_mode after exit", {31'b0, test_mode}, 32'd0);
    repeat (4) @(posedge tck);
    count_func_pulses("func after exit");

    // GROUP_SELECT 1010: groups 0 and 2 never pulse
    write_register(4'b1001, 4, 4'b1010);
    count_func_pulses("func with GROUP_SELECT");
    scan_en = 1'b1;
    write_register(4'b1000, 1, 1);
    check_edges("entry with groups 1 and 3", 2, 0, 1'b1, 4'b0000);
    check_edges("shift groups 1 and 3", 8, 0, 1'b1, 4'b1010);
    scan_en = 1'b0;
    check_edges("capture groups 1 and 3", 4, 0, 1'b0, 4'b1010);
    scan_en = 1'b1;
    check_edges("shift after capture, groups 1 and 3", 4, 0, 1'b1, 4'b1010);

    // TRST leaves scan mode at once; the pulse it cuts is not judged
    watch_width = 1'b0;
    @(negedge tck);
    #2 trst_n = 1'b0;
    #7 trst_n = 1'b1;
    tms = 1'b1;
    #20;
    watch_width = 1'b1;
    check("test_mode after TRST", {31'b0, test_mode}, 32'd0);
    count_func_pulses("func after TRST in scan mode");

    // The TAP's IDCODE carries the revision input (4'h7 here) in bits 31:28
    begin
      logic [31:0] idcode;
      read_idcode(idcode);
      check("IDCODE with revision 7", idcode, 32'h7CE5_0001);
      check("test_mode after the IDCODE scan", {31'b0, test_mode}, 32'd0);
    end

    if (shortest < 0.55) begin
      $error("group clock pulse of %0.3f ns", shortest);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "clock_control_tb: %0d errors", errors);
    end
    $display("clock_control_tb PASS (shortest phase %0.3f ns)", shortest);
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "clock_control_tb: watchdog");
  end

endmodule
