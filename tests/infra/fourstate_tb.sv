// Four-state check of the ring, TAP, MBIST and clock units: no control
// output is unknown once the three resets have acted
`timescale 1ns / 1ps

module fourstate_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg tck = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg trst_n = 1'b0;
  integer errors = 0;

  always #0.5555 clk = ~clk;
  always #4 ring_clk = ~ring_clk;
  always #5 tck = ~tck;

  wire        core_clk;
  wire [3:0]  group_clk;
  wire        test_mode;
  wire        test_mode_tck;
  wire [3:0]  group_enable_tck;
  wire        core_rst_n;
  wire        tdo;
  wire        tdo_en;
  wire        mbist_run;
  wire [12:0] mbist_status;
  wire        ring_out_valid;
  wire [47:0] ring_out_data;
  wire [255:0] cfg_solve;
  wire        error_clear;
  wire        cfg_clear_warm;
  wire        active;
  wire        clear;
  wire [9:0]  mem_ce;
  wire [9:0]  mem_we;
  wire [7:0]  mem_addr;
  wire [63:0] mem_wdata;
  wire [639:0] mem_rdata;
  wire [63:0] rdata [0:9];

  clock_control u_clock_control (
    .clk              (clk),
    .tck              (tck),
    .trst_n           (trst_n),
    .test_mode_tck    (test_mode_tck),
    .group_enable_tck (group_enable_tck),
    .scan_en          (1'b0),
    .group_clk        (group_clk),
    .test_mode        (test_mode)
  );

  assign core_clk = group_clk[0];

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  jtag_tap u_jtag_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .test_mode    (test_mode_tck),
    .group_enable (group_enable_tck),
    .mbist_run    (mbist_run),
    .mbist_status (mbist_status),
    .revision     (4'h2)
  );

  ring_if u_ring_if (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_block_id   (5'd3),
    .ring_in_valid   (1'b0),
    .ring_in_data    (48'h0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (core_clk),
    .core_rst_n      (core_rst_n),
    .lanes           (4'd3),
    .revision        (4'h2),
    .status_word     (32'h0),
    .solve_count     (16'h0),
    .error_count     (16'h0),
    .breakdown_count (16'h0),
    .error_clear     (error_clear),
    .cfg_solve       (cfg_solve),
    .cfg_clear_warm  (cfg_clear_warm)
  );

  mbist u_mbist (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .run_tck    (mbist_run),
    .status_tck (mbist_status),
    .tck        (tck),
    .trst_n     (trst_n),
    .core_idle  (1'b1),
    .active     (active),
    .clear      (clear),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_rdata  (mem_rdata)
  );

  genvar m;
  generate
    for (m = 0; m < 7; m = m + 1) begin : g_sram
      sram_256x64 u_ram (
        .clk          (core_clk),
        .test_mode    (test_mode),
        .ce           (1'b0),
        .we           (1'b0),
        .addr         (8'h00),
        .wdata        (64'h0),
        .rdata        (rdata[m]),
        .mbist_active (active),
        .mbist_ce     (mem_ce[m]),
        .mbist_we     (mem_we[m]),
        .mbist_addr   (mem_addr),
        .mbist_wdata  (mem_wdata),
        .mbist_rdata  (mem_rdata[64*m +: 64])
      );
    end
  endgenerate

  sram_128x64 u_kernel (
    .clk          (core_clk),
    .test_mode    (test_mode),
    .ce           (1'b0),
    .we           (1'b0),
    .addr         (7'h00),
    .wdata        (64'h0),
    .rdata        (rdata[7]),
    .mbist_active (active),
    .mbist_ce     (mem_ce[7]),
    .mbist_we     (mem_we[7]),
    .mbist_addr   (mem_addr[6:0]),
    .mbist_wdata  (mem_wdata),
    .mbist_rdata  (mem_rdata[64*7 +: 64])
  );

  generate
    for (m = 8; m < 10; m = m + 1) begin : g_work
      regfile_128x64 u_ram (
        .clk          (core_clk),
        .test_mode    (test_mode),
        .ren          (1'b0),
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
        .mbist_rdata  (mem_rdata[64*m +: 64])
      );
    end
  endgenerate

  task check_known(input [8*32-1:0] name, input [511:0] value, input integer width);
    integer i;
    begin
      for (i = 0; i < width; i = i + 1) begin
        if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
          $display("unknown after reset: %0s bit %0d", name, i);
          errors = errors + 1;
          i = width;
        end
      end
    end
  endtask

  // Every output is sampled at several points after the resets end
  initial begin
    #30 trst_n = 1'b1;
    #20 rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) begin
      #37.3;
      check_known("group_clk", {508'b0, group_clk}, 4);
      check_known("test_mode", {511'b0, test_mode}, 1);
      check_known("core_rst_n", {511'b0, core_rst_n}, 1);
      check_known("jtag_tdo", {510'b0, tdo, tdo_en}, 2);
      check_known("tap outputs", {506'b0, test_mode_tck, group_enable_tck, mbist_run}, 6);
      check_known("mbist_status", {499'b0, mbist_status}, 13);
      check_known("ring_out", {463'b0, ring_out_valid, ring_out_data}, 49);
      check_known("cfg_solve", {256'b0, cfg_solve}, 256);
      check_known("ring pulses", {510'b0, error_clear, cfg_clear_warm}, 2);
      check_known("mbist controls", {490'b0, active, clear, mem_ce, mem_we}, 22);
      check_known("mbist address and data", {440'b0, mem_addr, mem_wdata}, 72);
    end
    if (errors != 0) begin
      $display("fourstate_tb FAIL: %0d unknown outputs", errors);
      $finish_and_return(1);
    end
    $display("fourstate_tb PASS");
    $finish;
  end

endmodule
