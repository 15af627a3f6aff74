// Two-flop synchronizer
module sync_2ff #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               ASYNC_RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] sync_out;

  // Flops outside the scan chains (ring and TAP domains) take the reset
  // asynchronously; core-domain instances use a synchronous reset so that
  // they can become scan flops.
  if (ASYNC_RESET) begin : g_async
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_meta <= RESET_VALUE;
        sync_out  <= RESET_VALUE;
      end else begin
        sync_meta <= d;
        sync_out  <= sync_meta;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sync_meta <= RESET_VALUE;
        sync_out  <= RESET_VALUE;
      end else begin
        sync_meta <= d;
        sync_out  <= sync_meta;
      end
    end
  end

  assign q = sync_out;

endmodule
