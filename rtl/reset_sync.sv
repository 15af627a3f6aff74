// Reset synchronizer: asynchronous assertion, release on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan mode holds the domain out of reset so that capture is not disturbed
  assign rst_out_n = stages[1] | test_mode;

endmodule
