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

  // Registered 24-way lag selection, with a + b (or a - b when conjugated)
  logic [31:0] lag0_s2;
  logic [31:0] lag1_s2;
  logic [31:0] lag0_s3;
  logic [31:0] lag1_s3;
  logic [17:0] mix0_s3;
  logic [17:0] mix1_s3;
  logic        conj0_s3;
  logic        conj1_s3;

  assign lag0_s2 = range0_s2 ? lag_table[32*index0_s2 +: 32] : 32'd0;
  assign lag1_s2 = range1_s2 ? lag_table[32*index1_s2 +: 32] : 32'd0;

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

  // Products, stages 4 and 5
  logic signed [15:0] a_re [2];
  logic signed [15:0] a_im [2];
  logic signed [15:0] v_re [2];
  logic signed [17:0] mix  [2];
  logic signed [16:0] d_minus_c [2];
  logic signed [16:0] c_plus_d  [2];
  logic signed [33:0] k1 [2];
  logic signed [32:0] k2 [2];
  logic signed [32:0] k3 [2];

  assign a_re[0]      = lag0_s3[15:0];
  assign a_im[0]      = lag0_s3[31:16];
  assign a_re[1]      = lag1_s3[15:0];
  assign a_im[1]      = lag1_s3[31:16];
  assign mix[0]       = mix0_s3;
  assign mix[1]       = mix1_s3;
  assign v_re[0]      = word_s3[15:0];
  assign v_re[1]      = word_s3[47:32];
  assign d_minus_c[0] = pre_s3[16:0];
  assign c_plus_d[0]  = pre_s3[33:17];
  assign d_minus_c[1] = pre_s3[50:34];
  assign c_plus_d[1]  = pre_s3[67:51];

  for (genvar e = 0; e < 2; e++) begin : g_mul
    mult_pipe #(.AW(18), .BW(16)) u_k1 (.clk(clk), .en(1'b1), .a(mix[e]),       .b(v_re[e]), .p(k1[e]));
    mult_pipe #(.AW(17), .BW(16)) u_k2 (.clk(clk), .en(1'b1), .a(d_minus_c[e]), .b(a_re[e]), .p(k2[e]));
    mult_pipe #(.AW(17), .BW(16)) u_k3 (.clk(clk), .en(1'b1), .a(c_plus_d[e]),  .b(a_im[e]), .p(k3[e]));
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

  // Partial sum of the two complex MACs, stage 6. The sums are exact in 34
  // bits although k1 and k3 alone can need 34.
  logic signed [35:0] re0_term;
  logic signed [35:0] re1_term;
  logic signed [35:0] part_re;
  logic signed [35:0] part_im;
  logic signed [33:0] part_re_s6;
  logic signed [33:0] part_im_s6;

  assign re0_term = conj0_s5 ? 36'(k1[0]) + 36'(k3[0]) : 36'(k1[0]) - 36'(k3[0]);
  assign re1_term = conj1_s5 ? 36'(k1[1]) + 36'(k3[1]) : 36'(k1[1]) - 36'(k3[1]);
  assign part_re  = re0_term + re1_term;
  assign part_im  = 36'(k1[0]) + 36'(k2[0]) + 36'(k1[1]) + 36'(k2[1]);

  always_ff @(posedge clk) begin
    part_re_s6 <= part_re[33:0];
    part_im_s6 <= part_im[33:0];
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
