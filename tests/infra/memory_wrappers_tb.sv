// Unit testbench for the SRAM and register file wrappers
`timescale 1ns / 1ps

module memory_wrappers_tb;

  logic        clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic        ren = 1'b0;
  logic [6:0]  raddr = '0;
  logic        wen = 1'b0;
  logic [6:0]  waddr = '0;
  logic        mbist_active = 1'b0;
  logic        mbist_ce = 1'b0;
  logic        mbist_we = 1'b0;
  logic [7:0]  mbist_addr = '0;
  logic [63:0] mbist_wdata = '0;
  logic [63:0] big_rdata;
  logic [63:0] big_mbist_rdata;
  logic [63:0] small_rdata;
  logic [63:0] small_mbist_rdata;
  logic [63:0] file_rdata;
  logic [63:0] file_mbist_rdata;
  int          errors = 0;

  always #0.5555 clk = ~clk;

  sram_256x64 u_big (
    .clk          (clk),
    .test_mode    (test_mode),
    .ce           (ce),
    .we           (we),
    .addr         (addr),
    .wdata        (wdata),
    .rdata        (big_rdata),
    .mbist_active (mbist_active),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_wdata  (mbist_wdata),
    .mbist_rdata  (big_mbist_rdata)
  );

  sram_128x64 u_small (
    .clk          (clk),
    .test_mode    (test_mode),
    .ce           (ce),
    .we           (we),
    .addr         (addr[6:0]),
    .wdata        (wdata),
    .rdata        (small_rdata),
    .mbist_active (mbist_active),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr[6:0]),
    .mbist_wdata  (mbist_wdata),
    .mbist_rdata  (small_mbist_rdata)
  );

  regfile_128x64 u_file (
    .clk          (clk),
    .test_mode    (test_mode),
    .ren          (ren),
    .raddr        (raddr),
    .rdata        (file_rdata),
    .wen          (wen),
    .waddr        (waddr),
    .wdata        (wdata),
    .mbist_active (mbist_active),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr[6:0]),
    .mbist_wdata  (mbist_wdata),
    .mbist_rdata  (file_mbist_rdata)
  );

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $error("%s: got %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // Inputs change after the falling edge, outputs are read before the next one
  task automatic step();
    @(posedge clk);
    #0.2;
  endtask

  function automatic logic [63:0] pattern(input int index);
    return {32'hA5A5_0000 | 32'(index), ~32'(index)};
  endfunction

  initial begin
    @(negedge clk);

    // Functional writes, then reads with data the cycle after
    for (int a = 0; a < 128; a++) begin
      ce = 1'b1;
      we = 1'b1;
      addr = 8'(a);
      wdata = pattern(a);
      wen = 1'b1;
      waddr = 7'(a);
      step();
    end
    we = 1'b0;
    wen = 1'b0;
    ren = 1'b1;
    for (int a = 0; a < 128; a++) begin
      addr = 8'(a);
      raddr = 7'(a);
      step();
      check("sram_256x64 read", big_rdata, pattern(a));
      check("sram_128x64 read", small_rdata, pattern(a));
      check("regfile_128x64 read", file_rdata, pattern(a));
      check("sram_256x64 MBIST port", big_mbist_rdata, pattern(a));
    end

    // Read data holds while the macro is not accessed
    ce = 1'b0;
    ren = 1'b0;
    addr = 8'd3;
    raddr = 7'd3;
    step();
    step();
    check("sram hold", big_rdata, pattern(127));
    check("regfile hold", file_rdata, pattern(127));

    // Register file: a read of the word written on the same edge is old data
    ren = 1'b1;
    wen = 1'b1;
    raddr = 7'd5;
    waddr = 7'd5;
    wdata = 64'h1111_2222_3333_4444;
    step();
    check("regfile read during write", file_rdata, pattern(5));
    wen = 1'b0;
    step();
    check("regfile read after write", file_rdata, 64'h1111_2222_3333_4444);

    // MBIST takes the macros over from the functional ports
    mbist_active = 1'b1;
    ce = 1'b1;
    we = 1'b1;
    wen = 1'b1;
    ren = 1'b0;
    addr = 8'd7;
    waddr = 7'd7;
    wdata = 64'hFFFF_FFFF_FFFF_FFFF;
    mbist_ce = 1'b1;
    mbist_we = 1'b0;
    mbist_addr = 8'd9;
    step();
    check("MBIST read sram_256x64", big_mbist_rdata, pattern(9));
    check("MBIST read sram_128x64", small_mbist_rdata, pattern(9));
    check("MBIST read regfile_128x64", file_mbist_rdata, pattern(9));
    mbist_we = 1'b1;
    mbist_addr = 8'd200;
    mbist_wdata = 64'h0123_4567_89AB_CDEF;
    step();
    mbist_we = 1'b0;
    mbist_addr = 8'd7;
    step();
    check("functional write blocked in MBIST", big_mbist_rdata, pattern(7));
    check("functional write blocked in MBIST, regfile", file_mbist_rdata, pattern(7));
    mbist_addr = 8'd200;
    step();
    check("MBIST write sram_256x64", big_mbist_rdata, 64'h0123_4567_89AB_CDEF);
    mbist_active = 1'b0;
    mbist_ce = 1'b0;

    // Scan mode: registered write data in place of read data, macros idle
    test_mode = 1'b1;
    ce = 1'b1;
    we = 1'b1;
    wen = 1'b1;
    addr = 8'd11;
    waddr = 7'd11;
    wdata = 64'hDEAD_BEEF_0BAD_F00D;
    step();
    check("bypass sram_256x64", big_rdata, 64'hDEAD_BEEF_0BAD_F00D);
    check("bypass sram_128x64", small_rdata, 64'hDEAD_BEEF_0BAD_F00D);
    check("bypass regfile_128x64", file_rdata, 64'hDEAD_BEEF_0BAD_F00D);
    wdata = 64'h0;
    step();
    check("bypass follows the register", big_rdata, 64'h0);
    test_mode = 1'b0;
    we = 1'b0;
    wen = 1'b0;
    ren = 1'b1;
    raddr = 7'd11;
    step();
    check("no write in scan mode, sram", big_rdata, pattern(11));
    check("no write in scan mode, regfile", file_rdata, pattern(11));

    if (errors != 0) begin
      $fatal(1, "memory_wrappers_tb: %0d errors", errors);
    end
    $display("memory_wrappers_tb PASS");
    $finish;
  end

endmodule
