// Matrix-vector engine: q = A v for one side at a time, A being the Hermitian
// Toeplitz matrix of the lag table, with rows l, l+LANES, ... in lane l. Each
// pass over the rows streams direction words 0..W-1 to all lanes, and the
// first pass also loads them into a 12-word copy that feeds the later ones.
// A pass lasts max(W, LANES) cycles, so its LANES q words can leave through
// the one write port before the next pass ends.
module mv_engine #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [24*32-1:0]    lag_table,
  input  logic [7:0]          lag_exponent,
  input  logic [4:0]          n,

  // Product request
  input  logic                start,
  input  logic [1:0]          start_slot,
  input  logic                start_init,
  input  logic [6:0]          start_dir_addr,
  input  logic [6:0]          start_q_addr,
  input  logic [3:0]          start_shift,
  input  logic signed [11:0]  start_dir_exp,
  output logic                ready,
  output logic [1:0]          read_hold,

  // Direction reads
  output logic [1:0]          dir_ren,
  output logic [6:0]          dir_raddr,
  input  logic [1:0][63:0]    work_rdata,

  // q writes; the port is reserved in every cycle with a queued entry
  output logic [1:0]          q_busy,
  output logic [1:0]          q_busy_next,
  output logic                q_wen,
  output logic [6:0]          q_waddr,
  output logic [63:0]         q_wdata,

  // Product result
  output logic                done,
  output logic [1:0]          done_slot,
  output logic                done_init,
  output logic signed [53:0]  done_phq,
  output logic signed [11:0]  done_phq_exp,
  output logic signed [11:0]  done_q_exp,
  output logic [4:0]          done_q_shift,
  output logic                done_q_zero,
  output logic                last_partial
);

  // Pass geometry, registered from N, which holds during a solve
  logic [3:0] words;
  logic [4:0] pass_length;
  logic [4:0] last_col;
  logic [4:0] last_word;

  always_ff @(posedge clk) begin
    words       <= 4'((n + 5'd1) >> 1);
    pass_length <= (5'(words) > 5'(LANES)) ? 5'(words) : 5'(LANES);
    last_col    <= pass_length - 5'd1;
    last_word   <= 5'(words) - 5'd1;
  end

  // Issue stage
  logic       active;
  logic [1:0] slot;
  logic       init;
  logic [6:0] dir_addr;
  logic [6:0] q_addr;
  logic [3:0] shift;
  logic [4:0] col;
  logic [4:0] row_base;
  logic       first_pass;
  logic       last_pass;
  logic       pass_end;

  assign ready = !active || (last_pass && pass_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start && ready) begin
      active <= 1'b1;
    end else if (active && last_pass && pass_end) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && ready) begin
      slot       <= start_slot;
      init       <= start_init;
      dir_addr   <= start_dir_addr;
      q_addr     <= start_q_addr;
      shift      <= start_shift;
      col        <= 5'd0;
      row_base   <= 5'd0;
      first_pass <= 1'b1;
      pass_end   <= 1'b0;
      last_pass  <= 6'(LANES) >= 6'(n);
    end else if (active) begin
      if (pass_end) begin
        col        <= 5'd0;
        row_base   <= row_base + 5'(LANES);
        first_pass <= 1'b0;
        pass_end   <= 1'b0;
        last_pass  <= (6'(row_base) + 6'(2 * LANES)) >= 6'(n);
      end else begin
        col      <= col + 5'd1;
        pass_end <= col + 5'd1 == last_col;
      end
    end
  end

  // Direction exponent of each slot's product in flight
  logic signed [11:0] slot_exp [4];

  always_ff @(posedge clk) begin
    if (start && ready) begin
      slot_exp[start_slot] <= start_dir_exp;
    end
  end

  assign read_hold[0] = active && first_pass && !slot[0];
  assign read_hold[1] = active && first_pass && slot[0];
  assign dir_ren[0]   = active && first_pass && (col < 5'(words)) && !slot[0];
  assign dir_ren[1]   = active && first_pass && (col < 5'(words)) && slot[0];
  assign dir_raddr    = dir_addr + 7'(col);

  // Item flags down the pipeline
  logic       valid_s [1:10];
  logic       first_s [1:10];
  logic       lastw_s [1:10];
  logic       pass0_s [1:10];
  logic       lastp_s [1:10];
  logic [3:0] col_s   [1:10];
  logic [4:0] rbase_s [1:10];
  logic [1:0] slot_s  [1:10];
  logic       init_s  [1:10];
  logic [6:0] qaddr_s [1:10];
  logic [3:0] shift_s [1:10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= 10; k++) begin
        valid_s[k] <= 1'b0;
      end
    end else begin
      valid_s[1] <= active && (col < 5'(words));
      for (int k = 2; k <= 10; k++) begin
        valid_s[k] <= valid_s[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    first_s[1] <= col == 5'd0;
    lastw_s[1] <= col == last_word;
    pass0_s[1] <= first_pass;
    lastp_s[1] <= last_pass;
    col_s[1]   <= col[3:0];
    rbase_s[1] <= row_base;
    slot_s[1]  <= slot;
    init_s[1]  <= init;
    qaddr_s[1] <= q_addr;
    shift_s[1] <= shift;
    for (int k = 2; k <= 10; k++) begin
      first_s[k] <= first_s[k-1];
      lastw_s[k] <= lastw_s[k-1];
      pass0_s[k] <= pass0_s[k-1];
      lastp_s[k] <= lastp_s[k-1];
      col_s[k]   <= col_s[k-1];
      rbase_s[k] <= rbase_s[k-1];
      slot_s[k]  <= slot_s[k-1];
      init_s[k]  <= init_s[k-1];
      qaddr_s[k] <= qaddr_s[k-1];
      shift_s[k] <= shift_s[k-1];
    end
  end

  // Stage 2: RAM word registered, normalized by the direction's shift
  logic [63:0] ram_word_s2;
  logic [63:0] norm_word_s2;
  logic [63:0] next_word_s2;
  logic [63:0] word_s3;
  logic [67:0] pre_s3;
  logic [63:0] copy [12];

  // The copy word is picked by a one-hot select registered a stage early, so
  // that no select bit drives all 768 mux inputs.
  logic [11:0] copy_pick_s2;
  logic [63:0] copy_word_s2;

  always_ff @(posedge clk) begin
    ram_word_s2  <= work_rdata[slot_s[1][0]];
    copy_pick_s2 <= 12'd1 << col_s[1];
  end

  for (genvar c = 0; c < 4; c++) begin : g_norm
    assign norm_word_s2[16*c +: 16] = ram_word_s2[16*c +: 16] << shift_s[2];
  end

  always_comb begin
    copy_word_s2 = '0;
    for (int w = 0; w < 12; w++) begin
      copy_word_s2 = copy_word_s2 | (copy[w] & {64{copy_pick_s2[w]}});
    end
  end

  assign next_word_s2 = pass0_s[2] ? norm_word_s2 : copy_word_s2;

  // Direction word and the sums d - c and c + d of each element, which the
  // lanes' three-multiplier complex products use
  always_ff @(posedge clk) begin
    word_s3 <= next_word_s2;
    for (int e = 0; e < 2; e++) begin
      pre_s3[34*e +: 17]      <= 17'($signed(next_word_s2[32*e+16 +: 16])) - 17'($signed(next_word_s2[32*e +: 16]));
      pre_s3[34*e + 17 +: 17] <= 17'($signed(next_word_s2[32*e+16 +: 16])) + 17'($signed(next_word_s2[32*e +: 16]));
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s[3] && pass0_s[3]) begin
      copy[col_s[3]] <= word_s3;
    end
  end

  // Lanes
  logic [63:0]        lane_q      [LANES];
  logic               lane_valid  [LANES];
  logic signed [53:0] lane_phq    [LANES];
  logic [30:0]        lane_fold   [LANES];
  logic               lane_nonzero[LANES];
  logic               row_done_s7;
  logic               row_done_s9;

  assign row_done_s7 = valid_s[7] && lastw_s[7];
  assign row_done_s9 = valid_s[9] && lastw_s[9];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mv_lane #(.LANE(l)) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .lag_table     (lag_table),
      .n             (n),
      .col_s1        (col_s[1]),
      .row_base_s1   (rbase_s[1]),
      .valid_s3      (valid_s[3]),
      .last_word_s3  (lastw_s[3]),
      .word_s3       (word_s3),
      .pre_s3        (pre_s3),
      .col_s3        (col_s[3]),
      .row_base_s3   (rbase_s[3]),
      .valid_s6      (valid_s[6]),
      .first_word_s6 (first_s[6]),
      .last_word_s6  (lastw_s[6]),
      .row_valid_s7  (lane_valid[l]),
      .q_s7          (lane_q[l]),
      .row_done_s9   (row_done_s9),
      .first_pass_s9 (pass0_s[9]),
      .phq           (lane_phq[l]),
      .q_fold        (lane_fold[l]),
      .q_nonzero     (lane_nonzero[l])
    );
  end

  assign last_partial = valid_s[6] && lastw_s[6] && lastp_s[6];

  // q write queue: loaded with one word per lane at each row end, drained
  // one word a cycle ahead of any other writer of that RAM
  logic [63:0] queue_data  [LANES];
  logic [6:0]  queue_addr  [LANES];
  logic        queue_valid [LANES];
  logic [2:0]  queue_count;
  logic        queue_ram;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else if (row_done_s7) begin
      queue_count <= 3'(LANES);
    end else if (queue_count != 3'd0) begin
      queue_count <= queue_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_done_s7) begin
      queue_ram <= slot_s[7][0];
      for (int l = 0; l < LANES; l++) begin
        queue_data[l]  <= lane_q[l];
        queue_addr[l]  <= qaddr_s[7] + 7'(rbase_s[7]) + 7'(l);
        queue_valid[l] <= lane_valid[l];
      end
    end else begin
      for (int l = 0; l < LANES - 1; l++) begin
        queue_data[l]  <= queue_data[l+1];
        queue_addr[l]  <= queue_addr[l+1];
        queue_valid[l] <= queue_valid[l+1];
      end
      queue_valid[LANES-1] <= 1'b0;
    end
  end

  assign q_busy[0]      = (queue_count != 3'd0) && !queue_ram;
  assign q_busy[1]      = (queue_count != 3'd0) && queue_ram;
  assign q_busy_next[0] = (row_done_s7 && !slot_s[7][0]) || ((queue_count > 3'd1) && !queue_ram);
  assign q_busy_next[1] = (row_done_s7 && slot_s[7][0]) || ((queue_count > 3'd1) && queue_ram);
  assign q_wen          = (queue_count != 3'd0) && queue_valid[0];
  assign q_waddr        = queue_addr[0];
  assign q_wdata        = queue_data[0];

  // Cross-lane sums: one stage of wire, one of adding
  logic               product_end_s10;
  logic               product_end_s11;
  logic signed [53:0] wire_phq     [LANES];
  logic [30:0]        wire_fold    [LANES];
  logic               wire_nonzero [LANES];
  logic [1:0]         slot_s11;
  logic               init_s11;
  logic signed [11:0] dir_exp_s11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_end_s10 <= 1'b0;
      product_end_s11 <= 1'b0;
    end else begin
      product_end_s10 <= row_done_s9 && lastp_s[9];
      product_end_s11 <= product_end_s10;
    end
  end

  always_ff @(posedge clk) begin
    if (product_end_s10) begin
      slot_s11    <= slot_s[10];
      init_s11    <= init_s[10];
      dir_exp_s11 <= slot_exp[slot_s[10]];
      for (int l = 0; l < LANES; l++) begin
        wire_phq[l]     <= lane_phq[l];
        wire_fold[l]    <= lane_fold[l];
        wire_nonzero[l] <= lane_nonzero[l];
      end
    end
  end

  logic signed [53:0] sum_phq;
  logic [30:0]        sum_fold;
  logic               sum_nonzero;
  logic [4:0]         fold_lead;

  always_comb begin
    sum_phq     = '0;
    sum_fold    = '0;
    sum_nonzero = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      sum_phq     = sum_phq + wire_phq[l];
      sum_fold    = sum_fold | wire_fold[l];
      sum_nonzero = sum_nonzero | wire_nonzero[l];
    end
  end

  leading_zeros #(.W(31)) u_fold_lead (
    .value   (sum_fold),
    .count   (fold_lead),
    .shifted ()
  );

  logic signed [11:0] q_exp_s11;

  assign q_exp_s11 = 12'($signed(lag_exponent)) - 12'sd9 + dir_exp_s11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= product_end_s11;
    end
  end

  always_ff @(posedge clk) begin
    if (product_end_s11) begin
      done_slot    <= slot_s11;
      done_init    <= init_s11;
      done_phq     <= sum_phq;
      done_q_exp   <= q_exp_s11;
      done_phq_exp <= q_exp_s11 + dir_exp_s11;
      done_q_shift <= sum_nonzero ? fold_lead : 5'd0;
      done_q_zero  <= !sum_nonzero;
    end
  end

endmodule
