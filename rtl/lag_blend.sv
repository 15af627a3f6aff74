// Lag table blend on one 16x16 multiplier. The lag table is a shift
// register, and the measured lags arrive at its top, so we first shift it
// until lag 0 sits in entry 0. Then we step through 28 slots of eight
// cycles. In slot t the delay-spread and Doppler words of lag t are read,
// phases 0 to 3 form the four products of the kernel term of lag t-1, and
// phases 4 to 7 weight the rounded term and the measured value of lag t-2
// against each other. From slot 2 on the table shifts by one entry a slot:
// lag t-2 leaves entry 0 and the result of lag t-4 enters at entry 23, so
// after 26 shifts every lag is back in its own entry.

module lag_blend (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [4:0]       pilots,
  input  logic [4:0]       weight,
  input  logic [1:0]       delay_table,
  input  logic [1:0]       doppler_table,
  input  logic [15:0]      sigma2,
  input  logic [31:0]      head,
  output logic             shift,
  output logic [31:0]      tail,
  output logic             busy,

  output logic             kernel_read,
  output logic [6:0]       kernel_address,
  input  logic [63:0]      kernel_rdata
);

  localparam int LAGS      = 24;
  localparam int SHIFTS    = LAGS + 2;
  localparam int SLOTS     = SHIFTS + 2;

  // The request is registered once more in cov_assembly before the macro,
  // and the macro returns data the cycle after the access.
  localparam int READ_LATENCY = 3;

  // Fill, then slot and phase counters
  logic       stepping;
  logic       active;
  logic       filling;
  logic       slot_shift;
  logic [4:0] fill_count;
  logic [4:0] slot;
  logic [2:0] phase;
  logic [3:0] lag_words;

  assign lag_words = 4'((pilots + 5'd1) >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepping   <= 1'b0;
      fill_count <= '0;
      slot       <= '0;
      phase      <= '0;
    end else if (start) begin
      stepping   <= 1'b1;
      fill_count <= 5'(LAGS) - {lag_words, 1'b0};
      slot       <= '0;
      phase      <= '0;
    end else if (filling) begin
      fill_count <= fill_count - 5'd1;
    end else if (stepping) begin
      phase <= phase + 3'd1;
      if (phase == 3'd7)
        slot <= slot + 5'd1;
      if (slot_shift && slot == 5'(SLOTS - 1))
        stepping <= 1'b0;
    end
  end

  assign filling    = fill_count != 5'd0;
  assign active     = stepping && !filling;
  assign slot_shift = active && phase == 3'd0 && slot >= 5'd2;
  assign shift      = filling || slot_shift;
  assign busy       = stepping;

  // Kernel reads: delay-spread word in phase 0, Doppler word in phase 1
  logic [6:0] delay_base;
  logic [6:0] doppler_base;

  assign delay_base   = {2'b00, delay_table, 3'b000} + {3'b000, delay_table, 2'b00};
  assign doppler_base = 7'd48 + {2'b00, doppler_table, 3'b000} + {3'b000, doppler_table, 2'b00};

  assign kernel_read    = active && slot < 5'(LAGS) && phase[2:1] == 2'b00;
  assign kernel_address = (phase[0] ? doppler_base : delay_base) + {3'b000, slot[4:1]};

  // Returned words
  logic [READ_LATENCY-1:0] tag_valid;
  logic [READ_LATENCY-1:0] tag_doppler;
  logic [READ_LATENCY-1:0] tag_odd;
  logic [63:0]             kernel_word;
  logic [31:0]             kernel_term;
  logic signed [15:0]      delay_i;
  logic signed [15:0]      delay_q;
  logic signed [15:0]      doppler_i;
  logic signed [15:0]      doppler_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[READ_LATENCY-2:0], kernel_read};
  end

  always_ff @(posedge clk) begin
    tag_doppler <= {tag_doppler[READ_LATENCY-2:0], phase[0]};
    tag_odd     <= {tag_odd[READ_LATENCY-2:0], slot[0]};
    kernel_word <= kernel_rdata;
  end

  assign kernel_term = tag_odd[READ_LATENCY-1] ? kernel_word[63:32] : kernel_word[31:0];

  // The new terms land in phases 3 and 4, after the last product of the
  // previous lag has taken them, so no staging register is needed.
  always_ff @(posedge clk) begin
    if (tag_valid[READ_LATENCY-1] && !tag_doppler[READ_LATENCY-1])
      {delay_q, delay_i} <= kernel_term;
    if (tag_valid[READ_LATENCY-1] && tag_doppler[READ_LATENCY-1])
      {doppler_q, doppler_i} <= kernel_term;
  end

  // Measured value of the lag being weighted, taken as it leaves entry 0
  logic signed [15:0] measured_i;
  logic signed [15:0] measured_q;

  always_ff @(posedge clk) begin
    if (slot_shift)
      {measured_q, measured_i} <= head;
  end

  // Factor selection
  logic signed [15:0] model_i;
  logic signed [15:0] model_q;
  logic signed [15:0] weight_model;
  logic signed [15:0] weight_measured;
  logic signed [15:0] factor_a;
  logic signed [15:0] factor_b;
  logic               factor_valid;
  logic [2:0]         factor_phase;
  logic [4:0]         factor_lag;

  assign weight_measured = {11'd0, weight};
  assign weight_model    = 16'sd16 - weight_measured;

  always_ff @(posedge clk) begin
    case (phase)
      3'd0: begin factor_a <= delay_i;    factor_b <= doppler_i;       end
      3'd1: begin factor_a <= delay_q;    factor_b <= doppler_q;       end
      3'd2: begin factor_a <= delay_i;    factor_b <= doppler_q;       end
      3'd3: begin factor_a <= delay_q;    factor_b <= doppler_i;       end
      3'd4: begin factor_a <= model_i;    factor_b <= weight_model;    end
      3'd5: begin factor_a <= model_q;    factor_b <= weight_model;    end
      3'd6: begin factor_a <= measured_i; factor_b <= weight_measured; end
      default: begin factor_a <= measured_q; factor_b <= weight_measured; end
    endcase
    factor_phase <= phase;
    factor_lag   <= phase[2] ? slot - 5'd2 : slot - 5'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      factor_valid <= 1'b0;
    else if (phase[2])
      factor_valid <= active && slot >= 5'd2 && slot <= 5'(LAGS + 1);
    else
      factor_valid <= active && slot >= 5'd1 && slot <= 5'(LAGS);
  end

  // Multiplier, carry-save rows in the first stage and their sum in the second
  logic signed [31:0] product;
  logic               partial_valid;
  logic               product_valid;
  logic [2:0]         partial_phase;
  logic [2:0]         product_phase;
  logic [4:0]         partial_lag;
  logic [4:0]         product_lag;

  /* verilator lint_off PINMISSING */
  mult_pipe #(.AW(16), .BW(16)) u_multiplier (.clk(clk), .en(1'b1), .a(factor_a), .b(factor_b), .p(product));
  /* verilator lint_on PINMISSING */

  always_ff @(posedge clk) begin
    partial_phase <= factor_phase;
    partial_lag   <= factor_lag;
    product_phase <= partial_phase;
    product_lag   <= partial_lag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      partial_valid <= factor_valid;
      product_valid <= partial_valid;
    end
  end

  // Accumulators. The kernel term keeps 33 bits because I*Q + Q*I reaches
  // 2^31 for two full-scale negative terms. The weighting reuses them once
  // the term has been taken into model_i and model_q.
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic               model_take;
  logic               result_take;
  logic [4:0]         sum_lag;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      case (product_phase)
        3'd0: sum_i <= 33'(product) + 33'sd16384;
        3'd1: sum_i <= sum_i - 33'(product);
        3'd2: sum_q <= 33'(product) + 33'sd16384;
        3'd3: sum_q <= sum_q + 33'(product);
        3'd4: sum_i <= 33'(product) + 33'sd8;
        3'd5: sum_q <= 33'(product) + 33'sd8;
        3'd6: sum_i <= sum_i + 33'(product);
        default: sum_q <= sum_q + 33'(product);
      endcase
    end
    sum_lag <= product_lag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      model_take  <= 1'b0;
      result_take <= 1'b0;
    end else begin
      model_take  <= product_valid && product_phase == 3'd3;
      result_take <= product_valid && product_phase == 3'd7;
    end
  end

  // Rounded kernel term
  function automatic logic signed [15:0] saturate18(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'sh7fff;
    else if (value < -18'sd32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (model_take) begin
      model_i <= saturate18(18'(sum_i >>> 15));
      model_q <= saturate18(18'(sum_q >>> 15));
    end
  end

  // Blended lag. For w in 0..16 the weighted sum lies between the model
  // term and the measured value, so only lag 0 needs saturation.
  logic signed [15:0] blended_i;
  logic signed [15:0] blended_q;
  logic signed [17:0] loaded_i;
  logic [31:0]        result;

  assign blended_i = 16'(sum_i >>> 4);
  assign blended_q = 16'(sum_q >>> 4);
  assign loaded_i  = 18'(blended_i) + $signed({2'b00, sigma2});

  always_ff @(posedge clk) begin
    if (result_take) begin
      if (sum_lag >= pilots)
        result <= '0;
      else if (sum_lag == 5'd0)
        result <= {16'h0000, saturate18(loaded_i)};
      else
        result <= {blended_q, blended_i};
    end
  end

  // The fill shifts stale results into entries N and up, which the blend
  // later overwrites with zero.
  assign tail = result;

endmodule
