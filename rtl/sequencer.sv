// Sequencer: up to four right-hand sides ("sides") run at once, one output
// each, side s in work RAM s%2 at base 60*(s/2). A side loads its warm start
// and b, forms the initial residual, then iterates product, alpha, passes A
// and B, beta and pass C until a stop, writes its taps back and takes the
// next output. Each cycle the lanes, each update unit, the scalar unit and
// the shared warm-start/xcorr port are granted to at most one side each, and
// a product and an update pass never share a RAM's read port.
module sequencer #(
  parameter int UNITS = 1
) (
  input  logic               clk,
  input  logic               rst_n,

  // Solve handshake and configuration
  input  logic               solve_start,
  input  logic [2:0]         solve_config,
  input  logic [8*32-1:0]    cfg_solve,
  input  logic               cfg_clear_warm,
  input  logic               mbist_clear,
  input  logic               error_clear,
  output logic               busy,
  output logic [15:0]        solve_count,
  output logic [15:0]        breakdown_count,
  output logic [4:0]         n,
  output logic [5:0]         threshold,

  // Lanes
  input  logic               mv_ready,
  input  logic [1:0]         mv_read_hold,
  input  logic               mv_done,
  input  logic [1:0]         mv_done_slot,
  output logic               mv_start,
  output logic [1:0]         mv_slot,
  output logic               mv_init,

  // Update units
  input  logic [1:0]         vu_idle,
  input  logic [1:0]         vu_read_hold,
  input  logic [1:0]         vu_done,
  input  logic [1:0][35:0]   vu_squares,
  input  logic [1:0][11:0]   vu_squares_exp,
  input  logic [1:0][7:0]    vu_out_exp,
  output logic [1:0]         vu_cmd_valid,
  output logic [1:0][2:0]    vu_cmd_op,
  output logic [1:0][1:0]    vu_cmd_side,
  output logic [1:0]         vu_cmd_init,
  output logic [1:0]         vu_cmd_zero,
  output logic [1:0][7:0]    vu_cmd_exp,
  output logic [1:0][10:0]   vu_cmd_ext_addr,
  output logic               ext_vu,
  output logic               ext_vu_unit,

  // Scalar unit
  output logic               scalar_req_valid,
  output logic               scalar_req_bb,
  output logic [1:0]         scalar_req_slot,
  output logic [35:0]        scalar_req_squares,
  output logic signed [11:0] scalar_req_exp,
  input  logic               scalar_req_ready,
  input  logic               scalar_valid,
  input  logic               scalar_alpha,
  input  logic [1:0]         scalar_slot,
  input  logic               scalar_breakdown,
  input  logic               scalar_stop,

  // Own xcorr_ram accesses: exponent words
  output logic               xc_ce,
  output logic               xc_we,
  output logic [7:0]         xc_addr,
  output logic [63:0]        xc_wdata,
  input  logic [63:0]        xc_rdata,

  // Tap sidebands of the write-back in progress
  input  logic               tap_empty,
  output logic [2:0]         tap_config,
  output logic [3:0]         tap_output,
  output logic [1:0]         tap_status
);

  localparam logic [2:0] OP_LOADX = 3'd0;
  localparam logic [2:0] OP_LOADB = 3'd1;
  localparam logic [2:0] OP_PASSA = 3'd2;
  localparam logic [2:0] OP_PASSB = 3'd3;
  localparam logic [2:0] OP_PASSC = 3'd4;
  localparam logic [2:0] OP_WRITE = 3'd5;

  typedef enum logic [4:0] {
    F_IDLE,
    F_LOADX,  F_LOADX_RUN,
    F_LOADB,  F_LOADB_RUN,
    F_PRODI,  F_PRODI_RUN,
    F_PAI,    F_PAI_RUN,
    F_BB,
    F_PBI,    F_PBI_RUN,
    F_BETAI,  F_BETAI_WAIT,
    F_PCI,    F_PCI_RUN,
    F_PROD,   F_PROD_RUN,
    F_PA,     F_PA_RUN,
    F_PB,     F_PB_RUN,
    F_BETA,   F_BETA_WAIT,
    F_PC,     F_PC_RUN,
    F_WB,     F_WB_RUN,
    F_EXPW
  } side_state_t;

  // Solve registers, copied at the start
  logic       running;
  logic       starting;
  logic [2:0] start_step;
  logic [2:0] config_id;
  logic [4:0] outputs;
  logic [3:0] cap;
  logic       warm_enable;
  logic [4:0] next_output;
  logic [31:0] cfg_word;

  assign cfg_word = cfg_solve[32*solve_config +: 32];

  always_ff @(posedge clk) begin
    if (solve_start && !busy) begin
      config_id   <= solve_config;
      n           <= cfg_word[4:0];
      outputs     <= cfg_word[9:5];
      cap         <= (cfg_word[13:10] == 4'd0) ? 4'd1 : cfg_word[13:10];
      threshold   <= cfg_word[19:14];
      warm_enable <= cfg_word[29];
    end
  end

  // Exponent words of the solve: b exponents and warm-start exponents
  logic [63:0] b_exp_word    [2];
  logic [63:0] warm_exp_word [2];

  // Side state
  side_state_t state     [4];
  logic [3:0]  out_index [4];
  logic [3:0]  iteration [4];
  logic [1:0]  status    [4];
  logic        stop      [4];
  logic [35:0] squares   [4];
  logic signed [11:0] squares_exp [4];

  logic [127:0] warm_valid;

  logic all_idle;

  always_comb begin
    all_idle = 1'b1;
    for (int s = 0; s < 4; s++) begin
      if (state[s] != F_IDLE) begin
        all_idle = 1'b0;
      end
    end
  end

  // Requests of each side
  logic [3:0] want_mv;
  logic [3:0] want_vu;
  logic [3:0] want_scalar;
  logic [2:0] vu_op     [4];
  logic [3:0] vu_reads;
  logic [3:0] vu_ext;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      want_mv[s]     = state[s] == F_PRODI || state[s] == F_PROD;
      want_scalar[s] = state[s] == F_BB || state[s] == F_BETAI || state[s] == F_BETA;
      want_vu[s]     = 1'b1;
      vu_op[s]       = OP_LOADX;
      case (state[s])
        F_LOADX:       vu_op[s] = OP_LOADX;
        F_LOADB:       vu_op[s] = OP_LOADB;
        F_PAI, F_PA:   vu_op[s] = OP_PASSA;
        F_PBI, F_PB:   vu_op[s] = OP_PASSB;
        F_PCI, F_PC:   vu_op[s] = OP_PASSC;
        F_WB:          vu_op[s] = OP_WRITE;
        default:       want_vu[s] = 1'b0;
      endcase
      vu_reads[s] = vu_op[s] != OP_LOADX && vu_op[s] != OP_LOADB;
      vu_ext[s]   = vu_op[s] == OP_LOADX || vu_op[s] == OP_LOADB || vu_op[s] == OP_WRITE;
    end
  end

  // Lane grant, rotating priority
  logic [1:0] mv_pointer;
  logic       mv_grant;
  logic [1:0] mv_grant_slot;

  always_comb begin
    mv_grant      = 1'b0;
    mv_grant_slot = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      logic [1:0] s;
      s = mv_pointer + 2'(k);
      if (want_mv[s] && mv_ready && !vu_read_hold[s[0]]) begin
        mv_grant      = 1'b1;
        mv_grant_slot = s;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mv_pointer <= 2'd0;
    end else if (mv_grant) begin
      mv_pointer <= mv_grant_slot + 2'd1;
    end
  end

  assign mv_start = mv_grant;
  assign mv_slot  = mv_grant_slot;
  assign mv_init  = state[mv_grant_slot] == F_PRODI;

  // Update unit grants: with one unit it serves all four sides, with two
  // unit u serves the sides of work RAM u. A RAM that a product could start
  // on this cycle is left to the lanes, and the shared port goes to one unit
  // at a time, alternating when both want it. Every term here comes from
  // registers, so the grants do not wait for the lane arbitration.
  function automatic logic unit_of(input int side);
    unit_of = (UNITS == 2) ? 1'(side % 2) : 1'b0;
  endfunction

  logic       ext_busy;
  logic       ext_unit;
  logic       ext_turn;
  logic [3:0] vu_ok;
  logic [1:0] vu_grant;
  logic [1:0][1:0] vu_grant_side;
  logic [1:0][1:0] vu_pointer;
  logic [1:0] vu_uses_ext;
  logic [3:0] ext_ready;
  logic [1:0] ext_want;
  logic [1:0] lanes_want;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      ext_ready[s] = vu_ext[s] && want_vu[s] && !(vu_op[s] == OP_WRITE && !tap_empty);
    end
    ext_want = 2'b00;
    for (int s = 0; s < 4; s++) begin
      if (ext_ready[s] && vu_idle[unit_of(s)]) begin
        ext_want[unit_of(s)] = 1'b1;
      end
    end
    for (int r = 0; r < 2; r++) begin
      lanes_want[r] = mv_ready && (want_mv[r] || want_mv[r+2]);
    end
    for (int s = 0; s < 4; s++) begin
      vu_ok[s] = want_vu[s] && vu_idle[unit_of(s)];
      if (vu_reads[s] && (mv_read_hold[s % 2] || lanes_want[s % 2])) begin
        vu_ok[s] = 1'b0;
      end
      if (vu_ext[s] && (ext_busy || starting || (ext_turn != unit_of(s) && ext_want[!unit_of(s)]))) begin
        vu_ok[s] = 1'b0;
      end
      if (vu_op[s] == OP_WRITE && !tap_empty) begin
        vu_ok[s] = 1'b0;
      end
    end
    vu_grant      = 2'b00;
    vu_grant_side = '0;
    for (int u = 0; u < UNITS; u++) begin
      for (int k = 3; k >= 0; k--) begin
        logic [1:0] s;
        s = vu_pointer[u] + 2'(k);
        if (unit_of(int'(s)) == 1'(u) && vu_ok[s]) begin
          vu_grant[u]      = 1'b1;
          vu_grant_side[u] = s;
        end
      end
    end
  end

  assign vu_uses_ext[0] = vu_grant[0] && vu_ext[vu_grant_side[0]];
  assign vu_uses_ext[1] = vu_grant[1] && vu_ext[vu_grant_side[1]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ext_turn <= 1'b0;
    end else if (vu_uses_ext[0] || vu_uses_ext[1]) begin
      ext_turn <= !vu_uses_ext[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vu_pointer <= '0;
    end else begin
      for (int u = 0; u < 2; u++) begin
        if (vu_grant[u]) begin
          vu_pointer[u] <= vu_grant_side[u] + 2'd1;
        end
      end
    end
  end

  // Command fields of each side, fixed when it takes its output
  logic [10:0] side_ws_addr [4];
  logic [7:0]  side_xc_addr [4];
  logic [7:0]  side_b_exp   [4];
  logic [7:0]  side_w_exp   [4];
  logic        side_zero    [4];

  for (genvar r = 0; r < 2; r++) begin : g_cmd
    logic [1:0] s;
    assign s = vu_grant_side[r];
    assign vu_cmd_valid[r]    = vu_grant[r];
    assign vu_cmd_op[r]       = vu_op[s];
    assign vu_cmd_side[r]     = s;
    assign vu_cmd_init[r]     = state[s] == F_PAI || state[s] == F_PBI || state[s] == F_PCI;
    assign vu_cmd_zero[r]     = side_zero[s];
    assign vu_cmd_exp[r]      = (state[s] == F_LOADB) ? side_b_exp[s] : side_w_exp[s];
    assign vu_cmd_ext_addr[r] = (state[s] == F_LOADB) ? {3'd0, side_xc_addr[s]} : side_ws_addr[s];
  end

  // Ownership of the warm-start/xcorr port
  logic       expw_active;
  logic [1:0] expw_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ext_busy <= 1'b0;
      ext_unit <= 1'b0;
    end else begin
      if (vu_uses_ext[0]) begin
        ext_busy <= 1'b1;
        ext_unit <= 1'b0;
      end else if (vu_uses_ext[1]) begin
        ext_busy <= 1'b1;
        ext_unit <= 1'b1;
      end else if (expw_active) begin
        ext_busy <= 1'b0;
      end else if (ext_busy && vu_done[ext_unit]) begin
        for (int s = 0; s < 4; s++) begin
          if (unit_of(s) == ext_unit && (state[s] == F_LOADX_RUN || state[s] == F_LOADB_RUN)) begin
            ext_busy <= 1'b0;
          end
        end
      end
    end
  end

  assign ext_vu     = ext_busy && !expw_active;
  assign ext_vu_unit = ext_unit;

  // Scalar requests, lowest side first
  logic [1:0] scalar_pick;
  logic       scalar_any;

  always_comb begin
    scalar_any  = 1'b0;
    scalar_pick = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (want_scalar[s]) begin
        scalar_any  = 1'b1;
        scalar_pick = 2'(s);
      end
    end
  end

  // One request register in front of the scalar unit; a side moves on once
  // its request is in the register
  logic scalar_taken;

  assign scalar_taken = scalar_any && (!scalar_req_valid || scalar_req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scalar_req_valid <= 1'b0;
    end else if (scalar_taken) begin
      scalar_req_valid <= 1'b1;
    end else if (scalar_req_ready) begin
      scalar_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scalar_taken) begin
      scalar_req_bb      <= state[scalar_pick] == F_BB;
      scalar_req_slot    <= scalar_pick;
      scalar_req_squares <= squares[scalar_pick];
      scalar_req_exp     <= squares_exp[scalar_pick];
    end
  end

  // Exponent write after a write-back
  always_comb begin
    expw_active = 1'b0;
    expw_slot   = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (state[s] == F_EXPW) begin
        expw_active = 1'b1;
        expw_slot   = 2'(s);
      end
    end
  end

  logic [3:0] expw_output;

  assign expw_output = out_index[expw_slot];

  always_comb begin
    xc_ce    = 1'b0;
    xc_we    = 1'b0;
    xc_addr  = 8'd0;
    xc_wdata = warm_exp_word[expw_output[3]];
    if (starting) begin
      xc_ce = start_step < 3'd4;
      case (start_step[1:0])
        2'd0:    xc_addr = 8'd208;
        2'd1:    xc_addr = 8'd209;
        2'd2:    xc_addr = 8'd192 + {4'd0, config_id, 1'b0};
        default: xc_addr = 8'd193 + {4'd0, config_id, 1'b0};
      endcase
    end else if (expw_active) begin
      xc_ce   = 1'b1;
      xc_we   = 1'b1;
      xc_addr = 8'd192 + {4'd0, config_id, 1'b0} + {7'd0, expw_output[3]};
    end
  end

  // Solve control
  logic finish;

  assign finish = running && !starting && all_idle && tap_empty && next_output == outputs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      running     <= 1'b0;
      starting    <= 1'b0;
      start_step  <= 3'd0;
      solve_count <= 16'd0;
    end else begin
      if (solve_start && !busy) begin
        busy       <= 1'b1;
        running    <= 1'b1;
        starting   <= 1'b1;
        start_step <= 3'd0;
      end else if (starting) begin
        start_step <= start_step + 3'd1;
        if (start_step == 3'd4) begin
          starting <= 1'b0;
        end
      end else if (finish) begin
        busy        <= 1'b0;
        running     <= 1'b0;
        solve_count <= solve_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      case (start_step)
        3'd1:    b_exp_word[0]    <= xc_rdata;
        3'd2:    b_exp_word[1]    <= xc_rdata;
        3'd3:    warm_exp_word[0] <= xc_rdata;
        3'd4:    warm_exp_word[1] <= xc_rdata;
        default: begin
        end
      endcase
    end else begin
      for (int s = 0; s < 4; s++) begin
        // The byte is picked by compare, not by a variable part-select, because
        // Yosys turns that write into a shift by a negative offset, and the
        // mutant bench built from it with --x-assign unique gets it wrong.
        for (int b = 0; b < 8; b++) begin
          if (state[s] == F_WB_RUN && vu_done[unit_of(s)] && out_index[s][2:0] == 3'(b)) begin
            warm_exp_word[out_index[s][3]][8*b +: 8] <= vu_out_exp[unit_of(s)];
          end
        end
      end
    end
  end

  // Output assignment: the lowest idle side takes the next output
  logic       assign_any;
  logic [1:0] assign_side;

  always_comb begin
    assign_any  = 1'b0;
    assign_side = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (state[s] == F_IDLE) begin
        assign_any  = 1'b1;
        assign_side = 2'(s);
      end
    end
    if (!running || starting || next_output >= outputs) begin
      assign_any = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (solve_start && !busy) begin
      next_output <= 5'd0;
    end else if (assign_any) begin
      next_output <= next_output + 5'd1;
    end
  end

  // Side state machines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        state[s] <= F_IDLE;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        logic vu_granted;
        logic done_here;
        vu_granted = vu_grant[unit_of(s)] && vu_grant_side[unit_of(s)] == 2'(s);
        done_here  = vu_done[unit_of(s)];
        case (state[s])
          F_IDLE:       if (assign_any && assign_side == 2'(s)) state[s] <= F_LOADX;
          F_LOADX:      if (vu_granted) state[s] <= F_LOADX_RUN;
          F_LOADX_RUN:  if (done_here) state[s] <= F_LOADB;
          F_LOADB:      if (vu_granted) state[s] <= F_LOADB_RUN;
          F_LOADB_RUN:  if (done_here) state[s] <= F_PRODI;
          F_PRODI:      if (mv_grant && mv_grant_slot == 2'(s)) state[s] <= F_PRODI_RUN;
          F_PRODI_RUN:  if (mv_done && mv_done_slot == 2'(s)) state[s] <= F_PAI;
          F_PAI:        if (vu_granted) state[s] <= F_PAI_RUN;
          F_PAI_RUN:    if (done_here) state[s] <= F_BB;
          F_BB:         if (scalar_taken && scalar_pick == 2'(s)) state[s] <= F_PBI;
          F_PBI:        if (vu_granted) state[s] <= F_PBI_RUN;
          F_PBI_RUN:    if (done_here) state[s] <= F_BETAI;
          F_BETAI:      if (scalar_taken && scalar_pick == 2'(s)) state[s] <= F_BETAI_WAIT;
          F_BETAI_WAIT: if (scalar_valid && !scalar_alpha && scalar_slot == 2'(s)) begin
                          if (scalar_stop) begin
                            state[s] <= F_WB;
                          end else begin
                            state[s] <= F_PCI;
                          end
                        end
          F_PCI:        if (vu_granted) state[s] <= F_PCI_RUN;
          F_PCI_RUN:    if (done_here) state[s] <= F_PROD;
          F_PROD:       if (mv_grant && mv_grant_slot == 2'(s)) state[s] <= F_PROD_RUN;
          F_PROD_RUN:   if (scalar_valid && scalar_alpha && scalar_slot == 2'(s)) begin
                          if (scalar_breakdown) begin
                            state[s] <= F_WB;
                          end else begin
                            state[s] <= F_PA;
                          end
                        end
          F_PA:         if (vu_granted) state[s] <= F_PA_RUN;
          F_PA_RUN:     if (done_here) state[s] <= F_PB;
          F_PB:         if (vu_granted) state[s] <= F_PB_RUN;
          F_PB_RUN:     if (done_here) state[s] <= F_BETA;
          F_BETA:       if (scalar_taken && scalar_pick == 2'(s)) state[s] <= F_BETA_WAIT;
          F_BETA_WAIT:  if (scalar_valid && !scalar_alpha && scalar_slot == 2'(s)) state[s] <= F_PC;
          F_PC:         if (vu_granted) state[s] <= F_PC_RUN;
          F_PC_RUN:     if (done_here) begin
                          if (stop[s] || iteration[s] + 4'd1 == cap) begin
                            state[s] <= F_WB;
                          end else begin
                            state[s] <= F_PROD;
                          end
                        end
          F_WB:         if (vu_granted) state[s] <= F_WB_RUN;
          F_WB_RUN:     if (done_here) state[s] <= F_EXPW;
          F_EXPW:       if (expw_slot == 2'(s)) state[s] <= F_IDLE;
          default:      state[s] <= F_IDLE;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (state[s] == F_IDLE && assign_any && assign_side == 2'(s)) begin
        out_index[s]    <= 4'(next_output);
        iteration[s]    <= 4'd0;
        status[s]       <= 2'd0;
        stop[s]         <= 1'b0;
        side_ws_addr[s] <= 11'(192 * config_id) + 11'(12 * next_output[3:0]);
        side_xc_addr[s] <= 8'(12 * next_output[3:0]);
        side_b_exp[s]   <= b_exp_word[next_output[3]][8*next_output[2:0] +: 8];
        side_w_exp[s]   <= warm_exp_word[next_output[3]][8*next_output[2:0] +: 8];
        side_zero[s]    <= !(warm_enable && warm_valid[{config_id, next_output[3:0]}]);
      end
      if ((state[s] == F_PAI_RUN || state[s] == F_PBI_RUN || state[s] == F_PB_RUN) && vu_done[unit_of(s)]) begin
        squares[s]     <= vu_squares[unit_of(s)];
        squares_exp[s] <= vu_squares_exp[unit_of(s)];
      end
      if ((state[s] == F_BETAI_WAIT || state[s] == F_BETA_WAIT)
          && scalar_valid && !scalar_alpha && scalar_slot == 2'(s)) begin
        stop[s] <= scalar_stop;
        if (scalar_stop) begin
          status[s][0] <= 1'b1;
        end
      end
      if (state[s] == F_PROD_RUN && scalar_valid && scalar_alpha && scalar_slot == 2'(s)
          && scalar_breakdown) begin
        status[s][1] <= 1'b1;
      end
      if (state[s] == F_PC_RUN && vu_done[unit_of(s)]) begin
        iteration[s] <= iteration[s] + 4'd1;
      end
    end
  end

  // Warm-start valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || cfg_clear_warm || mbist_clear) begin
      warm_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (state[s] == F_WB && vu_grant[unit_of(s)] && vu_grant_side[unit_of(s)] == 2'(s)) begin
          warm_valid[{config_id, out_index[s]}] <= 1'b0;
        end
        if (state[s] == F_EXPW && expw_slot == 2'(s)) begin
          warm_valid[{config_id, out_index[s]}] <= 1'b1;
        end
      end
    end
  end

  // Breakdown count
  always_ff @(posedge clk) begin
    if (!rst_n || error_clear) begin
      breakdown_count <= 16'd0;
    end else if (scalar_valid && scalar_alpha && scalar_breakdown
                 && state[scalar_slot] == F_PROD_RUN) begin
      breakdown_count <= breakdown_count + 16'd1;
    end
  end

  // Sidebands of the write-back that holds the port
  logic [1:0] wb_slot;

  always_comb begin
    wb_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (state[s] == F_WB_RUN) begin
        wb_slot = 2'(s);
      end
    end
  end

  assign tap_config = config_id;
  assign tap_output = out_index[wb_slot];
  assign tap_status = status[wb_slot];

endmodule
