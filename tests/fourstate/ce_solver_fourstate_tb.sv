// Four-state check of ce_solver: no control output is unknown once the resets
// have acted, and scan_out is 0 in scan mode, since the RTL has no chains
`timescale 1ns / 1ps

module ce_solver_fourstate_tb;

  localparam [4:0] BLOCK_ID = 5'd13;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg jtag_tck = 1'b0;

  always #0.5555 clk = ~clk;
  always #4 ring_clk = ~ring_clk;
  always #5 jtag_tck = ~jtag_tck;

  reg          rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg          jtag_trst_n = 1'b0;
  reg          cov_valid = 1'b0;
  reg  [63:0]  cov_data = 64'h0;
  reg          cov_last = 1'b0;
  reg          tap_ready = 1'b1;
  reg          ring_in_valid = 1'b0;
  reg  [47:0]  ring_in_data = 48'h0;
  reg          jtag_tms = 1'b1;
  reg          jtag_tdi = 1'b0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'h0;
  wire         cov_ready;
  wire         tap_valid;
  wire [127:0] tap_data;
  wire         tap_last;
  wire [7:0]   tap_exponent;
  wire [2:0]   tap_config;
  wire [3:0]   tap_output;
  wire [1:0]   tap_status;
  wire         ring_out_valid;
  wire [47:0]  ring_out_data;
  wire         jtag_tdo;
  wire         jtag_tdo_en;
  wire [15:0]  scan_out;

  ce_solver dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cov_valid      (cov_valid),
    .cov_ready      (cov_ready),
    .cov_data       (cov_data),
    .cov_last       (cov_last),
    .tap_valid      (tap_valid),
    .tap_ready      (tap_ready),
    .tap_data       (tap_data),
    .tap_last       (tap_last),
    .tap_exponent   (tap_exponent),
    .tap_config     (tap_config),
    .tap_output     (tap_output),
    .tap_status     (tap_status),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_block_id  (BLOCK_ID),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .jtag_tck       (jtag_tck),
    .jtag_trst_n    (jtag_trst_n),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .jtag_tdo_en    (jtag_tdo_en),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Control outputs, judged on every edge of their own clock once armed
  integer unknowns = 0;
  integer tap_beats = 0;
  reg     core_armed = 1'b0;
  reg     ring_armed = 1'b0;
  reg     tap_armed = 1'b0;

  task report(input [8*24-1:0] name, input value_unknown);
    begin
      if (value_unknown) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10) $display("FOURSTATE unknown %0s at %0t", name, $time);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      report("cov_ready", ^cov_ready === 1'bx);
      report("tap_valid", ^tap_valid === 1'bx);
      report("scan_out", ^scan_out === 1'bx);
      if (tap_valid === 1'b1 && tap_ready === 1'b1) tap_beats = tap_beats + 1;
      if (tap_valid === 1'b1) begin
        report("tap_last", ^tap_last === 1'bx);
        report("tap_config", ^tap_config === 1'bx);
        report("tap_output", ^tap_output === 1'bx);
        report("tap_status", ^tap_status === 1'bx);
      end
    end
  end

  // In scan mode the RTL's scan_out is 0: the chains are stitched in the
  // flow (interface, section "Ports"). Judged on every edge of clk and
  // jtag_tck while scan_judged is high.
  reg     scan_judged = 1'b0;
  integer scan_samples = 0;
  integer scan_misses = 0;

  task scan_out_sample;
    begin
      scan_samples = scan_samples + 1;
      if (scan_out !== 16'h0) begin
        scan_misses = scan_misses + 1;
        if (scan_misses <= 10) $display("FOURSTATE scan_out %h in scan mode at %0t", scan_out, $time);
      end
    end
  endtask

  always @(negedge clk) if (scan_judged) scan_out_sample;
  always @(posedge jtag_tck) if (scan_judged) scan_out_sample;

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      report("ring_out_valid", ^ring_out_valid === 1'bx);
      if (ring_out_valid === 1'b1) report("ring_out_data kind", ^ring_out_data[47:40] === 1'bx);
    end
  end

  always @(posedge jtag_tck) begin
    if (tap_armed) begin
      report("jtag_tdo_en", ^jtag_tdo_en === 1'bx);
      report("jtag_tdo", ^jtag_tdo === 1'bx);
    end
  end

  // First solve of the N = 1, M = 1 case, read with the cases' record format
  reg [127:0] words [0:16383];
  integer     record;

  task cov_beat(input last, input [63:0] data);
    begin
      @(negedge clk);
      cov_valid = 1'b1;
      cov_data = data;
      cov_last = last;
      @(posedge clk);
      while (cov_ready !== 1'b1) @(posedge clk);
      @(negedge clk);
      cov_valid = 1'b0;
    end
  endtask

  task ring_write(input [7:0] address, input [31:0] data);
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = {2'd0, 1'b0, BLOCK_ID, address, data};
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      repeat (30) @(negedge ring_clk);
    end
  endtask

  task jtag_cycle(input tms);
    begin
      @(negedge jtag_tck);
      jtag_tms = tms;
    end
  endtask

  // From Run-Test/Idle, one IR or DR scan of length bits back to
  // Run-Test/Idle; captured holds TDO as each bit is shifted out
  reg [31:0] captured;

  task jtag_scan(input is_ir, input integer length, input [31:0] data);
    integer bit_index;
    begin
      jtag_cycle(1'b1);
      if (is_ir) jtag_cycle(1'b1);
      jtag_cycle(1'b0);
      jtag_cycle(1'b0);
      captured = 32'h0;
      for (bit_index = 0; bit_index < length; bit_index = bit_index + 1) begin
        @(negedge jtag_tck);
        jtag_tms = (bit_index == length - 1);
        jtag_tdi = data[bit_index];
        @(posedge jtag_tck);
        captured[bit_index] = jtag_tdo;
      end
      jtag_cycle(1'b1);
      jtag_cycle(1'b0);
    end
  endtask

  integer index;
  reg     skip_reset;
  reg     done;

  // A design stuck on an unknown ready still ends with a verdict
  initial begin
    #40000;
    $display("FOURSTATE FAIL time-out, %0d unknown control values", unknowns);
    $finish;
  end

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) rst_n = 1'b1;
    $readmemh("tests/cases/solve_sizes.hex", words);

    // Resets, each held well beyond its minimum
    #25;
    jtag_trst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    core_armed = 1'b1;
    ring_armed = 1'b1;
    tap_armed = 1'b1;

    // IDCODE scan, so that TDO and its enable move
    fork
      begin
        jtag_cycle(1'b0);
        jtag_cycle(1'b1);
        jtag_cycle(1'b0);
        jtag_cycle(1'b0);
        for (index = 0; index < 32; index = index + 1) jtag_cycle(index == 31);
        jtag_cycle(1'b1);
        jtag_cycle(1'b0);
      end
      begin
        // Kernel load, CONFIG_c write and the message of the first solve
        record = 0;
        done = 1'b0;
        while (!done && words[4 * record] != 128'd0) begin
          case (words[4 * record])
            128'd1: ring_write(words[4 * record + 1][7:0], words[4 * record + 2][31:0]);
            128'd2: cov_beat(words[4 * record + 1][0], words[4 * record + 2][63:0]);
            128'd4: done = 1'b1;
            default: ;
          endcase
          record = record + 1;
        end
      end
    join

    // Taps of that solve
    repeat (6000) @(negedge clk);

    // Scan mode through the TAP (SCAN_MODE = 1, read back), then 200
    // jtag_tck cycles in Run-Test/Idle with scan_en and scan_in random
    jtag_scan(1'b1, 4, 32'h8);
    jtag_scan(1'b0, 1, 32'h1);
    jtag_scan(1'b0, 1, 32'h1);
    if (captured[0] !== 1'b1) $display("FOURSTATE SCAN_MODE reads %b, not 1", captured[0]);
    scan_judged = 1'b1;
    for (index = 0; index < 200; index = index + 1) begin
      @(negedge jtag_tck);
      scan_en = $random;
      scan_in = $random;
    end
    scan_judged = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;

    if (tap_beats == 0) $display("FOURSTATE FAIL no tap beat came out");
    else if (captured[0] !== 1'b1) $display("FOURSTATE FAIL scan mode not entered");
    else if (scan_samples == 0) $display("FOURSTATE FAIL scan_out not sampled in scan mode");
    else if (scan_misses != 0)
      $display("FOURSTATE FAIL scan_out not 0 in %0d of %0d samples in scan mode", scan_misses, scan_samples);
    else if (unknowns == 0)
      $display("FOURSTATE PASS after %0d tap beats, scan_out 0 in %0d samples in scan mode", tap_beats, scan_samples);
    else $display("FOURSTATE FAIL %0d unknown control values", unknowns);
    $finish;
  end

endmodule
