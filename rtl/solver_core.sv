// Solver core: the sequencer, the lanes, the scalar unit, the update unit and
// the tap output, with the muxes that share the RAM ports. In each work RAM
// the lanes' q writes come first and the update unit waits. One update unit
// serves up to three lanes, and four lanes get one unit per work RAM.
module solver_core #(
  parameter int LANES = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              solve_start,
  input  logic [2:0]        solve_config,
  input  logic [8*32-1:0]   cfg_solve,
  input  logic              cfg_clear_warm,
  input  logic              mbist_clear,
  input  logic [24*32-1:0]  lag_table,
  input  logic [7:0]        lag_exponent,
  output logic              busy,
  output logic              idle,
  output logic [15:0]       solve_count,
  output logic [15:0]       breakdown_count,
  input  logic              error_clear,

  output logic              xcorr_ce,
  output logic              xcorr_we,
  output logic [7:0]        xcorr_addr,
  output logic [63:0]       xcorr_wdata,
  input  logic [63:0]       xcorr_rdata,

  output logic [5:0]        ws_ce,
  output logic [5:0]        ws_we,
  output logic [7:0]        ws_addr,
  output logic [63:0]       ws_wdata,
  input  logic [5:0][63:0]  ws_rdata,

  output logic [1:0]        work_ren,
  output logic [1:0][6:0]   work_raddr,
  input  logic [1:0][63:0]  work_rdata,
  output logic [1:0]        work_wen,
  output logic [1:0][6:0]   work_waddr,
  output logic [1:0][63:0]  work_wdata,

  output logic              tap_valid,
  input  logic              tap_ready,
  output logic [127:0]      tap_data,
  output logic              tap_last,
  output logic [7:0]        tap_exponent,
  output logic [2:0]        tap_config,
  output logic [3:0]        tap_output,
  output logic [1:0]        tap_status
);

  localparam int UNITS = (LANES >= 4) ? 2 : 1;

  logic [4:0] n;
  logic [5:0] threshold;

  // Lanes
  logic               mv_start;
  logic [1:0]         mv_slot;
  logic               mv_init;
  logic               mv_ready;
  logic [1:0]         mv_read_hold;
  logic [1:0]         dir_ren;
  logic [6:0]         dir_raddr;
  logic [1:0]         q_busy;
  logic [1:0]         q_busy_next;
  logic               q_wen;
  logic [6:0]         q_waddr;
  logic [63:0]        q_wdata;
  logic               mv_done;
  logic [1:0]         mv_done_slot;
  logic               mv_done_init;
  logic signed [53:0] mv_done_phq;
  logic signed [11:0] mv_done_phq_exp;
  logic signed [11:0] mv_done_q_exp;
  logic [4:0]         mv_done_q_shift;
  logic               mv_done_q_zero;
  logic               last_partial;
  logic [3:0]         start_shift;
  logic [11:0]        start_exp;
  logic [6:0]         start_base;

  // Update units
  logic [1:0]         vu_cmd_valid;
  logic [1:0][2:0]    vu_cmd_op;
  logic [1:0][1:0]    vu_cmd_side;
  logic [1:0]         vu_cmd_init;
  logic [1:0]         vu_cmd_zero;
  logic [1:0][7:0]    vu_cmd_exp;
  logic [1:0][10:0]   vu_cmd_ext_addr;
  logic [1:0]         vu_idle;
  logic [1:0]         vu_read_hold;
  logic [1:0]         vu_done;
  logic [1:0][35:0]   vu_squares;
  logic [1:0][11:0]   vu_squares_exp;
  logic [1:0][7:0]    vu_out_exp;
  logic [1:0][3:0][3:0]  vu_p_shift;
  logic [1:0][3:0][11:0] vu_p_exp;
  logic [1:0][3:0][3:0]  vu_x_shift;
  logic [1:0][3:0][11:0] vu_x_exp;
  logic [1:0]         vu_hold;
  logic [1:0]         vu_ram;
  logic [1:0]         vu_ren;
  logic [1:0][6:0]    vu_raddr;
  logic [1:0]         vu_wen;
  logic [1:0][6:0]    vu_waddr;
  logic [1:0][63:0]   vu_wdata;
  logic [1:0]         vu_ws_ce;
  logic [1:0]         vu_ws_we;
  logic [1:0][10:0]   vu_ws_addr;
  logic [1:0][63:0]   vu_ws_wdata;
  logic [1:0]         vu_xc_ce;
  logic [1:0][7:0]    vu_xc_addr;
  logic [1:0]         vu_tap_push;
  logic [1:0][3:0]    vu_tap_index;
  logic [1:0][63:0]   vu_tap_word;
  logic               ext_vu;
  logic               ext_vu_unit;

  // Scalar unit
  logic               scalar_req_valid;
  logic               scalar_req_bb;
  logic [1:0]         scalar_req_slot;
  logic [35:0]        scalar_req_squares;
  logic signed [11:0] scalar_req_exp;
  logic               scalar_req_ready;
  logic               scalar_valid;
  logic               scalar_alpha;
  logic [1:0]         scalar_slot;
  logic               step_valid;
  logic               step_alpha;
  logic [1:0]         step_slot;
  logic [15:0]        step_mantissa;
  logic signed [11:0] step_exp;
  logic               scalar_breakdown;
  logic               scalar_stop;

  // Sequencer's own xcorr accesses and tap sidebands
  logic               seq_xc_ce;
  logic               seq_xc_we;
  logic [7:0]         seq_xc_addr;
  logic [63:0]        seq_xc_wdata;
  logic               tap_empty;
  logic [2:0]         wb_config;
  logic [3:0]         wb_output;
  logic [1:0]         wb_status;

  sequencer #(
    .UNITS (UNITS)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .solve_start        (solve_start),
    .solve_config       (solve_config),
    .cfg_solve          (cfg_solve),
    .cfg_clear_warm     (cfg_clear_warm),
    .mbist_clear        (mbist_clear),
    .error_clear        (error_clear),
    .busy               (busy),
    .solve_count        (solve_count),
    .breakdown_count    (breakdown_count),
    .n                  (n),
    .threshold          (threshold),
    .mv_ready           (mv_ready),
    .mv_read_hold       (mv_read_hold),
    .mv_done            (mv_done),
    .mv_done_slot       (mv_done_slot),
    .mv_start           (mv_start),
    .mv_slot            (mv_slot),
    .mv_init            (mv_init),
    .vu_idle            (vu_idle),
    .vu_read_hold       (vu_read_hold),
    .vu_done            (vu_done),
    .vu_squares         (vu_squares),
    .vu_squares_exp     (vu_squares_exp),
    .vu_out_exp         (vu_out_exp),
    .vu_cmd_valid       (vu_cmd_valid),
    .vu_cmd_op          (vu_cmd_op),
    .vu_cmd_side        (vu_cmd_side),
    .vu_cmd_init        (vu_cmd_init),
    .vu_cmd_zero        (vu_cmd_zero),
    .vu_cmd_exp         (vu_cmd_exp),
    .vu_cmd_ext_addr    (vu_cmd_ext_addr),
    .ext_vu             (ext_vu),
    .ext_vu_unit        (ext_vu_unit),
    .scalar_req_valid   (scalar_req_valid),
    .scalar_req_bb      (scalar_req_bb),
    .scalar_req_slot    (scalar_req_slot),
    .scalar_req_squares (scalar_req_squares),
    .scalar_req_exp     (scalar_req_exp),
    .scalar_req_ready   (scalar_req_ready),
    .scalar_valid       (scalar_valid),
    .scalar_alpha       (scalar_alpha),
    .scalar_slot        (scalar_slot),
    .scalar_breakdown   (scalar_breakdown),
    .scalar_stop        (scalar_stop),
    .xc_ce              (seq_xc_ce),
    .xc_we              (seq_xc_we),
    .xc_addr            (seq_xc_addr),
    .xc_wdata           (seq_xc_wdata),
    .xc_rdata           (xcorr_rdata),
    .tap_empty          (tap_empty),
    .tap_config         (wb_config),
    .tap_output         (wb_output),
    .tap_status         (wb_status)
  );

  assign idle = !busy && tap_empty;

  // Direction of a product: x for the initial residual, p otherwise
  always_comb begin
    logic [3:0][3:0]  x_shift_unit;
    logic [3:0][3:0]  p_shift_unit;
    logic [3:0][11:0] x_exp_unit;
    logic [3:0][11:0] p_exp_unit;
    x_shift_unit = (UNITS == 2 && mv_slot[0]) ? vu_x_shift[1] : vu_x_shift[0];
    p_shift_unit = (UNITS == 2 && mv_slot[0]) ? vu_p_shift[1] : vu_p_shift[0];
    x_exp_unit   = (UNITS == 2 && mv_slot[0]) ? vu_x_exp[1] : vu_x_exp[0];
    p_exp_unit   = (UNITS == 2 && mv_slot[0]) ? vu_p_exp[1] : vu_p_exp[0];
    if (mv_init) begin
      start_shift = x_shift_unit[mv_slot];
      start_exp   = x_exp_unit[mv_slot];
    end else begin
      start_shift = p_shift_unit[mv_slot];
      start_exp   = p_exp_unit[mv_slot];
    end
  end
  assign start_base  = mv_slot[1] ? 7'd60 : 7'd0;

  mv_engine #(
    .LANES (LANES)
  ) u_mv_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .lag_table      (lag_table),
    .lag_exponent   (lag_exponent),
    .n              (n),
    .start          (mv_start),
    .start_slot     (mv_slot),
    .start_init     (mv_init),
    .start_dir_addr (start_base + (mv_init ? 7'd0 : 7'd24)),
    .start_q_addr   (start_base + 7'd36),
    .start_shift    (start_shift),
    .start_dir_exp  (start_exp),
    .ready          (mv_ready),
    .read_hold      (mv_read_hold),
    .dir_ren        (dir_ren),
    .dir_raddr      (dir_raddr),
    .work_rdata     (work_rdata),
    .q_busy         (q_busy),
    .q_busy_next    (q_busy_next),
    .q_wen          (q_wen),
    .q_waddr        (q_waddr),
    .q_wdata        (q_wdata),
    .done           (mv_done),
    .done_slot      (mv_done_slot),
    .done_init      (mv_done_init),
    .done_phq       (mv_done_phq),
    .done_phq_exp   (mv_done_phq_exp),
    .done_q_exp     (mv_done_q_exp),
    .done_q_shift   (mv_done_q_shift),
    .done_q_zero    (mv_done_q_zero),
    .last_partial   (last_partial)
  );

  reduce_scalar u_reduce_scalar (
    .clk              (clk),
    .rst_n            (rst_n),
    .alpha_valid      (mv_done && !mv_done_init),
    .alpha_slot       (mv_done_slot),
    .alpha_phq        (mv_done_phq),
    .alpha_exp        (mv_done_phq_exp),
    .req_valid        (scalar_req_valid),
    .req_bb           (scalar_req_bb),
    .req_slot         (scalar_req_slot),
    .req_squares      (scalar_req_squares),
    .req_exp          (scalar_req_exp),
    .req_threshold    (threshold),
    .req_ready        (scalar_req_ready),
    .step_valid       (step_valid),
    .step_alpha       (step_alpha),
    .step_slot        (step_slot),
    .step_mantissa    (step_mantissa),
    .step_exp         (step_exp),
    .result_valid     (scalar_valid),
    .result_alpha     (scalar_alpha),
    .result_slot      (scalar_slot),

    .result_breakdown (scalar_breakdown),
    .result_stop      (scalar_stop)
  );

  for (genvar u = 0; u < 2; u++) begin : g_update
    if (u < UNITS) begin : g_unit
      vec_update u_vec_update (
        .clk              (clk),
        .rst_n            (rst_n),
        .n                (n),
        .cmd_valid        (vu_cmd_valid[u]),
        .cmd_op           (vu_cmd_op[u]),
        .cmd_side         (vu_cmd_side[u]),
        .cmd_init         (vu_cmd_init[u]),
        .cmd_zero         (vu_cmd_zero[u]),
        .cmd_exp          (vu_cmd_exp[u]),
        .cmd_ext_addr     (vu_cmd_ext_addr[u]),
        .idle             (vu_idle[u]),
        .read_hold        (vu_hold[u]),
        .ram              (vu_ram[u]),
        .done             (vu_done[u]),
        .done_squares     (vu_squares[u]),
        .done_squares_exp (vu_squares_exp[u]),
        .out_exp          (vu_out_exp[u]),
        .p_shift          (vu_p_shift[u]),
        .p_exp            (vu_p_exp[u]),
        .x_shift          (vu_x_shift[u]),
        .x_exp            (vu_x_exp[u]),
        .prod_valid       (mv_done),
        .prod_side        (mv_done_slot),
        .prod_q_exp       (mv_done_q_exp),
        .prod_q_shift     (mv_done_q_shift),
        .prod_q_zero      (mv_done_q_zero),
        .scalar_valid     (step_valid),
        .scalar_side      (step_slot),
        .scalar_alpha     (step_alpha),
        .scalar_mantissa  (step_mantissa),
        .scalar_exp       (step_exp),
        .freeze           (q_busy),
        .freeze_next      (q_busy_next),
        .ren              (vu_ren[u]),
        .raddr            (vu_raddr[u]),
        .rdata            (work_rdata),
        .wen              (vu_wen[u]),
        .waddr            (vu_waddr[u]),
        .wdata            (vu_wdata[u]),
        .ws_ce            (vu_ws_ce[u]),
        .ws_we            (vu_ws_we[u]),
        .ws_addr          (vu_ws_addr[u]),
        .ws_wdata         (vu_ws_wdata[u]),
        .ws_rdata         (ws_rdata),
        .xc_ce            (vu_xc_ce[u]),
        .xc_addr          (vu_xc_addr[u]),
        .xc_rdata         (xcorr_rdata),
        .tap_push         (vu_tap_push[u]),
        .tap_index        (vu_tap_index[u]),
        .tap_word         (vu_tap_word[u])
      );
    end else begin : g_none
      assign vu_idle[u]        = 1'b1;
      assign vu_hold[u]        = 1'b0;
      assign vu_ram[u]         = 1'b0;
      assign vu_done[u]        = 1'b0;
      assign vu_squares[u]     = '0;
      assign vu_squares_exp[u] = '0;
      assign vu_out_exp[u]     = '0;
      assign vu_p_shift[u]     = '0;
      assign vu_p_exp[u]       = '0;
      assign vu_x_shift[u]     = '0;
      assign vu_x_exp[u]       = '0;
      assign vu_ren[u]         = 1'b0;
      assign vu_raddr[u]       = '0;
      assign vu_wen[u]         = 1'b0;
      assign vu_waddr[u]       = '0;
      assign vu_wdata[u]       = '0;
      assign vu_ws_ce[u]       = 1'b0;
      assign vu_ws_we[u]       = 1'b0;
      assign vu_ws_addr[u]     = '0;
      assign vu_ws_wdata[u]    = '0;
      assign vu_xc_ce[u]       = 1'b0;
      assign vu_xc_addr[u]     = '0;
      assign vu_tap_push[u]    = 1'b0;
      assign vu_tap_index[u]   = '0;
      assign vu_tap_word[u]    = '0;
    end
  end

  // Work RAM ports: q words first. RAM r is served by unit r when there are
  // two units, else by the single unit when its pass is on RAM r.
  for (genvar r = 0; r < 2; r++) begin : g_port
    localparam int U = (UNITS == 2) ? r : 0;
    logic on_ram;
    assign on_ram          = vu_ram[U] == 1'(r);
    assign vu_read_hold[r] = vu_hold[U] && on_ram;
    assign work_ren[r]     = dir_ren[r] || (vu_ren[U] && on_ram);
    assign work_raddr[r]   = dir_ren[r] ? dir_raddr : vu_raddr[U];
    assign work_wen[r]     = q_busy[r] ? q_wen : (vu_wen[U] && on_ram);
    assign work_waddr[r]   = q_busy[r] ? q_waddr : vu_waddr[U];
    assign work_wdata[r]   = q_busy[r] ? q_wdata : vu_wdata[U];
  end

  // Warm-start banks: the update unit that owns the port drives it
  logic        ws_any;
  logic        ws_write;
  logic [10:0] ws_global;

  assign ws_any    = ext_vu && vu_ws_ce[ext_vu_unit];
  assign ws_write  = vu_ws_we[ext_vu_unit];
  assign ws_global = vu_ws_addr[ext_vu_unit];
  assign ws_addr   = ws_global[7:0];
  assign ws_wdata  = vu_ws_wdata[ext_vu_unit];

  for (genvar b = 0; b < 6; b++) begin : g_bank
    assign ws_ce[b] = ws_any && ws_global[10:8] == 3'(b);
    assign ws_we[b] = ws_any && ws_write && ws_global[10:8] == 3'(b);
  end

  // xcorr_ram: b loads from the owning update unit, else the sequencer
  always_comb begin
    if (ext_vu && vu_xc_ce[ext_vu_unit]) begin
      xcorr_ce    = 1'b1;
      xcorr_we    = 1'b0;
      xcorr_addr  = vu_xc_addr[ext_vu_unit];
      xcorr_wdata = 64'd0;
    end else begin
      xcorr_ce    = seq_xc_ce;
      xcorr_we    = seq_xc_we;
      xcorr_addr  = seq_xc_addr;
      xcorr_wdata = seq_xc_wdata;
    end
  end

  tap_out u_tap_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .n             (n),
    .push          (ext_vu && vu_tap_push[ext_vu_unit]),
    .push_index    (vu_tap_index[ext_vu_unit]),
    .push_word     (vu_tap_word[ext_vu_unit]),
    .push_exponent (vu_out_exp[ext_vu_unit]),
    .push_config   (wb_config),
    .push_output   (wb_output),
    .push_status   (wb_status),
    .empty         (tap_empty),
    .tap_valid     (tap_valid),
    .tap_ready     (tap_ready),
    .tap_data      (tap_data),
    .tap_last      (tap_last),
    .tap_exponent  (tap_exponent),
    .tap_config    (tap_config),
    .tap_output    (tap_output),
    .tap_status    (tap_status)
  );

endmodule
