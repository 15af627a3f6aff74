// Leading-zero count and normalized value, in log2(W) halving steps rather
// than a bit-serial priority chain. A zero input counts W.
module leading_zeros #(
  parameter int W = 31
) (
  input  logic [W-1:0]         value,
  output logic [$clog2(W+1)-1:0] count,
  output logic [W-1:0]         shifted
);

  localparam int CW = $clog2(W + 1);
  localparam int P  = 1 << CW;

  logic [P-1:0] stage [CW+1];
  logic [P-1:0] plain [CW+1];

  // A one below the value stops the count at W
  assign stage[0] = {value, 1'b1, {(P - W - 1){1'b0}}};
  assign plain[0] = {value, {(P - W){1'b0}}};

  for (genvar k = 0; k < CW; k++) begin : g_step
    localparam int HALF = P >> (k + 1);
    assign count[CW-1-k] = stage[k][P-1 -: HALF] == '0;
    assign stage[k+1]    = count[CW-1-k] ? (stage[k] << HALF) : stage[k];
    assign plain[k+1]    = count[CW-1-k] ? (plain[k] << HALF) : plain[k];
  end

  assign shifted = plain[CW][P-1 -: W];

endmodule
