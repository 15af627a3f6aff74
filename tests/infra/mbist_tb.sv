// Unit testbench for mbist with the ten memory wrappers and the macro models
`timescale 1ns / 1ps

module mbist_tb;

  logic             clk = 1'b0;
  logic             tck = 1'b0;
  logic             rst_n = 1'b0;
  logic             trst_n = 1'b0;
  logic             run_tck = 1'b0;
  logic             core_idle = 1'b1;
  logic [12:0]      status_tck;
  logic             active;
  logic             clear;
  logic [9:0]       mem_ce;
  logic [9:0]       mem_we;
  logic [7:0]       mem_addr;
  logic [63:0]      mem_wdata;
  logic [9:0][63:0] mem_rdata;
  logic [9:0][63:0] rdata;
  int               errors = 0;
  int               clears = 0;

  always #0.5555 clk = ~clk;
  always #5 tck = ~tck;

  mbist u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .run_tck    (run_tck),
    .status_tck (status_tck),
    .tck        (tck),
    .trst_n     (trst_n),
    .core_idle  (core_idle),
    .active     (active),
    .clear      (clear),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_rdata  (mem_rdata)
  );

  // Functional ports idle: word 0 is read so a missing MBIST select shows
  for (genvar m = 0; m < 7; m++) begin : g_sram
    sram_256x64 u_ram (
      .clk          (clk),
      .test_mode    (1'b0),
      .ce           (1'b1),
      .we           (1'b0),
      .addr         (8'h00),
      .wdata        (64'h0),
      .rdata        (rdata[m]),
      .mbist_active (active),
      .mbist_ce     (mem_ce[m]),
      .mbist_we     (mem_we[m]),
      .mbist_addr   (mem_addr),
      .mbist_wdata  (mem_wdata),
      .mbist_rdata  (mem_rdata[m])
    );
  end

  sram_128x64 u_kernel (
    .clk          (clk),
    .test_mode    (1'b0),
    .ce           (1'b1),
    .we           (1'b0),
    .addr         (7'h00),
    .wdata        (64'h0),
    .rdata        (rdata[7]),
    .mbist_active (active),
    .mbist_ce     (mem_ce[7]),
    .mbist_we     (mem_we[7]),
    .mbist_addr   (mem_addr[6:0]),
    .mbist_wdata  (mem_wdata),
    .mbist_rdata  (mem_rdata[7])
  );

  for (genvar m = 8; m < 10; m++) begin : g_work
    regfile_128x64 u_ram (
      .clk          (clk),
      .test_mode    (1'b0),
      .ren          (1'b1),
      .raddr        (7'h00),
      .rdata        (rdata[m]),
      .wen          (1'b0),
      .waddr        (7'h00),
      .wdata        (64'h0),
      .mbist_active (active),
      .mbist_ce     (mem_ce[m]),
      .mbist_we     (mem_we[m]),
      .mbist_addr   (mem_addr[6:0]),
      .mbist_wdata  (mem_wdata),
      .mbist_rdata  (mem_rdata[m])
    );
  end

  always @(posedge clk) begin
    clears += int'(clear);
  end

  // Status coherence on the TAP side: while done is seen high, no other
  // field may change
  logic [12:0] status_at_done = '0;
  logic        done_previous = 1'b0;

  always @(posedge tck) begin
    if (trst_n) begin
      if (status_tck[0] && done_previous && status_tck[12:3] != status_at_done[12:3]) begin
        $error("status changed while done: %h after %h", status_tck, status_at_done);
        errors++;
      end
      if (status_tck[0] && !done_previous) begin
        status_at_done = status_tck;
      end
      done_previous = status_tck[0];
    end
  end

  // The same rule at the synchronizer input: done never changes on the
  // cycle another field changes
  logic [12:0] status_core;
  logic [12:0] status_core_previous = '0;

  assign status_core = u_dut.u_status_sync.d;

  always @(posedge clk) begin
    if (rst_n && status_core[0] != status_core_previous[0]
        && status_core[12:1] != status_core_previous[12:1]) begin
      $error("done changed with other status fields: %h after %h", status_core, status_core_previous);
      errors++;
    end
    status_core_previous <= status_core;
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $error("%s: got %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic set_run(input logic value);
    @(negedge tck);
    run_tck = value;
  endtask

  task automatic request_test();
    set_run(1'b0);
    repeat (2) @(negedge tck);
    set_run(1'b1);
  endtask

  // A test must be seen to start (done low) and then to end
  task automatic wait_done(input string what);
    int waited = 0;
    while (status_tck[0] && waited < 10) begin
      @(posedge tck);
      waited++;
    end
    waited = 0;
    while (!status_tck[0] && waited < 1000) begin
      @(posedge tck);
      waited++;
    end
    if (!status_tck[0]) begin
      $error("%s: done not seen", what);
      errors++;
    end
    repeat (2) @(posedge tck);
  endtask

  // status = {fail_map, refused, pass, done}
  initial begin
    #20;
    trst_n = 1'b1;
    #10;
    rst_n = 1'b1;
    repeat (5) @(posedge tck);
    check("status after reset", {19'b0, status_tck}, 32'h0);

    // A clean test
    request_test();
    wait (active);
    repeat (2) @(posedge clk);
    #0.1;
    check("clear pulse", 32'(clears), 32'd1);
    wait_done("first test");
    check("status after a clean test", {19'b0, status_tck}, {19'b0, 10'b0, 1'b0, 1'b1, 1'b1});
    check("active after the test", {31'b0, active}, 32'd0);

    // Refused while the core is busy; the earlier result stays
    core_idle = 1'b0;
    request_test();
    repeat (6) @(posedge tck);
    check("active when refused", {31'b0, active}, 32'd0);
    check("status when refused", {19'b0, status_tck}, {19'b0, 10'b0, 1'b1, 1'b1, 1'b1});
    core_idle = 1'b1;

    // Stuck bits in ws_bank3 (stuck at 0) and work_ram1 (stuck at 1)
    force g_sram[3].u_ram.u_macro.rd_out[17] = 1'b0;
    force g_work[9].u_ram.u_macro.rdata_out[63] = 1'b1;
    request_test();
    repeat (6) @(posedge tck);
    check("refused cleared by an accepted request", {31'b0, status_tck[2]}, 32'd0);
    wait_done("faulty test");
    check("status with two faults", {19'b0, status_tck}, {19'b0, 10'b10_0000_1000, 1'b0, 1'b0, 1'b1});
    release g_sram[3].u_ram.u_macro.rd_out[17];
    release g_work[9].u_ram.u_macro.rdata_out[63];

    // A stuck bit in xcorr_ram shows in its own bit of the map
    force g_sram[6].u_ram.u_macro.rd_out[0] = 1'b1;
    request_test();
    wait_done("xcorr fault");
    check("status with an xcorr fault", {19'b0, status_tck}, {19'b0, 10'b00_0100_0000, 1'b0, 1'b0, 1'b1});
    release g_sram[6].u_ram.u_macro.rd_out[0];

    // A request during a test is refused and the test goes on
    request_test();
    repeat (20) @(posedge tck);
    request_test();
    wait_done("test with a second request");
    check("status after a second request", {19'b0, status_tck}, {19'b0, 10'b0, 1'b1, 1'b1, 1'b1});

    // Core reset in the middle of a test aborts it
    request_test();
    repeat (20) @(posedge tck);
    check("active before core reset", {31'b0, active}, 32'd1);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    check("active in core reset", {31'b0, active}, 32'd0);
    rst_n = 1'b1;
    repeat (4) @(posedge tck);
    check("status after core reset", {19'b0, status_tck}, 32'h0);

    // The run bit was left high: no start after the reset
    repeat (20) @(posedge tck);
    check("no start from a run bit left high", {31'b0, active}, 32'd0);

    // An access in the first cycle after reset: a new request starts at once
    set_run(1'b0);
    repeat (2) @(negedge tck);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    set_run(1'b1);
    wait_done("test after reset");
    check("status of the test after reset", {19'b0, status_tck}, {19'b0, 10'b0, 1'b0, 1'b1, 1'b1});

    if (errors != 0) begin
      $fatal(1, "mbist_tb: %0d errors", errors);
    end
    $display("mbist_tb PASS");
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "mbist_tb: watchdog");
  end

endmodule
