// Vector update unit for the two sides of one work RAM. It keeps their block
// exponents and step sizes and runs one pass at a time: warm-start and b
// loads, r - alpha*q at 32 bits (A), its normalization with r^H r (B),
// x + alpha*p and r + beta*p (C), and the write-back of x. The whole unit
// holds in each cycle in which the lanes write q to its RAM, and a read is
// issued only when the next cycle is known to be free of q writes.
module vec_update (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [4:0]         n,

  // Pass command
  input  logic               cmd_valid,
  input  logic [2:0]         cmd_op,
  input  logic               cmd_local,
  input  logic               cmd_init,
  input  logic               cmd_zero,
  input  logic signed [7:0]  cmd_exp,
  input  logic [10:0]        cmd_ext_addr,
  output logic               idle,
  output logic               read_hold,
  output logic               done,
  output logic [35:0]        done_squares,
  output logic signed [11:0] done_squares_exp,
  output logic signed [7:0]  out_exp,

  // Direction shifts and exponents for the lanes
  output logic [1:0][3:0]    p_shift,
  output logic [1:0][11:0]   p_exp,
  output logic [1:0][3:0]    x_shift,
  output logic [1:0][11:0]   x_exp,

  // Product results and step sizes of this RAM's sides
  input  logic               prod_valid,
  input  logic               prod_local,
  input  logic signed [11:0] prod_q_exp,
  input  logic [4:0]         prod_q_shift,
  input  logic               prod_q_zero,
  input  logic               scalar_valid,
  input  logic               scalar_local,
  input  logic               scalar_alpha,
  input  logic [15:0]        scalar_mantissa,
  input  logic signed [11:0] scalar_exp,

  // Work RAM
  input  logic               freeze,
  input  logic               freeze_next,
  output logic               ren,
  output logic [6:0]         raddr,
  input  logic [63:0]        rdata,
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
  logic signed [11:0] x_e [2];
  logic [3:0]         x_s [2];
  logic               x_z [2];
  logic signed [11:0] r_e [2];
  logic [3:0]         r_s [2];
  logic               r_z [2];
  logic signed [11:0] p_e [2];
  logic [3:0]         p_s [2];
  logic               p_z [2];
  logic signed [11:0] q_e [2];
  logic [4:0]         q_s [2];
  logic               q_z [2];
  logic [15:0]        alpha_m [2];
  logic signed [11:0] alpha_e [2];
  logic [15:0]        beta_m  [2];
  logic signed [11:0] beta_e  [2];

  for (genvar h = 0; h < 2; h++) begin : g_dir
    assign p_shift[h] = p_s[h];
    assign p_exp[h]   = p_e[h] - 12'(p_s[h]);
    assign x_shift[h] = x_s[h];
    assign x_exp[h]   = x_e[h] - 12'(x_s[h]);
  end

  // Step sizes arrive from the scalar unit here
  always_ff @(posedge clk) begin
    if (scalar_valid) begin
      if (scalar_alpha) begin
        alpha_m[scalar_local] <= scalar_mantissa;
        alpha_e[scalar_local] <= scalar_exp;
      end else begin
        beta_m[scalar_local] <= scalar_mantissa;
        beta_e[scalar_local] <= scalar_exp;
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
  logic               side;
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
  assign steps  = (op == OP_PASSA || op == OP_PASSC) ? 2'd2 : ((op == OP_PASSB) ? 2'd1 : 2'd0);
  assign base   = side ? 7'd60 : 7'd0;
  assign adv    = !freeze;
  assign issue  = (state == S_RUN) && !freeze && !freeze_next;
  assign last_issue = (group == groups - 4'd1) && (step == steps);
  assign idle   = state == S_IDLE;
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
      side      <= cmd_local;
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
  logic [4:0]         shift_r_a;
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

  always_ff @(posedge clk) begin
    if (state == S_SETUP1) begin
      rx_exp  <= 14'(r_e[side]) - 14'(r_s[side]);
      xx_exp  <= 14'(x_e[side]) - 14'(x_s[side]);
      px_exp  <= 14'(p_e[side]) - 14'(p_s[side]);
      shift_r <= r_s[side];
      shift_p <= p_s[side];
      shift_x <= x_s[side];
      shift_q <= q_s[side];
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
      bound_q <= a_e + 14'(q_e[side]) + 14'sd32 - 14'(shift_q);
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
      shift_r_a  <= 5'(clamp(top_a - rx_exp, 14'd31));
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
        src0 = SRC_WORK;
        case (step)
          2'd0:    begin tag0 = TAG_R; addr0 = base + OFF_R + 7'(group); end
          2'd1:    begin tag0 = TAG_P; addr0 = base + OFF_P + 7'(group); end
          default: begin tag0 = TAG_X; addr0 = base + OFF_X + 7'(group); end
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
  logic [2:0] v1_bank;
  logic [3:0] v1_group;
  logic       v1_elem;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v1_valid <= 1'b0;
    end else if (adv) begin
      v1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      v1_tag   <= tag0;
      v1_src   <= src0;
      v1_bank  <= 3'(ext_addr0 >> 8);
      v1_group <= group;
      v1_elem  <= elem0;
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
      v2_valid <= v1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      v2_tag   <= v1_tag;
      v2_group <= v1_group;
      v2_elem  <= v1_elem;
      case (v1_src)
        SRC_WORK: v2_data <= rdata;
        SRC_WS:   v2_data <= ws_rdata[v1_bank];
        SRC_XC:   v2_data <= xc_rdata;
        default:  v2_data <= 64'd0;
      endcase
    end
  end

  // Stage 3: operands of one element (or one word for loads and write-back)
  logic [4:0]  elem_index;
  logic        low_used;
  logic        high_used;
  logic [63:0] load_word;
  logic [63:0] x_word;
  logic [63:0] r_hold;
  logic [63:0] p_hold;
  logic [31:0] q_re_shifted;
  logic [31:0] q_im_shifted;
  logic [31:0] wide_re_shifted;
  logic [31:0] wide_im_shifted;

  assign elem_index      = 5'({v2_group, v2_elem});
  assign low_used        = 5'({v2_group, 1'b0}) < n;
  assign high_used       = 5'({v2_group, 1'b1}) < n;
  assign load_word       = {high_used ? v2_data[63:32] : 32'd0, low_used ? v2_data[31:0] : 32'd0};
  assign x_word          = shift_word(v2_data, shift_x);
  assign q_re_shifted    = v2_data[31:0] << shift_q;
  assign q_im_shifted    = v2_data[63:32] << shift_q;
  assign wide_re_shifted = v2_data[31:0] << shift_wide;
  assign wide_im_shifted = v2_data[63:32] << shift_wide;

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

  logic        v3_valid;
  logic [2:0]  v3_kind;
  logic [3:0]  v3_group;
  logic        v3_elem;
  logic [63:0] v3_word;
  logic signed [31:0] v3_a_re;
  logic signed [31:0] v3_a_im;
  logic signed [15:0] v3_r_re;
  logic signed [15:0] v3_r_im;
  logic signed [15:0] v3_x_re;
  logic signed [15:0] v3_x_im;
  logic        pend_valid;
  logic [3:0]  pend_group;
  logic [31:0] pend_r;
  logic [31:0] pend_p;
  logic [31:0] pend_x;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v3_valid   <= 1'b0;
      pend_valid <= 1'b0;
    end else if (adv) begin
      v3_valid   <= (v2_valid && (v2_tag == TAG_LOAD || v2_tag == TAG_Q || v2_tag == TAG_WIDE
                                  || v2_tag == TAG_X || v2_tag == TAG_WRITE)) || pend_valid;
      pend_valid <= v2_valid && v2_tag == TAG_X;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      if (v2_valid && v2_tag == TAG_R) begin
        r_hold <= shift_word(v2_data, shift_r);
      end
      if (v2_valid && v2_tag == TAG_P) begin
        p_hold <= shift_word(v2_data, shift_p);
      end
      if (v2_valid && v2_tag == TAG_X) begin
        pend_group <= v2_group;
        pend_r     <= r_hold[63:32];
        pend_p     <= p_hold[63:32];
        pend_x     <= x_word[63:32];
      end

      v3_group <= v2_group;
      v3_elem  <= v2_elem;
      v3_kind  <= v2_tag;
      v3_word  <= load_word;
      v3_a_re  <= 32'd0;
      v3_a_im  <= 32'd0;
      v3_r_re  <= 16'd0;
      v3_r_im  <= 16'd0;
      v3_x_re  <= 16'd0;
      v3_x_im  <= 16'd0;
      if (pend_valid) begin
        v3_kind  <= TAG_X;
        v3_group <= pend_group;
        v3_elem  <= 1'b1;
        v3_a_re  <= 32'($signed(pend_p[15:0]));
        v3_a_im  <= 32'($signed(pend_p[31:16]));
        v3_r_re  <= pend_r[15:0];
        v3_r_im  <= pend_r[31:16];
        v3_x_re  <= pend_x[15:0];
        v3_x_im  <= pend_x[31:16];
      end else begin
        case (v2_tag)
          TAG_Q: begin
            if (elem_index < n) begin
              v3_a_re <= 32'($signed(q_re_shifted[31:8]));
              v3_a_im <= 32'($signed(q_im_shifted[31:8]));
              v3_r_re <= v2_elem ? r_hold[47:32] : r_hold[15:0];
              v3_r_im <= v2_elem ? r_hold[63:48] : r_hold[31:16];
            end
          end
          TAG_WIDE: begin
            v3_a_re <= wide_re_shifted;
            v3_a_im <= wide_im_shifted;
          end
          TAG_X: begin
            v3_elem <= 1'b0;
            v3_a_re <= 32'($signed(p_hold[15:0]));
            v3_a_im <= 32'($signed(p_hold[31:16]));
            v3_r_re <= r_hold[15:0];
            v3_r_im <= r_hold[31:16];
            v3_x_re <= x_word[15:0];
            v3_x_im <= x_word[31:16];
          end
          TAG_WRITE: begin
            for (int c = 0; c < 4; c++) begin
              v3_word[16*c +: 16] <= clip(x_word[16*c +: 16], write_mode);
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Stages 4 and 5: alpha and beta products
  logic signed [40:0] alpha_re;
  logic signed [40:0] alpha_im;
  logic signed [32:0] beta_re;
  logic signed [32:0] beta_im;
  logic signed [16:0] a_factor;
  logic signed [16:0] b_factor;

  assign a_factor = $signed({1'b0, a_m});
  assign b_factor = $signed({1'b0, b_m});

  mult_pipe #(.AW(17), .BW(24)) u_alpha_re (.clk(clk), .en(adv), .a(a_factor), .b(v3_a_re[23:0]), .p(alpha_re));
  mult_pipe #(.AW(17), .BW(24)) u_alpha_im (.clk(clk), .en(adv), .a(a_factor), .b(v3_a_im[23:0]), .p(alpha_im));
  mult_pipe #(.AW(17), .BW(16)) u_beta_re  (.clk(clk), .en(adv), .a(b_factor), .b(v3_a_re[15:0]), .p(beta_re));
  mult_pipe #(.AW(17), .BW(16)) u_beta_im  (.clk(clk), .en(adv), .a(b_factor), .b(v3_a_im[15:0]), .p(beta_im));

  logic        v4_valid;
  logic        v5_valid;
  logic [2:0]  v4_kind;
  logic [2:0]  v5_kind;
  logic [3:0]  v4_group;
  logic [3:0]  v5_group;
  logic        v4_elem;
  logic        v5_elem;
  logic [63:0] v4_word;
  logic [63:0] v5_word;
  logic [31:0] v4_a_re;
  logic [31:0] v4_a_im;
  logic [31:0] v5_a_re;
  logic [31:0] v5_a_im;
  logic [31:0] v4_rx;
  logic [31:0] v5_rx;
  logic [31:0] v4_xx;
  logic [31:0] v5_xx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v4_valid <= 1'b0;
      v5_valid <= 1'b0;
    end else if (adv) begin
      v4_valid <= v3_valid;
      v5_valid <= v4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      v4_kind  <= v3_kind;
      v4_group <= v3_group;
      v4_elem  <= v3_elem;
      v4_word  <= v3_word;
      v4_a_re  <= v3_a_re;
      v4_a_im  <= v3_a_im;
      v4_rx    <= {v3_r_im, v3_r_re};
      v4_xx    <= {v3_x_im, v3_x_re};
      v5_kind  <= v4_kind;
      v5_group <= v4_group;
      v5_elem  <= v4_elem;
      v5_word  <= v4_word;
      v5_a_re  <= v4_a_re;
      v5_a_im  <= v4_a_im;
      v5_rx    <= v4_rx;
      v5_xx    <= v4_xx;
    end
  end

  // Stage 6: alignment shifts
  logic        v6_valid;
  logic [2:0]  v6_kind;
  logic [3:0]  v6_group;
  logic        v6_elem;
  logic [63:0] v6_word;
  logic signed [31:0] v6_s0_re;
  logic signed [31:0] v6_s0_im;
  logic signed [31:0] v6_s1_re;
  logic signed [31:0] v6_s1_im;
  logic signed [31:0] v6_s2_re;
  logic signed [31:0] v6_s2_im;
  logic signed [31:0] v6_s3_re;
  logic signed [31:0] v6_s3_im;
  logic [31:0] v6_rx;

  logic signed [15:0] r5_re;
  logic signed [15:0] r5_im;
  logic signed [15:0] x5_re;
  logic signed [15:0] x5_im;

  assign r5_re = v5_rx[15:0];
  assign r5_im = v5_rx[31:16];
  assign x5_re = v5_xx[15:0];
  assign x5_im = v5_xx[31:16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v6_valid <= 1'b0;
    end else if (adv) begin
      v6_valid <= v5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      v6_kind  <= v5_kind;
      v6_group <= v5_group;
      v6_elem  <= v5_elem;
      v6_word  <= v5_word;
      v6_rx    <= v5_rx;
      case (v5_kind)
        TAG_Q: begin
          v6_s0_re <= $signed({r5_re[15], r5_re, 15'd0}) >>> shift_r_a;
          v6_s0_im <= $signed({r5_im[15], r5_im, 15'd0}) >>> shift_r_a;
          v6_s1_re <= zero_q ? 32'sd0 : 32'(alpha_re >>> shift_q_a);
          v6_s1_im <= zero_q ? 32'sd0 : 32'(alpha_im >>> shift_q_a);
        end
        TAG_WIDE: begin
          v6_s0_re <= 32'($signed(round16(v5_a_re)));
          v6_s0_im <= 32'($signed(round16(v5_a_im)));
        end
        default: begin
          v6_s0_re <= x_z[side] ? 32'sd0 : ($signed({x5_re, 16'd0}) >>> shift_xb);
          v6_s0_im <= x_z[side] ? 32'sd0 : ($signed({x5_im, 16'd0}) >>> shift_xb);
          v6_s1_re <= zero_x ? 32'sd0 : 32'(alpha_re >>> shift_xt);
          v6_s1_im <= zero_x ? 32'sd0 : 32'(alpha_im >>> shift_xt);
          v6_s2_re <= r_z[side] ? 32'sd0 : ($signed({r5_re, 16'd0}) >>> shift_pb);
          v6_s2_im <= r_z[side] ? 32'sd0 : ($signed({r5_im, 16'd0}) >>> shift_pb);
          v6_s3_re <= zero_p ? 32'sd0 : 32'(beta_re >>> shift_pt);
          v6_s3_im <= zero_p ? 32'sd0 : 32'(beta_im >>> shift_pt);
        end
      endcase
    end
  end

  // Stage 7: rounding of the alpha*q term, sums of pass C
  logic        v7_valid;
  logic [2:0]  v7_kind;
  logic [3:0]  v7_group;
  logic        v7_elem;
  logic [63:0] v7_word;
  logic signed [31:0] v7_t0_re;
  logic signed [31:0] v7_t0_im;
  logic signed [31:0] v7_t1_re;
  logic signed [31:0] v7_t1_im;
  logic [31:0] v7_rx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v7_valid <= 1'b0;
    end else if (adv) begin
      v7_valid <= v6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      v7_kind  <= v6_kind;
      v7_group <= v6_group;
      v7_elem  <= v6_elem;
      v7_word  <= v6_word;
      v7_rx    <= v6_rx;
      case (v6_kind)
        TAG_Q: begin
          v7_t0_re <= v6_s0_re;
          v7_t0_im <= v6_s0_im;
          v7_t1_re <= (v6_s1_re + 32'sd1) >>> 1;
          v7_t1_im <= (v6_s1_im + 32'sd1) >>> 1;
        end
        TAG_WIDE: begin
          v7_t0_re <= v6_s0_re;
          v7_t0_im <= v6_s0_im;
        end
        default: begin
          v7_t0_re <= v6_s0_re + v6_s1_re;
          v7_t0_im <= v6_s0_im + v6_s1_im;
          v7_t1_re <= v6_s2_re + v6_s3_re;
          v7_t1_im <= v6_s2_im + v6_s3_im;
        end
      endcase
    end
  end

  // Stage 8: residual difference, rounding of pass C
  logic        v8_valid;
  logic [2:0]  v8_kind;
  logic [3:0]  v8_group;
  logic        v8_elem;
  logic [63:0] v8_word;
  logic [31:0] v8_rx;
  logic signed [31:0] v8_u_re;
  logic signed [31:0] v8_u_im;
  logic [15:0] v8_v_re;
  logic [15:0] v8_v_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v8_valid <= 1'b0;
    end else if (adv) begin
      v8_valid <= v7_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      v8_kind  <= v7_kind;
      v8_group <= v7_group;
      v8_elem  <= v7_elem;
      v8_word  <= v7_word;
      v8_rx    <= v7_rx;
      case (v7_kind)
        TAG_Q: begin
          v8_u_re <= v7_t0_re - v7_t1_re;
          v8_u_im <= v7_t0_im - v7_t1_im;
        end
        TAG_WIDE: begin
          v8_u_re <= v7_t0_re;
          v8_u_im <= v7_t0_im;
        end
        default: begin
          v8_u_re <= 32'($signed(round16(v7_t0_re)));
          v8_u_im <= 32'($signed(round16(v7_t0_im)));
          v8_v_re <= round16(v7_t1_re);
          v8_v_im <= round16(v7_t1_im);
        end
      endcase
    end
  end

  // Stage 9: write commands, magnitude folds and square operands
  logic        wcmd_valid;
  logic [6:0]  wcmd_addr;
  logic [63:0] wcmd_data;
  logic        x_pending;
  logic [63:0] x_pending_data;
  logic [6:0]  x_pending_addr;
  logic [31:0] low_hold;
  logic [31:0] low_hold_p;
  logic        ws_valid;
  logic [3:0]  ws_group;
  logic [63:0] ws_data;
  logic        sq_valid;
  logic signed [15:0] sq_re;
  logic signed [15:0] sq_im;
  logic [30:0] fold_a;
  logic [14:0] fold_b;
  logic [14:0] fold_c;
  logic        nonzero_a;
  logic        nonzero_b;
  logic        nonzero_c;
  logic        start_pass;

  assign start_pass = state == S_SETUP1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wcmd_valid <= 1'b0;
      x_pending  <= 1'b0;
      ws_valid   <= 1'b0;
      sq_valid   <= 1'b0;
    end else if (adv) begin
      wcmd_valid <= 1'b0;
      ws_valid   <= 1'b0;
      sq_valid   <= 1'b0;
      if (x_pending) begin
        wcmd_valid <= 1'b1;
        x_pending  <= 1'b0;
      end
      if (v8_valid) begin
        case (v8_kind)
          TAG_LOAD: begin
            wcmd_valid <= 1'b1;
          end
          TAG_Q: begin
            wcmd_valid <= 1'b1;
            sq_valid   <= init;
          end
          TAG_WIDE: begin
            wcmd_valid <= v8_elem;
            sq_valid   <= 1'b1;
          end
          TAG_X: begin
            wcmd_valid <= v8_elem;
            x_pending  <= v8_elem;
          end
          default: begin
            ws_valid <= 1'b1;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      if (x_pending) begin
        wcmd_addr <= x_pending_addr;
        wcmd_data <= x_pending_data;
      end
      case (v8_kind)
        TAG_LOAD: begin
          wcmd_addr <= base + ((op == OP_LOADX) ? OFF_X : OFF_R) + 7'(v8_group);
          wcmd_data <= v8_word;
        end
        TAG_Q: begin
          wcmd_addr <= base + OFF_Q + 7'({v8_group, v8_elem});
          wcmd_data <= {v8_u_im, v8_u_re};
          sq_re     <= v8_rx[15:0];
          sq_im     <= v8_rx[31:16];
        end
        TAG_WIDE: begin
          wcmd_addr <= base + OFF_R + 7'(v8_group);
          wcmd_data <= {v8_u_im[15:0], v8_u_re[15:0], low_hold};
          sq_re     <= v8_u_re[15:0];
          sq_im     <= v8_u_im[15:0];
          if (!v8_elem) begin
            low_hold <= {v8_u_im[15:0], v8_u_re[15:0]};
          end
        end
        TAG_X: begin
          wcmd_addr      <= base + OFF_P + 7'(v8_group);
          wcmd_data      <= {v8_v_im, v8_v_re, low_hold_p};
          x_pending_addr <= base + OFF_X + 7'(v8_group);
          x_pending_data <= {v8_u_im[15:0], v8_u_re[15:0], low_hold};
          if (!v8_elem) begin
            low_hold   <= {v8_u_im[15:0], v8_u_re[15:0]};
            low_hold_p <= {v8_v_im, v8_v_re};
          end
        end
        default: begin
          ws_group <= v8_group;
          ws_data  <= v8_word;
        end
      endcase
    end
  end

  // Magnitude folds of what is written, for the next normalization
  always_ff @(posedge clk) begin
    if (start_pass) begin
      fold_a    <= 31'd0;
      fold_b    <= 15'd0;
      fold_c    <= 15'd0;
      nonzero_a <= 1'b0;
      nonzero_b <= 1'b0;
      nonzero_c <= 1'b0;
    end else if (adv && v8_valid) begin
      case (v8_kind)
        TAG_LOAD: begin
          fold_b <= fold_b | fold16(v8_word[15:0]) | fold16(v8_word[31:16])
                  | fold16(v8_word[47:32]) | fold16(v8_word[63:48]);
          nonzero_b <= nonzero_b || (v8_word != 64'd0);
        end
        TAG_Q: begin
          fold_a    <= fold_a | (v8_u_re[30:0] ^ {31{v8_u_re[31]}}) | (v8_u_im[30:0] ^ {31{v8_u_im[31]}});
          nonzero_a <= nonzero_a || (v8_u_re != 32'sd0) || (v8_u_im != 32'sd0);
        end
        TAG_WIDE: begin
          fold_b    <= fold_b | fold16(v8_u_re[15:0]) | fold16(v8_u_im[15:0]);
          nonzero_b <= nonzero_b || (v8_u_re[15:0] != 16'd0) || (v8_u_im[15:0] != 16'd0);
        end
        TAG_X: begin
          fold_b    <= fold_b | fold16(v8_u_re[15:0]) | fold16(v8_u_im[15:0]);
          nonzero_b <= nonzero_b || (v8_u_re[15:0] != 16'd0) || (v8_u_im[15:0] != 16'd0);
          fold_c    <= fold_c | fold16(v8_v_re) | fold16(v8_v_im);
          nonzero_c <= nonzero_c || (v8_v_re != 16'd0) || (v8_v_im != 16'd0);
        end
        default: begin
        end
      endcase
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

  // Stages 10 to 12: sum of squares
  logic signed [31:0] sq_re_prod;
  logic signed [31:0] sq_im_prod;
  logic               sq_valid_10;
  logic               sq_valid_11;
  logic [35:0]        squares;

  mult_pipe #(.AW(16), .BW(16)) u_sq_re (.clk(clk), .en(adv), .a(sq_re), .b(sq_re), .p(sq_re_prod));
  mult_pipe #(.AW(16), .BW(16)) u_sq_im (.clk(clk), .en(adv), .a(sq_im), .b(sq_im), .p(sq_im_prod));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_valid_10 <= 1'b0;
      sq_valid_11 <= 1'b0;
    end else if (adv) begin
      sq_valid_10 <= sq_valid;
      sq_valid_11 <= sq_valid_10;
    end
  end

  always_ff @(posedge clk) begin
    if (start_pass) begin
      squares <= 36'd0;
    end else if (adv && sq_valid_11) begin
      squares <= squares + 36'(sq_re_prod) + 36'(sq_im_prod);
    end
  end

  // Leading sign copies of what was written
  logic [4:0] lead_a;
  logic [3:0] lead_b;
  logic [3:0] lead_c;

  leading_zeros #(.W(31)) u_lead_a (.value(fold_a), .count(lead_a), .shifted());
  leading_zeros #(.W(15)) u_lead_b (.value(fold_b), .count(lead_b), .shifted());
  leading_zeros #(.W(15)) u_lead_c (.value(fold_c), .count(lead_c), .shifted());

  assign pipe_busy = v1_valid || v2_valid || v3_valid || pend_valid || v4_valid || v5_valid || v6_valid
                  || v7_valid || v8_valid || wcmd_valid || x_pending || ws_valid || sq_valid
                  || sq_valid_10 || sq_valid_11;

  // Results of the pass, and the side's new exponents
  logic signed [11:0] wide_exp;
  logic signed [11:0] r_new_exp;

  assign wide_exp  = 12'(top_a - 14'sd15);
  assign r_new_exp = q_e[side] - 12'(q_s[side]) + 12'sd16;

  assign done_squares     = squares;
  assign done_squares_exp = (op == OP_PASSA) ? 12'(rx_exp + rx_exp) : 12'(r_new_exp + r_new_exp);

  always_ff @(posedge clk) begin
    if (prod_valid) begin
      q_e[prod_local] <= prod_q_exp;
      q_s[prod_local] <= prod_q_shift;
      q_z[prod_local] <= prod_q_zero;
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
