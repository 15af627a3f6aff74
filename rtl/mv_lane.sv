// One matrix-vector lane. Each cycle it multiplies one direction word (two
// elements) by the pair of Toeplitz entries of its row, accumulates the row,
// and at the row's end forms its share of p^H q from the row's own direction
// element. The conjugation of negative lags is folded into the signs of the
// partial sums, so a lag Q of -32768 stays exact.
module mv_lane #(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [24*32-1:0]     lag_table,
  input  logic [4:0]           n,

  // Stage 1 item: column word index and first row of the pass
  input  logic [3:0]           col_s1,
  input  logic [4:0]           row_base_s1,

  // Stage 3 item: direction word and its flags
  input  logic                 valid_s3,
  input  logic                 last_word_s3,
  input  logic [63:0]          word_s3,
  input  logic [3:0]           col_s3,
  input  logic [4:0]           row_base_s3,

  // Stage 6 flags, delayed by the engine
  input  logic                 valid_s6,
  input  logic                 first_word_s6,
  input  logic                 last_word_s6,

  // Row result at stage 7
  output logic                 row_valid_s7,
  output logic [63:0]          q_s7,

  // p^H q terms of the row, stage 10
  input  logic                 row_done_s9,
  input  logic                 first_pass_s9,
  output logic signed [53:0]   phq,
  output logic [30:0]          q_fold,
  output logic                 q_nonzero
);

  logic [5:0] row_s1;
  logic signed [6:0] dist0_s1;
  logic [4:0] index0_s2;
  logic [4:0] index1_s2;
  logic       conj0_s2;
  logic       conj1_s2;
  logic       range0_s2;
  logic       range1_s2;

  assign row_s1   = 6'(row_base_s1) + 6'(LANE);
  assign dist0_s1 = $signed({1'b0, row_s1}) - $signed({2'b0, col_s1, 1'b0});

  // Lag index and conjugation for both elements of the word
  always_ff @(posedge clk) begin
    conj0_s2  <= dist0_s1 < 0;
    conj1_s2  <= dist0_s1 < 1;
    index0_s2 <= (dist0_s1 < 0) ? 5'(-dist0_s1) : 5'(dist0_s1);
    index1_s2 <= (dist0_s1 < 1) ? 5'(1 - dist0_s1) : 5'(dist0_s1 - 1);
    range0_s2 <= (dist0_s1 > -24) && (dist0_s1 < 24);
    range1_s2 <= (dist0_s1 > -23) && (dist0_s1 < 25);
  end

  // Registered 24-way lag selection
  logic [31:0] lag0_s3;
  logic [31:0] lag1_s3;
  logic        conj0_s3;
  logic        conj1_s3;

  always_ff @(posedge clk) begin
    lag0_s3  <= range0_s2 ? lag_table[32*index0_s2 +: 32] : 32'd0;
    lag1_s3  <= range1_s2 ? lag_table[32*index1_s2 +: 32] : 32'd0;
    conj0_s3 <= conj0_s2;
    conj1_s3 <= conj1_s2;
  end

  // Products, stages 4 and 5
  logic signed [15:0] a_re [2];
  logic signed [15:0] a_im [2];
  logic signed [15:0] v_re [2];
  logic signed [15:0] v_im [2];
  logic signed [31:0] rr_prod [2];
  logic signed [31:0] ii_prod [2];
  logic signed [31:0] ri_prod [2];
  logic signed [31:0] ir_prod [2];

  assign a_re[0] = lag0_s3[15:0];
  assign a_im[0] = lag0_s3[31:16];
  assign a_re[1] = lag1_s3[15:0];
  assign a_im[1] = lag1_s3[31:16];
  assign v_re[0] = word_s3[15:0];
  assign v_im[0] = word_s3[31:16];
  assign v_re[1] = word_s3[47:32];
  assign v_im[1] = word_s3[63:48];

  for (genvar e = 0; e < 2; e++) begin : g_mul
    mult_pipe #(.AW(16), .BW(16)) u_rr (.clk(clk), .en(1'b1), .a(a_re[e]), .b(v_re[e]), .p(rr_prod[e]));
    mult_pipe #(.AW(16), .BW(16)) u_ii (.clk(clk), .en(1'b1), .a(a_im[e]), .b(v_im[e]), .p(ii_prod[e]));
    mult_pipe #(.AW(16), .BW(16)) u_ri (.clk(clk), .en(1'b1), .a(a_re[e]), .b(v_im[e]), .p(ri_prod[e]));
    mult_pipe #(.AW(16), .BW(16)) u_ir (.clk(clk), .en(1'b1), .a(a_im[e]), .b(v_re[e]), .p(ir_prod[e]));
  end

  logic conj0_s4;
  logic conj1_s4;
  logic conj0_s5;
  logic conj1_s5;

  always_ff @(posedge clk) begin
    conj0_s4 <= conj0_s3;
    conj1_s4 <= conj1_s3;
    conj0_s5 <= conj0_s4;
    conj1_s5 <= conj1_s4;
  end

  // Partial sum of the two complex MACs, stage 6
  logic signed [33:0] part_re_s6;
  logic signed [33:0] part_im_s6;
  logic signed [33:0] im0_term;
  logic signed [33:0] im1_term;
  logic signed [33:0] ii0_term;
  logic signed [33:0] ii1_term;

  assign ii0_term = conj0_s5 ? -34'(ii_prod[0]) : 34'(ii_prod[0]);
  assign ii1_term = conj1_s5 ? -34'(ii_prod[1]) : 34'(ii_prod[1]);
  assign im0_term = conj0_s5 ? -34'(ir_prod[0]) : 34'(ir_prod[0]);
  assign im1_term = conj1_s5 ? -34'(ir_prod[1]) : 34'(ir_prod[1]);

  always_ff @(posedge clk) begin
    part_re_s6 <= 34'(rr_prod[0]) - ii0_term + 34'(rr_prod[1]) - ii1_term;
    part_im_s6 <= 34'(ri_prod[0]) + im0_term + 34'(ri_prod[1]) + im1_term;
  end

  // Row accumulation, stage 7. The rounding constant of the q shift is the
  // accumulator's start value, so q is a plain slice of the final sum.
  logic signed [37:0] acc_re;
  logic signed [37:0] acc_im;
  logic [5:0]         row_s6;
  logic [4:0]         row_base_s4;
  logic [4:0]         row_base_s5;
  logic [4:0]         row_base_s6;

  always_ff @(posedge clk) begin
    row_base_s4 <= row_base_s3;
    row_base_s5 <= row_base_s4;
    row_base_s6 <= row_base_s5;
  end

  assign row_s6 = 6'(row_base_s6) + 6'(LANE);

  always_ff @(posedge clk) begin
    if (valid_s6) begin
      acc_re <= (first_word_s6 ? 38'sd32 : acc_re) + 38'(part_re_s6);
      acc_im <= (first_word_s6 ? 38'sd32 : acc_im) + 38'(part_im_s6);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s6 && last_word_s6) begin
      row_valid_s7 <= row_s6 < 6'(n);
    end
  end

  assign q_s7 = {acc_im[37:6], acc_re[37:6]};

  // Direction element of this lane's row, carried down to stage 7
  logic [5:0]  row_s3;
  logic [31:0] element_hold;
  logic [31:0] element_s3;
  logic [31:0] element_s4;
  logic [31:0] element_s5;
  logic [31:0] element_s6;
  logic [31:0] element_s7;
  logic        last_word_s4;
  logic        last_word_s5;
  logic        take_s3;

  assign row_s3  = 6'(row_base_s3) + 6'(LANE);
  assign take_s3 = valid_s3 && (col_s3 == row_s3[4:1]) && (row_s3 < 6'd24);

  always_comb begin
    element_s3 = element_hold;
    if (take_s3) begin
      element_s3 = row_s3[0] ? word_s3[63:32] : word_s3[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (take_s3) begin
      element_hold <= element_s3;
    end
    last_word_s4 <= valid_s3 && last_word_s3;
    last_word_s5 <= last_word_s4;
    if (valid_s3 && last_word_s3) begin
      element_s4 <= element_s3;
    end
    if (last_word_s4) begin
      element_s5 <= element_s4;
    end
    if (last_word_s5) begin
      element_s6 <= element_s5;
    end
    if (valid_s6 && last_word_s6) begin
      element_s7 <= (row_s6 < 6'(n)) ? element_s6 : 32'd0;
    end
  end

  // p^H q products, stages 8 and 9
  logic signed [47:0] phq_re;
  logic signed [47:0] phq_im;

  mult_pipe #(.AW(32), .BW(16)) u_phq_re (
    .clk (clk), .en (1'b1),
    .a   (q_s7[31:0]), .b (element_s7[15:0]),
    .p   (phq_re)
  );

  mult_pipe #(.AW(32), .BW(16)) u_phq_im (
    .clk (clk), .en (1'b1),
    .a   (q_s7[63:32]), .b (element_s7[31:16]),
    .p   (phq_im)
  );

  // Lane sums of p^H q and the q magnitude fold, stage 10
  logic [30:0] fold_s8;
  logic        nonzero_s8;
  logic [30:0] fold_s9;
  logic        nonzero_s9;
  logic [31:0] q_re_s7;
  logic [31:0] q_im_s7;

  assign q_re_s7 = q_s7[31:0];
  assign q_im_s7 = q_s7[63:32];

  always_ff @(posedge clk) begin
    fold_s8    <= row_valid_s7 ? ((q_re_s7[30:0] ^ {31{q_re_s7[31]}}) | (q_im_s7[30:0] ^ {31{q_im_s7[31]}})) : 31'd0;
    nonzero_s8 <= row_valid_s7 && (q_s7 != 64'd0);
    fold_s9    <= fold_s8;
    nonzero_s9 <= nonzero_s8;
  end

  always_ff @(posedge clk) begin
    if (row_done_s9) begin
      phq       <= (first_pass_s9 ? 54'sd0 : phq) + 54'(phq_re) + 54'(phq_im);
      q_fold    <= (first_pass_s9 ? 31'd0 : q_fold) | fold_s9;
      q_nonzero <= (first_pass_s9 ? 1'b0 : q_nonzero) | nonzero_s9;
    end
  end

endmodule
