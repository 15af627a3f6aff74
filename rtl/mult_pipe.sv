// Two-stage signed multiplier: two half-width partial products, then their sum.
module mult_pipe #(
  parameter int AW = 16,
  parameter int BW = 16
) (
  input  logic                 clk,
  input  logic                 en,
  input  logic signed [AW-1:0] a,
  input  logic signed [BW-1:0] b,
  output logic signed [AW+BW-1:0] p
);

  localparam int LW = BW / 2;
  localparam int HW = BW - LW;

  logic signed [AW+HW-1:0] high_part;
  logic signed [AW+LW:0]   low_part;
  logic signed [HW-1:0]    b_high;
  logic signed [LW:0]      b_low;

  assign b_high = b[BW-1:LW];
  assign b_low  = {1'b0, b[LW-1:0]};

  // Partial products
  always_ff @(posedge clk) begin
    if (en) begin
      high_part <= a * b_high;
      low_part  <= a * b_low;
    end
  end

  // Recombine
  always_ff @(posedge clk) begin
    if (en) begin
      p <= $signed({high_part, {LW{1'b0}}}) + (AW+BW)'(low_part);
    end
  end

endmodule
