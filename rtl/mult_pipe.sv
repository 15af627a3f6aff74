// Two-stage signed multiplier. The first stage forms radix-4 Booth partial
// products and reduces them with a carry-save tree to two rows, the second
// adds those rows, so the carry-propagate adder has a cycle of its own.
module mult_pipe #(
  parameter int AW = 16,
  parameter int BW = 16
) (
  input  logic                 clk,
  input  logic                 en,
  input  logic signed [AW-1:0] a,
  input  logic signed [BW-1:0] b,
  output logic [AW+BW-1:0]        sum_row,
  output logic [AW+BW-1:0]        carry_row,
  output logic signed [AW+BW-1:0] p
);

  localparam int W     = AW + BW;
  localparam int BE    = BW + (BW % 2);
  localparam int DIGITS = BE / 2;
  localparam int ROWS  = DIGITS + 1;

  // Rows left after each carry-save level
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      if (count > 2) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Booth digits of b, with a zero below bit 0
  logic [BE:0] b_ext;

  assign b_ext = {{(BE - BW){b[BW-1]}}, b, 1'b0};

  // Partial product rows: a negative digit is the inverted multiple, with
  // its +1 collected in the last row
  wire [W-1:0] tree [(LEVELS+1)*ROWS];
  logic [W-1:0] correction;
  logic [W-1:0] a_ext;

  assign a_ext = W'(a);

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0]   code;
    logic [W-1:0] multiple;
    logic         negative;

    assign code = b_ext[2*i +: 3];

    always_comb begin
      case (code)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = a_ext;
        3'b011, 3'b100:                 multiple = a_ext << 1;
        default:                        multiple = '0;
      endcase
    end

    assign negative              = code[2] && (code != 3'b111);
    assign tree[i]               = (negative ? ~multiple : multiple) << (2 * i);
    assign correction[2*i]       = negative;
    assign correction[2*i+1]     = 1'b0;
  end

  if (W > 2 * DIGITS) begin : g_correction_top
    assign correction[W-1:2*DIGITS] = '0;
  end

  assign tree[DIGITS] = correction;

  // Carry-save levels, three rows into two
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int N = rows_after(l);
    localparam int G = N / 3;
    localparam int IN  = l * ROWS;
    localparam int OUT = (l + 1) * ROWS;

    for (genvar g = 0; g < G; g++) begin : g_group
      logic [W-1:0] x;
      logic [W-1:0] y;
      logic [W-1:0] z;
      assign x = tree[IN + 3*g];
      assign y = tree[IN + 3*g + 1];
      assign z = tree[IN + 3*g + 2];
      assign tree[OUT + 2*g]     = x ^ y ^ z;
      assign tree[OUT + 2*g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * G; r < N; r++) begin : g_pass
      assign tree[OUT + 2*G + r - 3*G] = tree[IN + r];
    end

    for (genvar r = 2 * G + N - 3 * G; r < ROWS; r++) begin : g_unused
      assign tree[OUT + r] = '0;
    end
  end

  // Stage 1: two rows, which a caller can also take and add further rows to
  // before its own carry-propagate add; stage 2: their sum
  always_ff @(posedge clk) begin
    if (en) begin
      sum_row   <= tree[LEVELS*ROWS];
      carry_row <= tree[LEVELS*ROWS + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      p <= $signed(sum_row + carry_row);
    end
  end

endmodule
