// 128x64 1R1W register file wrapper with MBIST access and scan capture bypass
module regfile_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        mbist_active,
  input  logic        mbist_ce,
  input  logic        mbist_we,
  input  logic [6:0]  mbist_addr,
  input  logic [63:0] mbist_wdata,
  output logic [63:0] mbist_rdata
);

  logic        macro_ren;
  logic        macro_wen;
  logic [6:0]  macro_raddr;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic [63:0] wdata_q;

  // Access select. The macro stays idle in scan mode to keep shift power low.
  assign macro_ren   = (mbist_active ? mbist_ce & ~mbist_we : ren) & ~test_mode;
  assign macro_wen   = (mbist_active ? mbist_ce & mbist_we : wen) & ~test_mode;
  assign macro_raddr = mbist_active ? mbist_addr : raddr;
  assign macro_waddr = mbist_active ? mbist_addr : waddr;
  assign macro_wdata = mbist_active ? mbist_wdata : wdata;

  fakeregfile_128x64 u_macro (
    .rdata_out (macro_rdata),
    .raddr_in  (macro_raddr),
    .ren_in    (macro_ren),
    .rclk      (clk),
    .waddr_in  (macro_waddr),
    .wen_in    (macro_wen),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

  // Capture bypass, as in the SRAM wrappers
  always_ff @(posedge clk) begin
    wdata_q <= wdata;
  end

  assign rdata       = test_mode ? wdata_q : macro_rdata;
  assign mbist_rdata = macro_rdata;

endmodule
