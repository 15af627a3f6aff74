// Unit testbench of solver_core: RAM models around the core, cases from the
// reference model, taps matched per (configuration, output) in any order.
`timescale 1ns/1ps

module solver_tb;

  parameter int LANES = 3;
  localparam int RECORDS = 65536;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // Core ports
  logic              solve_start;
  logic [2:0]        solve_config;
  logic [8*32-1:0]   cfg_solve;
  logic [24*32-1:0]  lag_table;
  logic [7:0]        lag_exponent;
  logic              busy;
  logic              idle;
  logic [15:0]       solve_count;
  logic [15:0]       breakdown_count;
  logic              xcorr_ce;
  logic              xcorr_we;
  logic [7:0]        xcorr_addr;
  logic [63:0]       xcorr_wdata;
  logic [63:0]       xcorr_rdata;
  logic [5:0]        ws_ce;
  logic [5:0]        ws_we;
  logic [7:0]        ws_addr;
  logic [63:0]       ws_wdata;
  logic [5:0][63:0]  ws_rdata;
  logic [1:0]        work_ren;
  logic [1:0][6:0]   work_raddr;
  logic [1:0][63:0]  work_rdata;
  logic [1:0]        work_wen;
  logic [1:0][6:0]   work_waddr;
  logic [1:0][63:0]  work_wdata;
  logic              tap_valid;
  logic              tap_ready;
  logic [127:0]      tap_data;
  logic              tap_last;
  logic [7:0]        tap_exponent;
  logic [2:0]        tap_config;
  logic [3:0]        tap_output;
  logic [1:0]        tap_status;

  solver_core #(.LANES(LANES)) dut (
    .clk (clk), .rst_n (rst_n),
    .solve_start (solve_start), .solve_config (solve_config), .cfg_solve (cfg_solve),
    .cfg_clear_warm (1'b0), .mbist_clear (1'b0),
    .lag_table (lag_table), .lag_exponent (lag_exponent),
    .busy (busy), .idle (idle), .solve_count (solve_count), .breakdown_count (breakdown_count),
    .error_clear (1'b0),
    .xcorr_ce (xcorr_ce), .xcorr_we (xcorr_we), .xcorr_addr (xcorr_addr),
    .xcorr_wdata (xcorr_wdata), .xcorr_rdata (xcorr_rdata),
    .ws_ce (ws_ce), .ws_we (ws_we), .ws_addr (ws_addr), .ws_wdata (ws_wdata), .ws_rdata (ws_rdata),
    .work_ren (work_ren), .work_raddr (work_raddr), .work_rdata (work_rdata),
    .work_wen (work_wen), .work_waddr (work_waddr), .work_wdata (work_wdata),
    .tap_valid (tap_valid), .tap_ready (tap_ready), .tap_data (tap_data), .tap_last (tap_last),
    .tap_exponent (tap_exponent), .tap_config (tap_config), .tap_output (tap_output),
    .tap_status (tap_status)
  );

  // Memories, read data the cycle after the access
  logic [63:0] xcorr_mem [256];
  logic [63:0] ws_mem    [6][256];
  logic [63:0] work_mem  [2][128];

  always_ff @(posedge clk) begin
    if (xcorr_ce) begin
      if (xcorr_we) xcorr_mem[xcorr_addr] <= xcorr_wdata;
      else xcorr_rdata <= xcorr_mem[xcorr_addr];
    end
    for (int b = 0; b < 6; b++) begin
      if (ws_ce[b]) begin
        if (ws_we[b]) ws_mem[b][ws_addr] <= ws_wdata;
        else ws_rdata[b] <= ws_mem[b][ws_addr];
      end
    end
    for (int r = 0; r < 2; r++) begin
      if (work_ren[r]) work_rdata[r] <= work_mem[r][work_raddr[r]];
      if (work_wen[r]) work_mem[r][work_waddr[r]] <= work_wdata[r];
    end
  end


  // Trace of the scalar loop, with +trace
  bit trace;
  initial trace = $test$plusargs("trace");

  always_ff @(posedge clk) begin
    if (trace) begin
      if (dut.mv_done) $display("%0t mv done slot %0d init %0d phq %0d phq_exp %0d q_exp %0d q_shift %0d zero %0d",
                                $time, dut.mv_done_slot, dut.mv_done_init, dut.mv_done_phq, dut.mv_done_phq_exp,
                                dut.mv_done_q_exp, dut.mv_done_q_shift, dut.mv_done_q_zero);
      if (dut.scalar_valid) $display("%0t scalar slot %0d alpha %0d m %0d e %0d brk %0d stop %0d", $time,
                                     dut.scalar_slot, dut.scalar_alpha, dut.step_mantissa, dut.step_exp,
                                     dut.scalar_breakdown, dut.scalar_stop);
      if (dut.scalar_req_valid && dut.scalar_req_ready) $display("%0t scalar req slot %0d bb %0d sq %0d exp %0d",
                                     $time, dut.scalar_req_slot, dut.scalar_req_bb, dut.scalar_req_squares, dut.scalar_req_exp);
      for (int r = 0; r < 2; r++) begin
        if (dut.vu_cmd_valid[r]) $display("%0t vu%0d cmd op %0d side %0d init %0d zero %0d exp %0d", $time, r,
                                          dut.vu_cmd_op[r], dut.vu_cmd_side[r], dut.vu_cmd_init[r], dut.vu_cmd_zero[r], $signed(dut.vu_cmd_exp[r]));
        if (dut.vu_done[r]) $display("%0t vu%0d done sq %0d sqexp %0d", $time, r, dut.vu_squares[r], $signed(dut.vu_squares_exp[r]));
        if (work_wen[r]) $display("%0t   w%0d [%0d] <= %h", $time, r, work_waddr[r], work_wdata[r]);
        if (work_ren[r]) $display("%0t   r%0d [%0d]", $time, r, work_raddr[r]);
      end
    end
  end

  // Case records
  logic [127:0] records [4*RECORDS];
  string        case_file;
  int           ready_percent;
  int           seed;
  int           errors = 0;
  int           beats_seen;
  int           beats_expected;

  // Expected beats of the current solve, by (output, beat)
  logic [127:0] expect_data [16][6];
  logic [17:0]  expect_side [16][6];
  int           expect_beats [16];
  int           got_beats    [16];

  always_ff @(posedge clk) begin
    tap_ready <= ($urandom_range(99) < ready_percent);
  end

  always_ff @(posedge clk) begin
    if (rst_n && tap_valid && tap_ready) begin
      int k;
      int b;
      k = int'(tap_output);
      b = got_beats[k];
      if (b >= expect_beats[k]) begin
        $display("BENCH FAIL unexpected beat for output %0d", k);
        errors = errors + 1;
      end else begin
        if (tap_data !== expect_data[k][b]
            || {tap_status, tap_output, tap_config, tap_exponent, tap_last} !== expect_side[k][b]) begin
          $display("BENCH FAIL output %0d beat %0d: got %h side %h, expected %h side %h", k, b,
                   tap_data, {tap_status, tap_output, tap_config, tap_exponent, tap_last},
                   expect_data[k][b], expect_side[k][b]);
          errors = errors + 1;
        end
        got_beats[k] <= got_beats[k] + 1;
      end
      beats_seen <= beats_seen + 1;
    end
  end

  initial begin
    int index;
    int start_cycle;
    int cycles;
    logic [127:0] kind;
    logic [127:0] a;
    logic [127:0] b;
    logic [127:0] c;

    if (!$value$plusargs("case=%s", case_file)) case_file = "tests/solver/cases/warm.hex";
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < 4 * RECORDS; i++) records[i] = '0;
    $readmemh(case_file, records);

    // Fill memories with noise, as after power-up
    for (int i = 0; i < 256; i++) xcorr_mem[i] = {$urandom, $urandom};
    for (int bank = 0; bank < 6; bank++) for (int i = 0; i < 256; i++) ws_mem[bank][i] = {$urandom, $urandom};
    for (int r = 0; r < 2; r++) for (int i = 0; i < 128; i++) work_mem[r][i] = {$urandom, $urandom};

    solve_start  = 1'b0;
    solve_config = 3'd0;
    cfg_solve    = '0;
    lag_table    = '0;
    lag_exponent = '0;
    beats_seen   = 0;
    for (int k = 0; k < 16; k++) got_beats[k] = 0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    index = 0;
    forever begin
      kind = records[4*index];
      a    = records[4*index+1];
      b    = records[4*index+2];
      c    = records[4*index+3];
      index = index + 1;
      if (kind == 0) break;
      case (kind)
        10: begin
          solve_config = a[2:0];
          cfg_solve[32*a[2:0] +: 32] = b[31:0];
          lag_exponent = c[7:0];
          beats_expected = 0;
          for (int k = 0; k < 16; k++) begin
            expect_beats[k] = 0;
          end
        end
        11: lag_table[32*a[4:0] +: 32] = b[31:0];
        12: xcorr_mem[a[7:0]] = b[63:0];
        13: begin
        end
        3: begin
          expect_data[a[15:12]][c[2:0]] = b;
          expect_side[a[15:12]][c[2:0]] = a[17:0];
          expect_beats[a[15:12]] = expect_beats[a[15:12]] + 1;
          beats_expected = beats_expected + 1;
        end
        4: begin
          @(posedge clk);
          for (int k = 0; k < 16; k++) got_beats[k] = 0;
          beats_seen = 0;
          solve_start <= 1'b1;
          @(posedge clk);
          solve_start <= 1'b0;
          start_cycle = 0;
          @(posedge clk);
          if (!busy) begin
            $display("BENCH FAIL busy did not rise");
            errors = errors + 1;
          end
          cycles = 2;
          while (busy && cycles < 200000) begin
            @(posedge clk);
            cycles = cycles + 1;
          end
          if (busy) begin
            $display("BENCH FAIL solve did not finish");
            $finish;
          end
          if (beats_seen != beats_expected) begin
            $display("BENCH FAIL %0d beats, expected %0d", beats_seen, beats_expected);
            errors = errors + 1;
          end
          // Stored warm start: the sent taps, and zero from element N on
          for (int k = 0; k < 16; k++) begin
            for (int t = 0; t < 12 && expect_beats[k] > 0; t++) begin
              int          address;
              logic [63:0] stored;
              logic [63:0] wanted;
              address = 192 * int'(solve_config) + 12 * k + t;
              stored  = ws_mem[address / 256][address % 256];
              wanted  = (t < 2 * expect_beats[k]) ? expect_data[k][t / 2][64 * (t % 2) +: 64] : 64'd0;
              if (stored !== wanted) begin
                $display("BENCH FAIL warm-start word %0d of output %0d: %h, expected %h", t, k, stored, wanted);
                errors = errors + 1;
              end
            end
          end
          $display("solve config %0d: %0d cycles, %0d beats", solve_config, cycles, beats_seen);
          $display("FIGURE solve_cycles %0d", cycles);
        end
        default: begin
        end
      endcase
    end
    $display("breakdowns %0d, solves %0d", breakdown_count, solve_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
