// Scalar unit: alpha = r^H r / p^H q and beta = r^H r(new) / r^H r(old).
// The raw operand is normalized to a 16-bit mantissa, a seven-bit table seed
// scales numerator and denominator together, and one Goldschmidt step
// multiplies the numerator by 2 - d*T, so the last product is the quotient.
// One operation can enter each cycle, and a product result has priority
// because the loop latency budget leaves it no cycle to wait.
module reduce_scalar (
  input  logic               clk,
  input  logic               rst_n,

  // alpha request from the lanes
  input  logic               alpha_valid,
  input  logic [1:0]         alpha_slot,
  input  logic signed [53:0] alpha_phq,
  input  logic signed [11:0] alpha_exp,

  // beta or b^H b request from the sequencer
  input  logic               req_valid,
  input  logic               req_bb,
  input  logic [1:0]         req_slot,
  input  logic [35:0]        req_squares,
  input  logic signed [11:0] req_exp,
  input  logic [5:0]         req_threshold,
  output logic               req_ready,

  // Step size for the update unit
  output logic               step_valid,
  output logic               step_alpha,
  output logic [1:0]         step_slot,
  output logic [15:0]        step_mantissa,
  output logic signed [11:0] step_exp,

  // Result for the sequencer, one cycle later
  output logic               result_valid,
  output logic               result_alpha,
  output logic [1:0]         result_slot,
  output logic               result_breakdown,
  output logic               result_stop
);

  localparam int OP_ALPHA = 0;
  localparam int OP_BETA  = 1;
  localparam int OP_BB    = 2;

  // Per-slot r^H r and b^H b, normalized
  logic [15:0]        rr_mantissa [4];
  logic signed [11:0] rr_exp      [4];
  logic [15:0]        bb_mantissa [4];
  logic signed [11:0] bb_exp      [4];

  // Stages 1a and 1b: normalize the raw operand, by whole bytes in the first
  // cycle and by 0 to 7 bits in the second
  logic               take;
  logic [1:0]         op;
  logic [1:0]         slot;
  logic [52:0]        raw;
  logic signed [11:0] raw_exp;
  logic               breakdown;
  logic [2:0]         lead_high;

  assign req_ready = !alpha_valid;
  assign take      = alpha_valid || req_valid;
  assign op        = alpha_valid ? 2'(OP_ALPHA) : (req_bb ? 2'(OP_BB) : 2'(OP_BETA));
  assign slot      = alpha_valid ? alpha_slot : req_slot;
  assign raw       = alpha_valid ? (alpha_phq[53] ? 53'd0 : alpha_phq[52:0]) : {17'd0, req_squares};
  assign raw_exp   = alpha_valid ? alpha_exp : req_exp;
  assign breakdown = alpha_valid && (alpha_phq[53] || alpha_phq == 54'sd0);

  // Coarse step: the first nonzero byte of the value, found in parallel, and
  // one 8:1 select. A one below the value stops the count at 53.
  logic [63:0] coarse_mark;
  logic [63:0] coarse_plain;
  logic [7:0]  byte_nonzero;
  logic [63:0] coarse_shifted;

  assign coarse_mark  = {raw, 1'b1, 10'd0};
  assign coarse_plain = {raw, 11'd0};

  for (genvar k = 0; k < 8; k++) begin : g_byte
    assign byte_nonzero[k] = coarse_mark[63 - 8*k -: 8] != '0;
  end

  always_comb begin
    lead_high = 3'd7;
    for (int k = 7; k >= 0; k--) begin
      if (byte_nonzero[k]) begin
        lead_high = 3'(k);
      end
    end
  end

  assign coarse_shifted = coarse_plain << {lead_high, 3'd0};

  logic               valid_0;
  logic [1:0]         op_0;
  logic [1:0]         slot_0;
  logic [22:0]        plain_0;
  logic [2:0]         lead_high_0;
  logic               zero_0;
  logic signed [11:0] raw_exp_0;
  logic               breakdown_0;
  logic [5:0]         threshold_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= take;
    end
  end

  always_ff @(posedge clk) begin
    op_0        <= op;
    slot_0      <= slot;
    plain_0     <= coarse_shifted[63:41];
    lead_high_0 <= lead_high;
    zero_0      <= raw == 53'd0;
    raw_exp_0   <= raw_exp;
    breakdown_0 <= breakdown;
    threshold_0 <= req_threshold;
  end

  // Fine step: the leading one among the top eight bits
  logic [2:0]  lead_low;
  logic [22:0] fine_shifted;

  always_comb begin
    lead_low = 3'd7;
    for (int k = 7; k >= 0; k--) begin
      if (plain_0[22 - k]) begin
        lead_low = 3'(k);
      end
    end
  end

  assign fine_shifted = plain_0 << lead_low;

  logic               valid_1;
  logic [1:0]         op_1;
  logic [1:0]         slot_1;
  logic [15:0]        norm_1;
  logic signed [11:0] norm_exp_1;
  logic               breakdown_1;
  logic [5:0]         threshold_1;
  logic signed [13:0] limit_1;
  logic [15:0]        bb_mantissa_1;
  logic               bb_zero_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    op_1        <= op_0;
    slot_1      <= slot_0;
    norm_1      <= fine_shifted[22:7];
    norm_exp_1  <= zero_0 ? raw_exp_0 : raw_exp_0 + 12'sd37 - 12'({lead_high_0, lead_low});
    breakdown_1 <= breakdown_0;
    threshold_1 <= threshold_0;
  end

  // The side's b^H b bound is read a cycle early for the threshold compare.
  // Its b^H b is written many cycles before any beta request of that side.
  always_ff @(posedge clk) begin
    limit_1       <= 14'(bb_exp[slot_0]) - 14'(threshold_0);
    bb_mantissa_1 <= bb_mantissa[slot_0];
    bb_zero_1     <= bb_mantissa[slot_0] == 16'd0;
  end

  // Stage 2: pick numerator and denominator, seed, threshold compare
  logic [15:0]        num;
  logic [15:0]        den;
  logic signed [11:0] num_exp;
  logic signed [11:0] den_exp;
  logic               below;

  assign num     = (op_1 == 2'(OP_ALPHA)) ? rr_mantissa[slot_1] : norm_1;
  assign num_exp = (op_1 == 2'(OP_ALPHA)) ? rr_exp[slot_1] : norm_exp_1;
  assign den     = (op_1 == 2'(OP_ALPHA)) ? norm_1 : rr_mantissa[slot_1];
  assign den_exp = (op_1 == 2'(OP_ALPHA)) ? norm_exp_1 : rr_exp[slot_1];

  always_comb begin
    below = 1'b0;
    if (threshold_1 != 6'd0) begin
      if (norm_1 == 16'd0) begin
        below = 1'b1;
      end else if (!bb_zero_1) begin
        below = (14'(norm_exp_1) < limit_1)
             || ((14'(norm_exp_1) == limit_1) && (norm_1 <= bb_mantissa_1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1 && op_1 == 2'(OP_BETA)) begin
      rr_mantissa[slot_1] <= norm_1;
      rr_exp[slot_1]      <= norm_exp_1;
    end
    if (valid_1 && op_1 == 2'(OP_BB)) begin
      bb_mantissa[slot_1] <= norm_1;
      bb_exp[slot_1]      <= norm_exp_1;
    end
  end

  logic [8:0] seed_value;

  seed_table u_seed_table (
    .index (den[14:8]),
    .seed  (seed_value)
  );

  logic [15:0]        num_2;
  logic [15:0]        den_2;
  logic [8:0]         seed_2;
  logic signed [11:0] quot_exp_2;

  always_ff @(posedge clk) begin
    num_2      <= num;
    den_2      <= den;
    seed_2     <= seed_value;
    quot_exp_2 <= num_exp - den_exp - 12'sd40;
  end

  // Stages 3 and 4: scale both by the seed
  logic signed [26:0] den_scaled;
  logic signed [26:0] num_scaled;

  mult_pipe #(.AW(17), .BW(10)) u_den_scale (
    .clk (clk), .en (1'b1),
    .a   ($signed({1'b0, den_2})), .b ($signed({1'b0, seed_2})),
    .p   (den_scaled)
  );

  mult_pipe #(.AW(17), .BW(10)) u_num_scale (
    .clk (clk), .en (1'b1),
    .a   ($signed({1'b0, num_2})), .b ($signed({1'b0, seed_2})),
    .p   (num_scaled)
  );

  // Stage 5: correction factor (2 - d*T), kept to 18 bits
  logic [17:0] factor_5;
  logic [25:0] num_scaled_5;
  logic [25:0] factor_full;

  assign factor_full = 26'd1 << 25;

  always_ff @(posedge clk) begin
    factor_5     <= 18'((factor_full - den_scaled[25:0]) >> 8);
    num_scaled_5 <= num_scaled[25:0];
  end

  // Stages 6 and 7: numerator times factor
  logic signed [44:0] quotient;

  mult_pipe #(.AW(26), .BW(19)) u_quotient (
    .clk (clk), .en (1'b1),
    .a   ($signed(num_scaled_5)), .b ($signed({1'b0, factor_5})),
    .p   (quotient)
  );

  // Tags down stages 3 to 7
  logic               valid_t [3:7];
  logic [1:0]         op_t    [3:7];
  logic [1:0]         slot_t  [3:7];
  logic signed [11:0] exp_t   [3:7];
  logic               brk_t   [3:7];
  logic               stop_t  [3:7];
  logic               valid_2;
  logic [1:0]         op_2;
  logic [1:0]         slot_2;
  logic               breakdown_2;
  logic               stop_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      for (int k = 3; k <= 7; k++) begin
        valid_t[k] <= 1'b0;
      end
    end else begin
      valid_2    <= valid_1;
      valid_t[3] <= valid_2;
      for (int k = 4; k <= 7; k++) begin
        valid_t[k] <= valid_t[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    op_2        <= op_1;
    slot_2      <= slot_1;
    breakdown_2 <= breakdown_1;
    stop_2      <= below;
    op_t[3]     <= op_2;
    slot_t[3]   <= slot_2;
    exp_t[3]    <= quot_exp_2;
    brk_t[3]    <= breakdown_2;
    stop_t[3]   <= stop_2;
    for (int k = 4; k <= 7; k++) begin
      op_t[k]   <= op_t[k-1];
      slot_t[k] <= slot_t[k-1];
      exp_t[k]  <= exp_t[k-1];
      brk_t[k]  <= brk_t[k-1];
      stop_t[k] <= stop_t[k-1];
    end
  end

  // Stage 8: the quotient goes straight into the update unit's step-size
  // register, and the result register follows for the sequencer
  assign step_valid    = valid_t[7] && (op_t[7] != 2'(OP_BB));
  assign step_alpha    = op_t[7] == 2'(OP_ALPHA);
  assign step_slot     = slot_t[7];
  assign step_mantissa = quotient[40] ? quotient[40:25] : quotient[39:24];
  assign step_exp      = exp_t[7] + (quotient[40] ? 12'sd25 : 12'sd24);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_t[7] && (op_t[7] != 2'(OP_BB));
    end
  end

  always_ff @(posedge clk) begin
    result_alpha     <= step_alpha;
    result_slot      <= step_slot;
    result_breakdown <= brk_t[7];
    result_stop      <= stop_t[7];
  end

endmodule
