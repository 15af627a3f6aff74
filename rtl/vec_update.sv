// Vector update unit. It keeps every side's block exponents and step sizes
// and runs one pass at a time, for one side, through one datapath of the
// form base + factor * vector: r - alpha*q at 32 bits (pass A), its
// normalization with r^H r (pass B), x + alpha*p and r + beta*p (pass C),
// plus the loads and the write-back. It holds in each cycle in which the
// lanes write q to the pass's RAM, and reads only when the next is free.
module vec_update (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [4:0]         n,

  // Pass command
  input  logic               cmd_valid,
  input  logic [2:0]         cmd_op,
  input  logic [1:0]         cmd_side,
  input  logic               cmd_init,
  input  logic               cmd_zero,
  input  logic signed [7:0]  cmd_exp,
  input  logic [10:0]        cmd_ext_addr,
  output logic               idle,
  output logic               read_hold,
  output logic               ram,
  output logic               done,
  output logic [35:0]        done_squares,
  output logic signed [11:0] done_squares_exp,
  output logic signed [7:0]  out_exp,

  // Direction shifts and exponents for the lanes
  output logic [3:0][3:0]    p_shift,
  output logic [3:0][11:0]   p_exp,
  output logic [3:0][3:0]    x_shift,
  output logic [3:0][11:0]   x_exp,

  // Product results and step sizes
  input  logic               prod_valid,
  input  logic [1:0]         prod_side,
  input  logic signed [11:0] prod_q_exp,
  input  logic [4:0]         prod_q_shift,
  input  logic               prod_q_zero,
  input  logic               scalar_valid,
  input  logic [1:0]         scalar_side,
  input  logic               scalar_alpha,
  input  logic [15:0]        scalar_mantissa,
  input  logic signed [11:0] scalar_exp,

  // Work RAMs; the pass uses the one of its side
  input  logic [1:0]         freeze,
  input  logic [1:0]         freeze_next,
  output logic               ren,
  output logic [6:0]         raddr,
  input  logic [1:0][63:0]   rdata,
  output logic               wen,
  output logic [6:0]         waddr,
  output logic [63:0]        wdata,

  // Warm-start banks and xcorr_ram
  output logic               ws_ce,
  output logic               ws_we,
  output logic [10:0]        ws_addr,
  output logic [63:0]        ws_wdata,
  input  logic [5:0][63:0]   ws_rdata,
  output logic               xc_ce,
  output logic [7:0]         xc_addr,
  input  logic [63:0]        xc_rdata,

  // Tap words
  output logic               tap_push,
  output logic [3:0]         tap_index,
  output logic [63:0]        tap_word
);

  localparam logic [2:0] OP_LOADX = 3'd0;
  localparam logic [2:0] OP_LOADB = 3'd1;
  localparam logic [2:0] OP_PASSA = 3'd2;
  localparam logic [2:0] OP_PASSB = 3'd3;
  localparam logic [2:0] OP_PASSC = 3'd4;
  localparam logic [2:0] OP_WRITE = 3'd5;

  localparam logic [2:0] TAG_LOAD  = 3'd0;
  localparam logic [2:0] TAG_R     = 3'd1;
  localparam logic [2:0] TAG_Q     = 3'd2;
  localparam logic [2:0] TAG_WIDE  = 3'd3;
  localparam logic [2:0] TAG_P     = 3'd4;
  localparam logic [2:0] TAG_X     = 3'd5;
  localparam logic [2:0] TAG_WRITE = 3'd6;
  localparam logic [2:0] TAG_GAP   = 3'd7;

  localparam logic [1:0] SRC_NONE  = 2'd0;
  localparam logic [1:0] SRC_WORK  = 2'd1;
  localparam logic [1:0] SRC_WS    = 2'd2;
  localparam logic [1:0] SRC_XC    = 2'd3;

  localparam logic [6:0] OFF_X = 7'd0;
  localparam logic [6:0] OFF_R = 7'd12;
  localparam logic [6:0] OFF_P = 7'd24;
  localparam logic [6:0] OFF_Q = 7'd36;

  // Shift each 16-bit component of a word left
  function automatic logic [63:0] shift_word(input logic [63:0] word, input logic [3:0] amount);
    for (int c = 0; c < 4; c++) begin
      shift_word[16*c +: 16] = word[16*c +: 16] << amount;
    end
  endfunction

  // Round a 32-bit value to its upper half, half up, saturating at the top
  function automatic logic [15:0] round16(input logic signed [31:0] value);
    logic signed [32:0] sum;
    sum = 33'(value) + 33'sd32768;
    round16 = ($signed(sum[32:16]) > 17'sd32767) ? 16'sd32767 : sum[31:16];
  endfunction

  function automatic logic [13:0] clamp(input logic signed [13:0] value, input logic [13:0] high);
    if (value < 0) begin
      clamp = 14'd0;
    end else if (value > $signed(high)) begin
      clamp = high;
    end else begin
      clamp = value;
    end
  endfunction

  function automatic logic signed [13:0] top_exp(input logic signed [13:0] first, input logic first_zero,
                                                  input logic signed [13:0] second, input logic second_zero);
    if (second_zero) begin
      top_exp = first;
    end else if (first_zero) begin
      top_exp = second;
    end else begin
      top_exp = (first > second) ? first : second;
    end
  endfunction

  function automatic logic [14:0] fold16(input logic [15:0] value);
    fold16 = value[14:0] ^ {15{value[15]}};
  endfunction

  // Per-side state
  logic signed [11:0] x_e [4];
  logic [3:0]         x_s [4];
  logic               x_z [4];
  logic signed [11:0] r_e [4];
  logic [3:0]         r_s [4];
  logic               r_z [4];
  logic signed [11:0] p_e [4];
  logic [3:0]         p_s [4];
  logic               p_z [4];
  logic signed [11:0] q_e [4];
  logic [4:0]         q_s [4];
  logic               q_z [4];
  logic [15:0]        alpha_m [4];
  logic signed [11:0] alpha_e [4];
  logic [15:0]        beta_m  [4];
  logic signed [11:0] beta_e  [4];

  for (genvar h = 0; h < 4; h++) begin : g_dir
    assign p_shift[h] = p_s[h];
    assign p_exp[h]   = p_e[h] - 12'(p_s[h]);
    assign x_shift[h] = x_s[h];
    assign x_exp[h]   = x_e[h] - 12'(x_s[h]);
  end

  // Step sizes arrive from the scalar unit here
  always_ff @(posedge clk) begin
    if (scalar_valid) begin
      if (scalar_alpha) begin
        alpha_m[scalar_side] <= scalar_mantissa;
        alpha_e[scalar_side] <= scalar_exp;
      end else begin
        beta_m[scalar_side] <= scalar_mantissa;
        beta_e[scalar_side] <= scalar_exp;
      end
    end
  end

  // Pass control
  typedef enum logic [2:0] {
    S_IDLE,
    S_SETUP1,
    S_SETUP2,
    S_SETUP3,
    S_SETUP4,
    S_RUN,
    S_DRAIN
  } state_t;

  state_t             state;
  logic [2:0]         op;
  logic [1:0]         side;
  logic               init;
  logic               zero_load;
  logic signed [7:0]  load_exp;
  logic [10:0]        ext_base;
  logic [3:0]         group;
  logic [1:0]         step;
  logic [3:0]         words;
  logic [3:0]         groups;
  logic [1:0]         steps;
  logic               issue;
  logic               last_issue;
  logic               adv;
  logic               pipe_busy;
  logic [6:0]         base;

  always_ff @(posedge clk) begin
    words <= 4'((n + 5'd1) >> 1);
  end

  assign groups = (op == OP_WRITE) ? 4'd12 : words;
  assign steps  = (op == OP_PASSC) ? 2'd3 : ((op == OP_PASSA) ? 2'd2 : ((op == OP_PASSB) ? 2'd1 : 2'd0));
  assign base   = side[1] ? 7'd60 : 7'd0;
  assign ram    = side[0];
  assign issue  = (state == S_RUN) && !freeze[ram] && !freeze_next[ram];
  assign last_issue = (group == groups - 4'd1) && (step == steps);
  assign idle   = state == S_IDLE;

  // The pipeline enable reaches about 2,600 flops, so it comes straight from
  // a register. The lanes' queue tells one cycle ahead whether a q word
  // will hold the RAM, and the side changes only when a command is taken.
  logic next_ram;

  assign next_ram = (state == S_IDLE && cmd_valid) ? cmd_side[0] : side[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adv <= 1'b1;
    end else begin
      adv <= !freeze_next[next_ram];
    end
  end
  assign read_hold = (state != S_IDLE) && (state != S_DRAIN) && (op != OP_LOADX) && (op != OP_LOADB);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE:   if (cmd_valid) state <= S_SETUP1;
        S_SETUP1: state <= S_SETUP2;
        S_SETUP2: state <= S_SETUP3;
        S_SETUP3: state <= S_SETUP4;
        S_SETUP4: state <= S_RUN;
        S_RUN:    if (issue && last_issue) state <= S_DRAIN;
        S_DRAIN:  if (!pipe_busy) state <= S_IDLE;
        default:  state <= S_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (state == S_DRAIN) && !pipe_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_IDLE && cmd_valid) begin
      op        <= cmd_op;
      side      <= cmd_side;
      init      <= cmd_init;
      zero_load <= cmd_zero;
      load_exp  <= cmd_exp;
      ext_base  <= cmd_ext_addr;
      group     <= 4'd0;
      step      <= 2'd0;
    end else if (issue) begin
      if (step == steps) begin
        step  <= 2'd0;
        group <= group + 4'd1;
      end else begin
        step <= step + 2'd1;
      end
    end
  end

  // Pass constants, worked out over four setup cycles
  logic signed [13:0] rx_exp;
  logic signed [13:0] xx_exp;
  logic signed [13:0] px_exp;
  logic [15:0]        a_m;
  logic signed [13:0] a_e;
  logic               a_zero;
  logic [15:0]        b_m;
  logic signed [13:0] b_e;
  logic               b_zero;
  logic signed [13:0] bound_q;
  logic               zero_q;
  logic signed [13:0] bound_x;
  logic               zero_x;
  logic signed [13:0] bound_p;
  logic               zero_p;
  logic signed [13:0] top_a;
  logic signed [13:0] new_x;
  logic signed [13:0] new_p;
  logic [5:0]         shift_r_a;
  logic [5:0]         shift_q_a;
  logic [4:0]         shift_xb;
  logic [4:0]         shift_xt;
  logic [4:0]         shift_pb;
  logic [4:0]         shift_pt;
  logic [3:0]         shift_r;
  logic [3:0]         shift_p;
  logic [3:0]         shift_x;
  logic [4:0]         shift_q;
  logic [4:0]         shift_wide;
  logic [1:0]         write_mode;
  logic signed [13:0] tap_exp;
  logic signed [13:0] q_bias;

  always_ff @(posedge clk) begin
    if (state == S_SETUP1) begin
      rx_exp  <= 14'(r_e[side]) - 14'(r_s[side]);
      xx_exp  <= 14'(x_e[side]) - 14'(x_s[side]);
      px_exp  <= 14'(p_e[side]) - 14'(p_s[side]);
      shift_r <= r_s[side];
      shift_p <= p_s[side];
      shift_x <= x_s[side];
      shift_q <= q_s[side];
      q_bias  <= 14'(q_e[side]) + 14'sd32 - 14'(q_s[side]);
      if (op == OP_PASSA && init) begin
        a_m    <= 16'h8000;
        a_e    <= -14'sd15;
        a_zero <= 1'b0;
      end else if (op == OP_PASSC && init) begin
        a_m    <= 16'd0;
        a_e    <= 14'sd0;
        a_zero <= 1'b1;
      end else begin
        a_m    <= alpha_m[side];
        a_e    <= 14'(alpha_e[side]);
        a_zero <= alpha_m[side] == 16'd0;
      end
      b_m    <= (op == OP_PASSC && init) ? 16'd0 : beta_m[side];
      b_e    <= 14'(beta_e[side]);
      b_zero <= (op == OP_PASSC && init) || beta_m[side] == 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_SETUP2) begin
      bound_q <= a_e + q_bias;
      zero_q  <= q_z[side] || a_zero;
      bound_x <= a_e + px_exp + 14'sd16;
      zero_x  <= a_zero || p_z[side];
      bound_p <= b_e + px_exp + 14'sd16;
      zero_p  <= b_zero || p_z[side];
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_SETUP3) begin
      top_a <= top_exp(rx_exp, r_z[side], bound_q, zero_q);
      new_x <= top_exp(xx_exp, x_z[side], bound_x, zero_x) + ((x_z[side] || zero_x) ? 14'sd0 : 14'sd1);
      new_p <= top_exp(rx_exp, r_z[side], bound_p, zero_p) + ((r_z[side] || zero_p) ? 14'sd0 : 14'sd1);
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_SETUP4) begin
      shift_r_a  <= 6'(clamp(top_a - rx_exp, 14'd31)) + 6'd1;
      shift_q_a  <= 6'(clamp(top_a - bound_q + 14'sd8, 14'd40));
      shift_xb   <= 5'(clamp(new_x - xx_exp, 14'd31));
      shift_xt   <= 5'(clamp(new_x - bound_x, 14'd31));
      shift_pb   <= 5'(clamp(new_p - rx_exp, 14'd31));
      shift_pt   <= 5'(clamp(new_p - bound_p, 14'd31));
      shift_wide <= q_s[side];
      tap_exp    <= xx_exp + 14'sd15;
      if (xx_exp + 14'sd15 < -14'sd128) begin
        write_mode <= 2'd1;
      end else if (xx_exp + 14'sd15 > 14'sd127) begin
        write_mode <= 2'd2;
      end else begin
        write_mode <= 2'd0;
      end
    end
  end

  always_comb begin
    if (write_mode == 2'd1) begin
      out_exp = -8'sd128;
    end else if (write_mode == 2'd2) begin
      out_exp = 8'sd127;
    end else begin
      out_exp = 8'(tap_exp);
    end
  end

  // Issue: address and source of each step
  logic [2:0] tag0;
  logic [1:0] src0;
  logic [6:0] addr0;
  logic       elem0;

  always_comb begin
    tag0  = TAG_LOAD;
    src0  = SRC_NONE;
    addr0 = base;
    elem0 = 1'b0;
    case (op)
      OP_LOADX: begin
        tag0 = TAG_LOAD;
        src0 = zero_load ? SRC_NONE : SRC_WS;
      end
      OP_LOADB: begin
        tag0 = TAG_LOAD;
        src0 = SRC_XC;
      end
      OP_PASSA: begin
        src0 = SRC_WORK;
        if (step == 2'd0) begin
          tag0  = TAG_R;
          addr0 = base + OFF_R + 7'(group);
        end else begin
          tag0  = TAG_Q;
          elem0 = step == 2'd2;
          addr0 = base + OFF_Q + 7'({group, 1'b0}) + 7'(step - 2'd1);
        end
      end
      OP_PASSB: begin
        src0  = SRC_WORK;
        tag0  = TAG_WIDE;
        elem0 = step[0];
        addr0 = base + OFF_Q + 7'({group, 1'b0}) + 7'(step);
      end
      OP_PASSC: begin
        // Four steps a word pair: r, p and x reads, then a gap, because the
        // pair takes four element operations
        src0 = SRC_WORK;
        case (step)
          2'd0:    begin tag0 = TAG_R; addr0 = base + OFF_R + 7'(group); end
          2'd1:    begin tag0 = TAG_P; addr0 = base + OFF_P + 7'(group); end
          2'd2:    begin tag0 = TAG_X; addr0 = base + OFF_X + 7'(group); end
          default: begin tag0 = TAG_GAP; src0 = SRC_NONE; end
        endcase
      end
      default: begin
        tag0  = TAG_WRITE;
        src0  = (group < words) ? SRC_WORK : SRC_NONE;
        addr0 = base + OFF_X + 7'(group);
      end
    endcase
  end

  logic [10:0] ext_addr0;

  assign ext_addr0 = ext_base + 11'(group);
  assign ren       = issue && (src0 == SRC_WORK);
  assign raddr     = addr0;

  // Warm-start and xcorr reads share the write-back's port
  logic        ws_read;
  logic [10:0] ws_write_addr;
  logic        ws_write;
  logic [63:0] ws_write_data;

  assign ws_read  = issue && (src0 == SRC_WS);
  assign ws_ce    = ws_read || ws_write;
  assign ws_we    = ws_write;
  assign ws_addr  = ws_write ? ws_write_addr : ext_addr0;
  assign ws_wdata = ws_write_data;
  assign xc_ce    = issue && (src0 == SRC_XC);
  assign xc_addr  = 8'(ext_addr0);

  // Stage 1: the RAM works on the read
  logic       v1_valid;
  logic [2:0] v1_tag;
  logic [1:0] v1_src;
  logic [5:0] v1_bank;
  logic [3:0] v1_group;
  logic       v1_elem;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v1_valid <= 1'b0;
    end else if (adv) begin
      v1_valid <= issue && tag0 != TAG_GAP;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      v1_tag   <= tag0;
      v1_src   <= src0;
      v1_bank  <= 6'd1 << ext_addr0[10:8];
      v1_group <= group;
      v1_elem  <= elem0;
    end
  end

  // Warm-start read data. The six banks span the macro area, so their words
  // are picked by a one-hot AND-OR and registered before the update unit,
  // and a warm-start read reaches stage 2 one cycle later than the others.
  // A pass reads from one source only and drains before the next, so the
  // two latencies never meet in the pipeline.
  logic        bank_valid;
  logic [2:0]  bank_tag;
  logic [3:0]  bank_group;
  logic        bank_elem;
  logic [63:0] bank_word;
  logic [63:0] bank_pick;
  logic        v1_ws;

  assign v1_ws = v1_src == SRC_WS;

  always_comb begin
    bank_pick = 64'd0;
    for (int b = 0; b < 6; b++) begin
      bank_pick = bank_pick | (ws_rdata[b] & {64{v1_bank[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
    end else if (adv) begin
      bank_valid <= v1_valid && v1_ws;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      bank_tag   <= v1_tag;
      bank_group <= v1_group;
      bank_elem  <= v1_elem;
      bank_word  <= bank_pick;
    end
  end

  // Stage 2: read data registered
  logic        v2_valid;
  logic [2:0]  v2_tag;
  logic [3:0]  v2_group;
  logic        v2_elem;
  logic [63:0] v2_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v2_valid <= 1'b0;
    end else if (adv) begin
      v2_valid <= (v1_valid && !v1_ws) || bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      if (bank_valid) begin
        v2_tag   <= bank_tag;
        v2_group <= bank_group;
        v2_elem  <= bank_elem;
        v2_data  <= bank_word;
      end else begin
        v2_tag   <= v1_tag;
        v2_group <= v1_group;
        v2_elem  <= v1_elem;
        case (v1_src)
          SRC_WORK: v2_data <= rdata[ram];
          SRC_XC:   v2_data <= xc_rdata;
          default:  v2_data <= 64'd0;
        endcase
      end
    end
  end

  // Saturation and flush of the write-back
  function automatic logic [15:0] clip(input logic [15:0] value, input logic [1:0] mode);
    if (mode == 2'd1 || value == 16'd0) begin
      clip = 16'd0;
    end else if (mode == 2'd2) begin
      clip = value[15] ? 16'h8000 : 16'h7fff;
    end else begin
      clip = value;
    end
  endfunction

  // Word path of the loads and the write-back, written from stage 3
  logic        low_used;
  logic        high_used;
  logic [63:0] x_norm;
  logic        w3_valid;
  logic [3:0]  w3_group;
  logic [63:0] w3_word;

  assign low_used  = 5'({v2_group, 1'b0}) < n;
  assign high_used = 5'({v2_group, 1'b1}) < n;
  assign x_norm    = shift_word(v2_data, shift_x);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w3_valid <= 1'b0;
    end else if (adv) begin
      w3_valid <= v2_valid && (v2_tag == TAG_LOAD || v2_tag == TAG_WRITE);
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      w3_group <= v2_group;
      if (v2_tag == TAG_WRITE) begin
        for (int c = 0; c < 4; c++) begin
          w3_word[16*c +: 16] <= clip(x_norm[16*c +: 16], write_mode);
        end
      end else begin
        w3_word <= {high_used ? v2_data[63:32] : 32'd0, low_used ? v2_data[31:0] : 32'd0};
      end
    end
  end

  // Stage 3: element operations. Pass C turns each word pair into x and p
  // operations for element 0 and then element 1, from a four-cycle queue.
  localparam logic [1:0] KIND_A = 2'd0;
  localparam logic [1:0] KIND_B = 2'd1;
  localparam logic [1:0] KIND_X = 2'd2;
  localparam logic [1:0] KIND_P = 2'd3;

  logic [63:0] r_hold;
  logic [63:0] p_hold;
  logic [63:0] pend_r;
  logic [63:0] pend_p;
  logic [63:0] pend_x;
  logic [3:0]  pend_group;
  logic [1:0]  pend_count;

  logic        op_valid;
  logic [1:0]  op_kind;
  logic        op_elem;
  logic [3:0]  op_group;
  logic [15:0] op_base_re;
  logic [15:0] op_base_im;
  logic [31:0] op_vec_re;
  logic [31:0] op_vec_im;
  logic [3:0]  op_base_shift;
  logic [4:0]  op_vec_shift;
  logic        op_in_range;

  always_comb begin
    op_valid      = 1'b0;
    op_kind       = KIND_A;
    op_elem       = v2_elem;
    op_group      = v2_group;
    op_base_re    = 16'd0;
    op_base_im    = 16'd0;
    op_vec_re     = 32'd0;
    op_vec_im     = 32'd0;
    op_base_shift = shift_r;
    op_vec_shift  = shift_q;
    op_in_range   = 5'({v2_group, v2_elem}) < n;
    if (pend_count != 2'd0) begin
      op_valid     = 1'b1;
      op_group     = pend_group;
      op_kind      = pend_count[0] ? KIND_P : KIND_X;
      op_elem      = pend_count != 2'd1;
      op_in_range  = 1'b1;
      op_vec_shift = 5'(shift_p);
      op_vec_re    = 32'($signed(op_elem ? pend_p[47:32] : pend_p[15:0]));
      op_vec_im    = 32'($signed(op_elem ? pend_p[63:48] : pend_p[31:16]));
      if (op_kind == KIND_X) begin
        op_base_shift = shift_x;
        op_base_re    = op_elem ? pend_x[47:32] : pend_x[15:0];
        op_base_im    = op_elem ? pend_x[63:48] : pend_x[31:16];
      end else begin
        op_base_re = op_elem ? pend_r[47:32] : pend_r[15:0];
        op_base_im = op_elem ? pend_r[63:48] : pend_r[31:16];
      end
    end else if (v2_valid) begin
      case (v2_tag)
        TAG_Q: begin
          op_valid   = 1'b1;
          op_kind    = KIND_A;
          op_base_re = v2_elem ? r_hold[47:32] : r_hold[15:0];
          op_base_im = v2_elem ? r_hold[63:48] : r_hold[31:16];
          op_vec_re  = v2_data[31:0];
          op_vec_im  = v2_data[63:32];
        end
        TAG_WIDE: begin
          op_valid     = 1'b1;
          op_kind      = KIND_B;
          op_vec_shift = shift_wide;
          op_vec_re    = v2_data[31:0];
          op_vec_im    = v2_data[63:32];
        end
        TAG_X: begin
          op_valid      = 1'b1;
          op_kind       = KIND_X;
          op_elem       = 1'b0;
          op_base_shift = shift_x;
          op_base_re    = v2_data[15:0];
          op_base_im    = v2_data[31:16];
          op_vec_shift  = 5'(shift_p);
          op_vec_re     = 32'($signed(p_hold[15:0]));
          op_vec_im     = 32'($signed(p_hold[31:16]));
        end
        default: begin
        end
      endcase
    end
  end

  logic        v3_valid;
  logic [1:0]  v3_kind;
  logic [3:0]  v3_group;
  logic        v3_elem;
  logic signed [15:0] v3_base_re;
  logic signed [15:0] v3_base_im;
  logic signed [31:0] v3_vec_re;
  logic signed [31:0] v3_vec_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v3_valid   <= 1'b0;
      pend_count <= 2'd0;
    end else if (adv) begin
      v3_valid <= op_valid;
      if (pend_count != 2'd0) begin
        pend_count <= pend_count + 2'd1;
      end else if (v2_valid && v2_tag == TAG_X) begin
        pend_count <= 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      if (v2_valid && v2_tag == TAG_R) begin
        r_hold <= v2_data;
      end
      if (v2_valid && v2_tag == TAG_P) begin
        p_hold <= v2_data;
      end
      if (pend_count == 2'd0 && v2_valid && v2_tag == TAG_X) begin
        pend_r     <= r_hold;
        pend_p     <= p_hold;
        pend_x     <= v2_data;
        pend_group <= v2_group;
      end
      v3_kind  <= op_kind;
      v3_group <= op_group;
      v3_elem  <= op_elem;
      if (op_in_range) begin
        v3_base_re <= op_base_re << op_base_shift;
        v3_base_im <= op_base_im << op_base_shift;
        v3_vec_re  <= op_vec_re << op_vec_shift;
        v3_vec_im  <= op_vec_im << op_vec_shift;
      end else begin
        v3_base_re <= 16'sd0;
        v3_base_im <= 16'sd0;
        v3_vec_re  <= 32'sd0;
        v3_vec_im  <= 32'sd0;
      end
    end
  end

  // Stage 4: multiplier operands, pass B rounding, base alignment. The
  // initial pass A has alpha = 1, so its multipliers square b instead.
  logic signed [16:0] mul_a_re;
  logic signed [16:0] mul_a_im;
  logic signed [23:0] mul_b_re;
  logic signed [23:0] mul_b_im;
  logic signed [15:0] rounded_re;
  logic signed [15:0] rounded_im;
  logic [5:0]         base_shift;
  logic               base_zero;

  assign rounded_re = round16(v3_vec_re);
  assign rounded_im = round16(v3_vec_im);

  always_comb begin
    case (v3_kind)
      KIND_A: begin
        base_shift = shift_r_a;
        base_zero  = 1'b0;
      end
      KIND_X: begin
        base_shift = 6'(shift_xb);
        base_zero  = x_z[side];
      end
      default: begin
        base_shift = 6'(shift_pb);
        base_zero  = r_z[side];
      end
    endcase
  end

  logic        v4_valid;
  logic [1:0]  v4_kind;
  logic [3:0]  v4_group;
  logic        v4_elem;
  logic signed [15:0] v4_out_re;
  logic signed [15:0] v4_out_im;
  logic signed [31:0] v4_base_re;
  logic signed [31:0] v4_base_im;
  logic signed [23:0] v4_vec_re;
  logic signed [23:0] v4_vec_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v4_valid <= 1'b0;
    end else if (adv) begin
      v4_valid <= v3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      v4_kind   <= v3_kind;
      v4_group  <= v3_group;
      v4_elem   <= v3_elem;
      v4_out_re <= rounded_re;
      v4_out_im <= rounded_im;
      v4_vec_re <= v3_vec_re[31:8];
      v4_vec_im <= v3_vec_im[31:8];
      v4_base_re <= base_zero ? 32'sd0 : ($signed({v3_base_re, 16'd0}) >>> base_shift);
      v4_base_im <= base_zero ? 32'sd0 : ($signed({v3_base_im, 16'd0}) >>> base_shift);
      case (v3_kind)
        KIND_A: begin
          mul_a_re <= init ? 17'(v3_base_re) : $signed({1'b0, a_m});
          mul_a_im <= init ? 17'(v3_base_im) : $signed({1'b0, a_m});
          mul_b_re <= init ? 24'(v3_base_re) : v3_vec_re[31:8];
          mul_b_im <= init ? 24'(v3_base_im) : v3_vec_im[31:8];
        end
        KIND_B: begin
          mul_a_re <= 17'(rounded_re);
          mul_a_im <= 17'(rounded_im);
          mul_b_re <= 24'(rounded_re);
          mul_b_im <= 24'(rounded_im);
        end
        KIND_X: begin
          mul_a_re <= $signed({1'b0, a_m});
          mul_a_im <= $signed({1'b0, a_m});
          mul_b_re <= 24'(v3_vec_re);
          mul_b_im <= 24'(v3_vec_im);
        end
        default: begin
          mul_a_re <= $signed({1'b0, b_m});
          mul_a_im <= $signed({1'b0, b_m});
          mul_b_re <= 24'(v3_vec_re);
          mul_b_im <= 24'(v3_vec_im);
        end
      endcase
    end
  end

  // Stages 5 and 6: the two products
  logic signed [40:0] prod_re;
  logic signed [40:0] prod_im;

  mult_pipe #(.AW(17), .BW(24)) u_mul_re (.clk(clk), .en(adv), .a(mul_a_re), .b(mul_b_re), .p(prod_re));
  mult_pipe #(.AW(17), .BW(24)) u_mul_im (.clk(clk), .en(adv), .a(mul_a_im), .b(mul_b_im), .p(prod_im));

  logic        v5_valid;
  logic        v6_valid;
  logic [1:0]  v5_kind;
  logic [1:0]  v6_kind;
  logic [3:0]  v5_group;
  logic [3:0]  v6_group;
  logic        v5_elem;
  logic        v6_elem;
  logic [31:0] v5_out;
  logic [31:0] v6_out;
  logic signed [31:0] v5_base_re;
  logic signed [31:0] v5_base_im;
  logic signed [31:0] v6_base_re;
  logic signed [31:0] v6_base_im;
  logic signed [23:0] v5_vec_re;
  logic signed [23:0] v5_vec_im;
  logic signed [23:0] v6_vec_re;
  logic signed [23:0] v6_vec_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v5_valid <= 1'b0;
      v6_valid <= 1'b0;
    end else if (adv) begin
      v5_valid <= v4_valid;
      v6_valid <= v5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      v5_kind    <= v4_kind;
      v5_group   <= v4_group;
      v5_elem    <= v4_elem;
      v5_out     <= {v4_out_im, v4_out_re};
      v5_base_re <= v4_base_re;
      v5_base_im <= v4_base_im;
      v5_vec_re  <= v4_vec_re;
      v5_vec_im  <= v4_vec_im;
      v6_kind    <= v5_kind;
      v6_group   <= v5_group;
      v6_elem    <= v5_elem;
      v6_out     <= v5_out;
      v6_base_re <= v5_base_re;
      v6_base_im <= v5_base_im;
      v6_vec_re  <= v5_vec_re;
      v6_vec_im  <= v5_vec_im;
    end
  end

  // Stage 7: term alignment; squares leave here for r^H r and b^H b
  logic signed [40:0] term_re;
  logic signed [40:0] term_im;
  logic [5:0]         term_shift;
  logic               term_zero;

  always_comb begin
    term_re    = prod_re;
    term_im    = prod_im;
    term_shift = shift_q_a;
    term_zero  = zero_q;
    case (v6_kind)
      KIND_A: begin
        if (init) begin
          term_re = $signed({v6_vec_re[23], v6_vec_re, 16'd0}) >>> 1;
          term_im = $signed({v6_vec_im[23], v6_vec_im, 16'd0}) >>> 1;
        end
      end
      KIND_X: begin
        term_shift = 6'(shift_xt);
        term_zero  = zero_x;
      end
      default: begin
        term_shift = 6'(shift_pt);
        term_zero  = zero_p;
      end
    endcase
  end

  logic        v7_valid;
  logic [1:0]  v7_kind;
  logic [3:0]  v7_group;
  logic        v7_elem;
  logic [31:0] v7_out;
  logic signed [31:0] v7_base_re;
  logic signed [31:0] v7_base_im;
  logic signed [31:0] v7_term_re;
  logic signed [31:0] v7_term_im;
  logic        sq_valid;
  logic signed [40:0] sq_re;
  logic signed [40:0] sq_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v7_valid <= 1'b0;
      sq_valid <= 1'b0;
    end else if (adv) begin
      v7_valid <= v6_valid;
      sq_valid <= v6_valid && (v6_kind == KIND_B || (v6_kind == KIND_A && init));
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      v7_kind    <= v6_kind;
      v7_group   <= v6_group;
      v7_elem    <= v6_elem;
      v7_out     <= v6_out;
      v7_base_re <= v6_base_re;
      v7_base_im <= v6_base_im;
      v7_term_re <= term_zero ? 32'sd0 : 32'(term_re >>> term_shift);
      v7_term_im <= term_zero ? 32'sd0 : 32'(term_im >>> term_shift);
      sq_re      <= prod_re;
      sq_im      <= prod_im;
    end
  end

  // Stage 8: half-up rounding of the alpha*q term, or the pass C sum
  logic        v8_valid;
  logic [1:0]  v8_kind;
  logic [3:0]  v8_group;
  logic        v8_elem;
  logic [31:0] v8_out;
  logic signed [31:0] v8_base_re;
  logic signed [31:0] v8_base_im;
  logic signed [31:0] v8_sum_re;
  logic signed [31:0] v8_sum_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v8_valid <= 1'b0;
    end else if (adv) begin
      v8_valid <= v7_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      v8_kind    <= v7_kind;
      v8_group   <= v7_group;
      v8_elem    <= v7_elem;
      v8_out     <= v7_out;
      v8_base_re <= v7_base_re;
      v8_base_im <= v7_base_im;
      if (v7_kind == KIND_A) begin
        v8_sum_re <= (v7_term_re + 32'sd1) >>> 1;
        v8_sum_im <= (v7_term_im + 32'sd1) >>> 1;
      end else begin
        v8_sum_re <= v7_base_re + v7_term_re;
        v8_sum_im <= v7_base_im + v7_term_im;
      end
    end
  end

  // Stage 9: residual difference, or rounding to 16 bits
  logic        v9_valid;
  logic [1:0]  v9_kind;
  logic [3:0]  v9_group;
  logic        v9_elem;
  logic [63:0] v9_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v9_valid <= 1'b0;
    end else if (adv) begin
      v9_valid <= v8_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      v9_kind  <= v8_kind;
      v9_group <= v8_group;
      v9_elem  <= v8_elem;
      case (v8_kind)
        KIND_A:  v9_data <= {v8_base_im - v8_sum_im, v8_base_re - v8_sum_re};
        KIND_B:  v9_data <= {32'd0, v8_out};
        default: v9_data <= {32'd0, round16(v8_sum_im), round16(v8_sum_re)};
      endcase
    end
  end

  // Stage 10: write commands, magnitude folds
  logic        wcmd_valid;
  logic [6:0]  wcmd_addr;
  logic [63:0] wcmd_data;
  logic [31:0] low_x;
  logic [31:0] low_p;
  logic        ws_valid;
  logic [3:0]  ws_group;
  logic [63:0] ws_data;
  logic [30:0] fold_a;
  logic [14:0] fold_b;
  logic [14:0] fold_c;
  logic        nonzero_a;
  logic        nonzero_b;
  logic        nonzero_c;
  logic        start_pass;
  logic [15:0] v9_re;
  logic [15:0] v9_im;

  assign start_pass = state == S_SETUP1;
  assign v9_re      = v9_data[15:0];
  assign v9_im      = v9_data[31:16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wcmd_valid <= 1'b0;
      ws_valid   <= 1'b0;
    end else if (adv) begin
      wcmd_valid <= (w3_valid && (op == OP_LOADX || op == OP_LOADB))
                 || (v9_valid && (v9_kind == KIND_A || v9_elem));
      ws_valid   <= w3_valid && op == OP_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      if (w3_valid) begin
        wcmd_addr <= base + ((op == OP_LOADX) ? OFF_X : OFF_R) + 7'(w3_group);
        wcmd_data <= w3_word;
        ws_group  <= w3_group;
        ws_data   <= w3_word;
      end else begin
        case (v9_kind)
          KIND_A: begin
            wcmd_addr <= base + OFF_Q + 7'({v9_group, v9_elem});
            wcmd_data <= v9_data;
          end
          KIND_B: begin
            wcmd_addr <= base + OFF_R + 7'(v9_group);
            wcmd_data <= {v9_data[31:0], low_x};
          end
          KIND_X: begin
            wcmd_addr <= base + OFF_X + 7'(v9_group);
            wcmd_data <= {v9_data[31:0], low_x};
          end
          default: begin
            wcmd_addr <= base + OFF_P + 7'(v9_group);
            wcmd_data <= {v9_data[31:0], low_p};
          end
        endcase
      end
      if (v9_valid && !v9_elem) begin
        if (v9_kind == KIND_P) begin
          low_p <= v9_data[31:0];
        end else begin
          low_x <= v9_data[31:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_pass) begin
      fold_a    <= 31'd0;
      fold_b    <= 15'd0;
      fold_c    <= 15'd0;
      nonzero_a <= 1'b0;
      nonzero_b <= 1'b0;
      nonzero_c <= 1'b0;
    end else if (adv) begin
      if (w3_valid) begin
        fold_b <= fold_b | fold16(w3_word[15:0]) | fold16(w3_word[31:16])
                | fold16(w3_word[47:32]) | fold16(w3_word[63:48]);
        nonzero_b <= nonzero_b || (w3_word != 64'd0);
      end
      if (v9_valid) begin
        case (v9_kind)
          KIND_A: begin
            fold_a    <= fold_a | (v9_data[30:0] ^ {31{v9_data[31]}}) | (v9_data[62:32] ^ {31{v9_data[63]}});
            nonzero_a <= nonzero_a || (v9_data != 64'd0);
          end
          KIND_P: begin
            fold_c    <= fold_c | fold16(v9_re) | fold16(v9_im);
            nonzero_c <= nonzero_c || (v9_data[31:0] != 32'd0);
          end
          default: begin
            fold_b    <= fold_b | fold16(v9_re) | fold16(v9_im);
            nonzero_b <= nonzero_b || (v9_data[31:0] != 32'd0);
          end
        endcase
      end
    end
  end

  assign wen   = wcmd_valid && adv;
  assign waddr = wcmd_addr;
  assign wdata = wcmd_data;

  assign ws_write      = ws_valid && adv;
  assign ws_write_addr = ext_base + 11'(ws_group);
  assign ws_write_data = ws_data;
  assign tap_push      = ws_valid && adv;
  assign tap_index     = ws_group;
  assign tap_word      = ws_data;

  // Sum of squares: r^H r in pass B, b^H b in the initial pass A
  logic [35:0] squares;

  always_ff @(posedge clk) begin
    if (start_pass) begin
      squares <= 36'd0;
    end else if (adv && sq_valid) begin
      squares <= squares + 36'(sq_re) + 36'(sq_im);
    end
  end

  // Leading sign copies of what was written
  logic [4:0] lead_a;
  logic [3:0] lead_b;
  logic [3:0] lead_c;

  leading_zeros #(.W(31)) u_lead_a (.value(fold_a), .count(lead_a), .shifted());
  leading_zeros #(.W(15)) u_lead_b (.value(fold_b), .count(lead_b), .shifted());
  leading_zeros #(.W(15)) u_lead_c (.value(fold_c), .count(lead_c), .shifted());

  assign pipe_busy = v1_valid || bank_valid || v2_valid || w3_valid || v3_valid || pend_count != 2'd0 || v4_valid
                  || v5_valid || v6_valid || v7_valid || sq_valid || v8_valid || v9_valid
                  || wcmd_valid || ws_valid;

  // Results of the pass, and the side's new exponents
  logic signed [11:0] wide_exp;
  logic signed [11:0] r_new_exp;

  assign wide_exp  = 12'(top_a - 14'sd15);
  assign r_new_exp = 12'(q_bias) - 12'sd16;

  assign done_squares     = squares;
  assign done_squares_exp = (op == OP_PASSA) ? 12'(rx_exp + rx_exp) : 12'(r_new_exp + r_new_exp);

  always_ff @(posedge clk) begin
    if (prod_valid) begin
      q_e[prod_side] <= prod_q_exp;
      q_s[prod_side] <= prod_q_shift;
      q_z[prod_side] <= prod_q_zero;
    end
    if (state == S_DRAIN && !pipe_busy) begin
      case (op)
        OP_LOADX: begin
          x_e[side] <= zero_load ? 12'sd0 : 12'(load_exp) - 12'sd15;
          x_s[side] <= nonzero_b ? lead_b : 4'd0;
          x_z[side] <= !nonzero_b;
        end
        OP_LOADB: begin
          r_e[side] <= 12'(load_exp) - 12'sd15;
          r_s[side] <= nonzero_b ? lead_b : 4'd0;
          r_z[side] <= !nonzero_b;
        end
        OP_PASSA: begin
          q_e[side] <= wide_exp;
          q_s[side] <= nonzero_a ? lead_a : 5'd0;
          q_z[side] <= !nonzero_a;
        end
        OP_PASSB: begin
          r_e[side] <= r_new_exp;
          r_s[side] <= nonzero_b ? lead_b : 4'd0;
          r_z[side] <= !nonzero_b;
        end
        OP_PASSC: begin
          x_e[side] <= 12'(new_x);
          x_s[side] <= nonzero_b ? lead_b : 4'd0;
          x_z[side] <= !nonzero_b;
          p_e[side] <= 12'(new_p);
          p_s[side] <= nonzero_c ? lead_c : 4'd0;
          p_z[side] <= !nonzero_c;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
