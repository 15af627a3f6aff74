// Covariance input register with a skid buffer and a registered cov_ready.

module cov_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cov_valid,
  output logic        cov_ready,
  input  logic [63:0] cov_data,
  input  logic        cov_last,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last
);

  logic        skid_valid;
  logic        skid_next;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        take;
  logic        advance;

  assign take      = cov_valid & cov_ready;
  assign advance   = out_ready | ~out_valid;
  assign skid_next = advance ? 1'b0 : (skid_valid | take);

  // cov_ready follows out_ready a cycle late, so the port is closed while
  // the assembly waits. The beat taken in that cycle goes to the skid
  // register, which is empty whenever cov_ready is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      cov_ready  <= 1'b0;
    end else begin
      if (advance)
        out_valid <= skid_valid | take;
      skid_valid <= skid_next;
      cov_ready  <= out_ready & ~skid_next;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= skid_valid ? skid_data : cov_data;
      out_last <= skid_valid ? skid_last : cov_last;
    end
    if (!advance && take) begin
      skid_data <= cov_data;
      skid_last <= cov_last;
    end
  end

endmodule
