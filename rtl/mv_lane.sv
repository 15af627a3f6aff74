// One matrix-vector lane. Each cycle it multiplies one direction word (two
// elements) by the pair of Toeplitz entries of its row, accumulates the row,
// and at the row's end forms its share of p^H q from the row's own direction
// element. Each complex product takes three multipliers: with lag a + jb and
// element c + jd, k1 = c(a +- b), k2 = a(d - c) and k3 = b(c + d) give
// re = k1 -+ k3 and im = k1 + k2, the lower signs for a conjugated lag.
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
  input  logic [67:0]          pre_s3,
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
  logic [23:0] pick0_s2;
  logic [23:0] pick1_s2;
  logic       conj0_s2;
  logic       conj1_s2;

  assign row_s1   = 6'(row_base_s1) + 6'(LANE);
  assign dist0_s1 = $signed({1'b0, row_s1}) - $signed({2'b0, col_s1, 1'b0});

  // Lag index and conjugation for both elements of the word. The index is
  // registered one-hot, so that each select bit drives 32 mux inputs, and a
  // lag outside the table selects nothing.
  logic [4:0] index0_s1;
  logic [4:0] index1_s1;
  logic       range0_s1;
  logic       range1_s1;

  assign index0_s1 = (dist0_s1 < 0) ? 5'(-dist0_s1) : 5'(dist0_s1);
  assign index1_s1 = (dist0_s1 < 1) ? 5'(1 - dist0_s1) : 5'(dist0_s1 - 1);
  assign range0_s1 = (dist0_s1 > -24) && (dist0_s1 < 24);
  assign range1_s1 = (dist0_s1 > -23) && (dist0_s1 < 25);

  always_ff @(posedge clk) begin
    conj0_s2 <= dist0_s1 < 0;
    conj1_s2 <= dist0_s1 < 1;
    pick0_s2 <= range0_s1 ? 24'd1 << index0_s1 : 24'd0;
    pick1_s2 <= range1_s1 ? 24'd1 << index1_s1 : 24'd0;
  end

  // Lag selection, with a + b (or a - b when conjugated)
  logic [31:0] lag0_s2;
  logic [31:0] lag1_s2;
  logic [31:0] lag0_s3;
  logic [31:0] lag1_s3;
  logic [17:0] mix0_s3;
  logic [17:0] mix1_s3;
  logic        conj0_s3;
  logic        conj1_s3;

  always_comb begin
    lag0_s2 = '0;
    lag1_s2 = '0;
    for (int k = 0; k < 24; k++) begin
      lag0_s2 = lag0_s2 | (lag_table[32*k +: 32] & {32{pick0_s2[k]}});
      lag1_s2 = lag1_s2 | (lag_table[32*k +: 32] & {32{pick1_s2[k]}});
    end
  end

  always_ff @(posedge clk) begin
    lag0_s3  <= lag0_s2;
    lag1_s3  <= lag1_s2;
    mix0_s3  <= conj0_s2 ? 18'($signed(lag0_s2[15:0])) - 18'($signed(lag0_s2[31:16]))
                         : 18'($signed(lag0_s2[15:0])) + 18'($signed(lag0_s2[31:16]));
    mix1_s3  <= conj1_s2 ? 18'($signed(lag1_s2[15:0])) - 18'($signed(lag1_s2[31:16]))
                         : 18'($signed(lag1_s2[15:0])) + 18'($signed(lag1_s2[31:16]));
    conj0_s3 <= conj0_s2;
    conj1_s3 <= conj1_s2;
  end

  // Products, stage 4, left as carry-save rows. k2 and k3 are formed at 34
  // bits like k1, so that every row pair sums to its product modulo 2^34.
  logic signed [15:0] a_re [2];
  logic signed [15:0] a_im [2];
  logic signed [15:0] v_re [2];
  logic signed [17:0] mix  [2];
  logic signed [17:0] d_minus_c [2];
  logic signed [17:0] c_plus_d  [2];
  logic [33:0] k1_sum [2];
  logic [33:0] k1_carry [2];
  logic [33:0] k2_sum [2];
  logic [33:0] k2_carry [2];
  logic [33:0] k3_sum [2];
  logic [33:0] k3_carry [2];

  assign a_re[0]      = lag0_s3[15:0];
  assign a_im[0]      = lag0_s3[31:16];
  assign a_re[1]      = lag1_s3[15:0];
  assign a_im[1]      = lag1_s3[31:16];
  assign mix[0]       = mix0_s3;
  assign mix[1]       = mix1_s3;
  assign v_re[0]      = word_s3[15:0];
  assign v_re[1]      = word_s3[47:32];
  assign d_minus_c[0] = 18'($signed(pre_s3[16:0]));
  assign c_plus_d[0]  = 18'($signed(pre_s3[33:17]));
  assign d_minus_c[1] = 18'($signed(pre_s3[50:34]));
  assign c_plus_d[1]  = 18'($signed(pre_s3[67:51]));

  for (genvar e = 0; e < 2; e++) begin : g_mul
    mult_pipe #(.AW(18), .BW(16)) u_k1 (
      .clk (clk), .en (1'b1), .a (mix[e]), .b (v_re[e]),
      .sum_row (k1_sum[e]), .carry_row (k1_carry[e]), .p ()
    );
    mult_pipe #(.AW(18), .BW(16)) u_k2 (
      .clk (clk), .en (1'b1), .a (d_minus_c[e]), .b (a_re[e]),
      .sum_row (k2_sum[e]), .carry_row (k2_carry[e]), .p ()
    );
    mult_pipe #(.AW(18), .BW(16)) u_k3 (
      .clk (clk), .en (1'b1), .a (c_plus_d[e]), .b (a_im[e]),
      .sum_row (k3_sum[e]), .carry_row (k3_carry[e]), .p ()
    );
  end

  logic conj0_s4;
  logic conj1_s4;

  always_ff @(posedge clk) begin
    conj0_s4 <= conj0_s3;
    conj1_s4 <= conj1_s3;
  end

  // Partial sums of the two complex MACs, stage 5, reduced to two rows each.
  // k3 is subtracted as its inverted rows plus 2, and the result is exact in
  // 34 bits although k1 and k3 alone can need 34.
  function automatic logic [67:0] compress(input logic [33:0] x, input logic [33:0] y,
                                           input logic [33:0] z);
    return {(x & y | x & z | y & z) << 1, x ^ y ^ z};
  endfunction

  logic [33:0] k3_sum_signed [2];
  logic [33:0] k3_carry_signed [2];
  logic [33:0] negate_row;

  assign k3_sum_signed[0]   = conj0_s4 ? k3_sum[0] : ~k3_sum[0];
  assign k3_carry_signed[0] = conj0_s4 ? k3_carry[0] : ~k3_carry[0];
  assign k3_sum_signed[1]   = conj1_s4 ? k3_sum[1] : ~k3_sum[1];
  assign k3_carry_signed[1] = conj1_s4 ? k3_carry[1] : ~k3_carry[1];
  assign negate_row         = {31'd0, !conj0_s4 && !conj1_s4, conj0_s4 != conj1_s4, 1'b0};

  logic [67:0] re_level1 [3];
  logic [67:0] re_level2 [2];
  logic [67:0] re_level3;
  logic [67:0] re_level4;
  logic [67:0] im_level1 [2];
  logic [67:0] im_level2 [2];
  logic [67:0] im_level3;
  logic [67:0] im_level4;

  assign re_level1[0] = compress(k1_sum[0], k1_carry[0], k3_sum_signed[0]);
  assign re_level1[1] = compress(k1_sum[1], k1_carry[1], k3_sum_signed[1]);
  assign re_level1[2] = compress(k3_carry_signed[0], k3_carry_signed[1], negate_row);
  assign re_level2[0] = compress(re_level1[0][33:0], re_level1[0][67:34], re_level1[1][33:0]);
  assign re_level2[1] = compress(re_level1[1][67:34], re_level1[2][33:0], re_level1[2][67:34]);
  assign re_level3    = compress(re_level2[0][33:0], re_level2[0][67:34], re_level2[1][33:0]);
  assign re_level4    = compress(re_level3[33:0], re_level3[67:34], re_level2[1][67:34]);

  assign im_level1[0] = compress(k1_sum[0], k1_carry[0], k2_sum[0]);
  assign im_level1[1] = compress(k1_sum[1], k1_carry[1], k2_sum[1]);
  assign im_level2[0] = compress(im_level1[0][33:0], im_level1[0][67:34], im_level1[1][33:0]);
  assign im_level2[1] = compress(im_level1[1][67:34], k2_carry[0], k2_carry[1]);
  assign im_level3    = compress(im_level2[0][33:0], im_level2[0][67:34], im_level2[1][33:0]);
  assign im_level4    = compress(im_level3[33:0], im_level3[67:34], im_level2[1][67:34]);

  logic [67:0] re_rows_s5;
  logic [67:0] im_rows_s5;

  always_ff @(posedge clk) begin
    re_rows_s5 <= re_level4;
    im_rows_s5 <= im_level4;
  end

  // Carry-propagate add, stage 6
  logic signed [33:0] part_re_s6;
  logic signed [33:0] part_im_s6;

  always_ff @(posedge clk) begin
    part_re_s6 <= re_rows_s5[33:0] + re_rows_s5[67:34];
    part_im_s6 <= im_rows_s5[33:0] + im_rows_s5[67:34];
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
