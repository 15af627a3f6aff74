// 128x64 single-port SRAM wrapper with MBIST access and scan capture bypass
module sram_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        mbist_active,
  input  logic        mbist_ce,
  input  logic        mbist_we,
  input  logic [6:0]  mbist_addr,
  input  logic [63:0] mbist_wdata,
  output logic [63:0] mbist_rdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic [63:0] wdata_q;

  // Access select. The macro stays idle in scan mode to keep shift power low.
  assign macro_ce    = (mbist_active ? mbist_ce : ce) & ~test_mode;
  assign macro_we    = mbist_active ? mbist_we : we;
  assign macro_addr  = mbist_active ? mbist_addr : addr;
  assign macro_wdata = mbist_active ? mbist_wdata : wdata;

  fakeram7_128x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Capture bypass: in scan mode the write data register stands in for the
  // macro, so the logic on both sides of it is observable and controllable
  always_ff @(posedge clk) begin
    wdata_q <= wdata;
  end

  assign rdata       = test_mode ? wdata_q : macro_rdata;
  assign mbist_rdata = macro_rdata;

endmodule
