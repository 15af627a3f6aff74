// Self-checking top-level testbench of ce_solver
`timescale 1ns/1ps

module ce_solver_tb;

  localparam logic [4:0]  BLOCK_ID       = 5'd13;
  // IDCODE is {revision, part number 0xCE50, manufacturer 0x000, 1}, with the
  // metal-programmable revision in the IEEE 1149.1 version field
  localparam logic [27:0] IDCODE_PART    = 28'hCE5_0001;
  localparam real         RING_PERIOD_NS = 8.0;
  localparam real         TCK_PERIOD_NS  = 10.0;

  localparam logic [3:0] IR_IDCODE        = 4'b0010;
  localparam logic [3:0] IR_SCAN_MODE     = 4'b1000;
  localparam logic [3:0] IR_GROUP_SELECT  = 4'b1001;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b1010;
  localparam logic [3:0] IR_MBIST_STATUS  = 4'b1011;
  localparam logic [3:0] IR_BYPASS        = 4'b1111;

  localparam logic [7:0] REG_INFO        = 8'h00;
  localparam logic [7:0] REG_STATUS      = 8'h01;
  localparam logic [7:0] REG_SOLVE_COUNT = 8'h02;
  localparam logic [7:0] REG_ERROR_COUNT = 8'h03;
  localparam logic [7:0] REG_BREAKDOWN   = 8'h04;
  localparam logic [7:0] REG_CONTROL     = 8'h05;
  localparam logic [7:0] REG_CONFIG      = 8'h10;

  // Run options
  string test_name;
  int    seed;
  real   clk_period_ns;

  // Expected metal revision, +revision=<hex>, 3 (release 1.3) by default. It
  // is read once and gives the IDCODE and the INFO version byte that every
  // check expects.
  logic [3:0]  revision;
  logic [31:0] idcode_expected;
  logic [7:0]  info_version_expected;
  bit          revision_bad;

  initial begin
    int unsigned revision_arg;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.111;
    if (!$value$plusargs("revision=%h", revision_arg)) revision_arg = 32'h3;
    revision_bad = revision_arg > 32'hF;
    revision = 4'(revision_arg);
    idcode_expected       = {revision, IDCODE_PART};
    info_version_expected = {4'b0000, revision};
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
  end

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic jtag_tck = 1'b0;

  // Each rising edge of clk and jtag_tck is stamped in the process that
  // makes it, so the stamp is set before any process that the edge wakes.
  real clk_rise_ns = -1.0;
  real tck_rise_ns = -1.0;

  initial begin
    #0.01;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
      if (clk) clk_rise_ns = $realtime;
    end
  end

  initial forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  initial begin
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      jtag_tck = ~jtag_tck;
      if (jtag_tck) tck_rise_ns = $realtime;
    end
  end

  // Design and its JTAG neighbours
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         jtag_trst_n = 1'b1;
  logic         cov_valid = 1'b0;
  logic         cov_ready;
  logic [63:0]  cov_data = '0;
  logic         cov_last = 1'b0;
  logic         tap_valid;
  logic         tap_ready = 1'b0;
  logic [127:0] tap_data;
  logic         tap_last;
  logic [7:0]   tap_exponent;
  logic [2:0]   tap_config;
  logic [3:0]   tap_output;
  logic [1:0]   tap_status;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  logic         jtag_tdo;
  logic         jtag_tdo_en;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         chain_tdi = 1'b0;
  logic         chain_tdo;
  logic         neighbour_in_tdo;

  ce_solver dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cov_valid      (cov_valid),
    .cov_ready      (cov_ready),
    .cov_data       (cov_data),
    .cov_last       (cov_last),
    .tap_valid      (tap_valid),
    .tap_ready      (tap_ready),
    .tap_data       (tap_data),
    .tap_last       (tap_last),
    .tap_exponent   (tap_exponent),
    .tap_config     (tap_config),
    .tap_output     (tap_output),
    .tap_status     (tap_status),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_block_id  (BLOCK_ID),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .jtag_tck       (jtag_tck),
    .jtag_trst_n    (jtag_trst_n),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (neighbour_in_tdo),
    .jtag_tdo       (jtag_tdo),
    .jtag_tdo_en    (jtag_tdo_en),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // TDI enters the upstream neighbour, TDO leaves the downstream one
  jtag_neighbour u_neighbour_in (
    .tck                (jtag_tck),
    .trst_n             (jtag_trst_n),
    .tms                (jtag_tms),
    .tdi                (chain_tdi),
    .tdo                (neighbour_in_tdo),
    .ir_length          (5),
    .idcode             (32'h4BA0_0477),
    .idcode_instruction (8'h0E)
  );

  jtag_neighbour u_neighbour_out (
    .tck                (jtag_tck),
    .trst_n             (jtag_trst_n),
    .tms                (jtag_tms),
    .tdi                (jtag_tdo),
    .tdo                (chain_tdo),
    .ir_length          (6),
    .idcode             (32'h0490_1093),
    .idcode_instruction (8'h09)
  );

  // Reporting
  int error_total = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %0t %s", $realtime, message);
    error_total++;
    if (error_total >= 10) finish_run();
  endtask

  task automatic step(input string what);
    $display("%0t %s", $realtime, what);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) fail(message);
  endtask

  // The revision shows in the version field of IDCODE and in the version
  // byte of INFO. The tap and ring runs print each such check as a line of its
  // own, whether it passes or not.
  task automatic check_revision(input string what, input logic [31:0] seen, input logic [31:0] expected);
    string verdict;
    if (seen === expected) verdict = "ok";
    else verdict = "wrong";
    $display("%0t REVISION %s reads %h, expected %h for revision %h: %s", $realtime, what, seen, expected,
             revision, verdict);
    check(seen === expected, $sformatf("%s reads %h, expected %h for revision %h", what, seen, expected, revision));
  endtask

  task automatic finish_run();
    if (error_total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_total);
    $finish;
  endtask

  // Watchdog
  real watchdog_us = 400.0;

  initial begin
    #1;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running", test_name));
    finish_run();
  end

  // Core cycle count
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Handshakes are judged a quarter period after the falling edge, where
  // every input driven on that edge has settled and the next rising edge
  // has not come yet.
  function automatic real strobe_ns();
    return clk_period_ns / 4.0;
  endfunction

  // Time of the rising edge that takes a transfer judged at the strobe
  function automatic real taking_edge_ns();
    return $realtime + clk_period_ns / 4.0;
  endfunction

  // No port takes or offers a transfer while its logic is in reset. The
  // resets start high, so that their first fall is an edge for every
  // asynchronous reset flop, and ports are judged from that fall on.
  bit resets_applied = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      #(strobe_ns());
      if (!rst_n && resets_applied) check(cov_ready === 1'b0 && tap_valid === 1'b0, "cov_ready or tap_valid high in core reset");
    end
  end

  always @(posedge ring_clk or negedge ring_clk) begin
    if (!ring_rst_n && resets_applied) check(ring_out_valid === 1'b0, "ring_out_valid high in ring reset");
  end

  always @(posedge jtag_tck or negedge jtag_tck) begin
    if (!jtag_trst_n && resets_applied) check(jtag_tdo === 1'b0 && jtag_tdo_en === 1'b0, "jtag_tdo or jtag_tdo_en high in TAP reset");
    if (jtag_trst_n && !jtag_tdo_en && resets_applied) check(jtag_tdo === 1'b0, "jtag_tdo high outside a shift state");
  end

  // Core output edges. The core links leave core registers, so a change
  // must fall on a rising edge of the root clock that the run expects. The
  // reset clears the links at once, so changes while rst_n is low are not
  // judged.
  localparam int ROOT_CLK = 0;
  localparam int ROOT_TCK = 1;
  localparam int ROOT_EITHER = 2;

  int root_expected = ROOT_CLK;
  int root_misses = 0;

  always @(cov_ready or tap_valid or tap_data or tap_last or tap_exponent or tap_config or tap_output or tap_status) begin
    if (resets_applied && rst_n === 1'b1) begin
      bit on_clk;
      bit on_tck;
      on_clk = $realtime == clk_rise_ns;
      on_tck = $realtime == tck_rise_ns;
      if (!(root_expected == ROOT_CLK && on_clk || root_expected == ROOT_TCK && on_tck ||
            root_expected == ROOT_EITHER && (on_clk || on_tck))) begin
        string root;
        root = root_expected == ROOT_CLK ? "clk" : root_expected == ROOT_TCK ? "jtag_tck" : "clk or jtag_tck";
        root_misses++;
        if (root_misses <= 3) begin
          fail($sformatf("core output changed off a rising edge of %s (clk rose at %0.3f ns, jtag_tck at %0.3f ns)",
                         root, clk_rise_ns, tck_rise_ns));
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Covariance driver
  //--------------------------------------------------------------------------

  logic [64:0] cov_queue[$];
  int          cov_gap_percent = 0;
  int          cov_beats_taken = 0;
  int          cov_messages_taken = 0;
  longint      cov_last_cycle = 0;
  longint      cov_message_cycle[int];
  real         cov_message_ns[int];
  bit          cov_pending = 1'b0;
  bit          cov_hold_in_reset = 1'b0;

  // A run may drive the link by hand, and may hold every idle input still
  bit          cov_manual = 1'b0;
  bit          quiet_inputs = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (!cov_pending && !cov_manual) begin
        if (cov_queue.size() != 0 && $urandom_range(99) >= cov_gap_percent) begin
          {cov_last, cov_data} = cov_queue.pop_front();
          cov_valid = 1'b1;
          cov_pending = 1'b1;
        end else begin
          cov_valid = 1'b0;
          cov_last = quiet_inputs ? 1'b0 : 1'($urandom);
          cov_data = quiet_inputs ? 64'h0 : {$urandom, $urandom};
        end
      end
      #(strobe_ns());
      if (cov_valid && cov_ready && !cov_manual) begin
        cov_pending = 1'b0;
        cov_beats_taken++;
        if (cov_last) begin
          cov_message_cycle[cov_messages_taken] = cycle;
          cov_message_ns[cov_messages_taken] = taking_edge_ns();
          cov_messages_taken++;
          cov_last_cycle = cycle;
        end
      end
    end
  end

  task automatic cov_flush();
    cov_queue.delete();
    cov_pending = 1'b0;
    cov_valid = 1'b0;
  endtask

  // Number of the next message to be queued
  function automatic int cov_next_message();
    int count = cov_messages_taken + int'(cov_pending && cov_last);
    foreach (cov_queue[index]) count += cov_queue[index][64];
    return count;
  endfunction

  task automatic cov_wait_sent();
    while (cov_queue.size() != 0 || cov_pending) @(negedge clk);
  endtask

  function automatic int ceil_half(input int value);
    return (value + 1) / 2;
  endfunction

  function automatic int solve_message_beats(input int pilots, input int outputs);
    return 1 + ceil_half(pilots) + outputs * (1 + ceil_half(pilots));
  endfunction

  // Kernel load with a given table, words 0..127
  logic [63:0] kernel_words[128];

  task automatic cov_push_kernel_load();
    cov_queue.push_back({1'b0, 64'h1});
    for (int word = 0; word < 128; word++) begin
      cov_queue.push_back({word == 127, kernel_words[word]});
    end
  endtask

  // A syntactically correct solve_number message with random lags and vectors
  logic [31:0] config_shadow[8];

  task automatic cov_push_random_solve(input int config_index);
    int beats;
    beats = solve_message_beats(config_shadow[config_index][4:0], config_shadow[config_index][9:5]);
    cov_queue.push_back({beats == 1, 32'h0, 16'h0100, 8'hFE, 3'b000, 3'(config_index), 2'b00});
    for (int beat = 1; beat < beats; beat++) begin
      cov_queue.push_back({beat == beats - 1, 16'h0, 16'($urandom_range(2000)), 16'h0, 16'($urandom_range(2000))});
    end
  endtask

  //--------------------------------------------------------------------------
  // Tap monitor
  //--------------------------------------------------------------------------

  typedef struct {
    logic [2:0]  config_index;
    logic [3:0]  output_index;
    logic [7:0]  exponent;
    logic [1:0]  status;
    int          beats;
    logic [31:0] taps[24];
    longint      last_cycle;
  } tap_vector_t;

  tap_vector_t tap_vectors[$];
  bit          tap_judged = 1'b1;
  int          tap_ready_percent = 100;
  int          tap_beats_taken = 0;
  int          tap_vectors_taken = 0;
  bit          tap_in_vector = 1'b0;
  tap_vector_t tap_current;
  bit          tap_waiting = 1'b0;
  logic [145:0] tap_waiting_beat;

  initial begin
    forever begin
      @(negedge clk);
      tap_ready = ($urandom_range(99) < tap_ready_percent);
      #(strobe_ns());

      // A beat offered and not taken must stay as it is until taken
      if (tap_waiting && rst_n) begin
        check(tap_valid === 1'b1, "tap_valid fell before the beat was taken");
        check({tap_data, tap_last, tap_exponent, tap_config, tap_output, tap_status} === tap_waiting_beat,
              "tap beat changed before it was taken");
      end
      tap_waiting = tap_valid && !tap_ready;
      tap_waiting_beat = {tap_data, tap_last, tap_exponent, tap_config, tap_output, tap_status};

      if (tap_valid && tap_ready && !tap_judged) begin
        tap_beats_taken++;
      end else if (tap_valid && tap_ready && scoreboard_on) begin
        tap_beats_taken++;
        score_beat();
      end else if (tap_valid && tap_ready) begin
        tap_beats_taken++;
        if (!tap_in_vector) begin
          tap_current.config_index = tap_config;
          tap_current.output_index = tap_output;
          tap_current.exponent = tap_exponent;
          tap_current.status = tap_status;
          tap_current.beats = 0;
          foreach (tap_current.taps[index]) tap_current.taps[index] = '0;
          tap_in_vector = 1'b1;
        end else begin
          check(tap_config == tap_current.config_index && tap_output == tap_current.output_index &&
                tap_exponent == tap_current.exponent && tap_status == tap_current.status,
                "tap sideband changed within one output");
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (tap_current.beats * 4 + lane < 24) begin
            tap_current.taps[tap_current.beats * 4 + lane] = tap_data[32 * lane +: 32];
          end
        end
        tap_current.beats++;
        if (tap_last) begin
          tap_current.last_cycle = cycle;
          tap_vectors.push_back(tap_current);
          tap_vectors_taken++;
          tap_in_vector = 1'b0;
        end else begin
          check(tap_current.beats < 6, "tap vector longer than six beats");
        end
      end
    end
  end

  task automatic tap_flush();
    tap_vectors.delete();
    tap_in_vector = 1'b0;
    tap_waiting = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // Ring host
  //--------------------------------------------------------------------------

  // Each frame sent gets a number. The monitor records what became
  // of it one ring cycle later: lost, forwarded unclaimed or claimed.
  localparam int RING_LOST = 0;
  localparam int RING_FORWARDED = 1;
  localparam int RING_CLAIMED = 2;

  logic [47:0] ring_queue[$];
  int          ring_frames_sent = 0;
  int          ring_frames_seen = 0;
  int          ring_outcome[int];
  logic [31:0] ring_read_data[int];
  int          ring_reads_open[$];
  bit          ring_previous_valid = 1'b0;
  logic [47:0] ring_previous_frame = '0;
  int          ring_previous_sequence = 0;
  bit          ring_loss_allowed = 1'b0;
  int          ring_responses = 0;
  int          ring_stray_responses = 0;
  logic [7:0]  ring_sent_address[int];
  int          ring_flushed_upto = -1;

  function automatic logic [47:0] ring_frame(input logic [1:0] kind, input logic claimed,
                                             input logic [4:0] block, input logic [7:0] address,
                                             input logic [31:0] data);
    return {kind, claimed, block, address, data};
  endfunction

  function automatic bit ring_is_own_request(input logic [47:0] frame);
    return frame[47] == 1'b0 && frame[45] == 1'b0 && frame[44:40] == BLOCK_ID;
  endfunction

  initial begin
    forever begin
      @(negedge ring_clk);

      // What the stage made of the frame sent one cycle ago
      if (ring_previous_valid) begin
        if (!ring_out_valid) begin
          if (!ring_loss_allowed) fail($sformatf("ring frame %h lost", ring_previous_frame));
          ring_outcome[ring_previous_sequence] = RING_LOST;
        end else if (ring_out_data == ring_previous_frame) begin
          ring_outcome[ring_previous_sequence] = RING_FORWARDED;
        end else if (ring_is_own_request(ring_previous_frame) &&
                     ring_out_data == (ring_previous_frame | 48'h2000_0000_0000)) begin
          ring_outcome[ring_previous_sequence] = RING_CLAIMED;
          if (ring_previous_frame[46] && ring_previous_sequence > ring_flushed_upto) begin
            ring_reads_open.push_back(ring_previous_sequence);
          end
        end else begin
          fail($sformatf("ring frame %h forwarded as %h", ring_previous_frame, ring_out_data));
          ring_outcome[ring_previous_sequence] = RING_LOST;
        end
        ring_frames_seen++;
      end else if (ring_out_valid) begin
        // Read data inserted into an empty slot
        ring_responses++;
        if (ring_out_data[47:40] != {2'b10, 1'b1, BLOCK_ID}) begin
          fail($sformatf("ring frame %h appeared in an empty slot", ring_out_data));
        end else if (ring_reads_open.size() == 0) begin
          ring_stray_responses++;
          if (!ring_loss_allowed) fail($sformatf("ring response %h without a read", ring_out_data));
        end else begin
          int frame_number;
          frame_number = ring_reads_open.pop_front();
          ring_read_data[frame_number] = ring_out_data[31:0];
          if (ring_out_data[39:32] != ring_sent_address[frame_number]) begin
            fail($sformatf("ring response for address %h, oldest read was %h",
                           ring_out_data[39:32], ring_sent_address[frame_number]));
          end
        end
      end

      // Next frame, or an empty slot with random contents
      if (ring_queue.size() != 0) begin
        ring_in_data = ring_queue.pop_front();
        ring_in_valid = 1'b1;
        ring_previous_sequence = ring_frames_sent;
        ring_frames_sent++;
      end else begin
        ring_in_data = quiet_inputs ? 48'h0 : {$urandom, $urandom};
        ring_in_valid = 1'b0;
      end
      ring_previous_valid = ring_in_valid;
      ring_previous_frame = ring_in_data;
    end
  end

  // Queue a frame and return its frame_number number
  function automatic int ring_send(input logic [47:0] frame);
    int frame_number;
    frame_number = ring_frames_sent + ring_queue.size();
    ring_sent_address[frame_number] = frame[39:32];
    ring_queue.push_back(frame);
    return frame_number;
  endfunction

  task automatic ring_wait_outcome(input int frame_number, output int outcome);
    while (!ring_outcome.exists(frame_number)) @(negedge ring_clk);
    outcome = ring_outcome[frame_number];
  endtask

  // A reset may drop a read; the host then gives up after a while
  int ring_resets = 0;

  task automatic ring_wait_read(input int frame_number, output logic [31:0] data);
    int waited = 0;
    int resets_before = ring_resets;
    while (!ring_read_data.exists(frame_number) && waited < 400) begin
      @(negedge ring_clk);
      waited++;
    end
    data = ring_read_data.exists(frame_number) ? ring_read_data[frame_number] : 32'hDEAD_BEEF;
    check(ring_read_data.exists(frame_number) || ring_resets != resets_before,
          $sformatf("no response to ring read %0d", frame_number));
  endtask

  // Frames still queued are dropped and reads in flight forgotten, also
  // the one that the stage is forwarding as the reset comes
  task automatic ring_flush();
    ring_flushed_upto = ring_frames_sent - 1;
    foreach (ring_queue[index]) ring_outcome[ring_frames_sent + index] = RING_LOST;
    ring_frames_sent += ring_queue.size();
    ring_queue.delete();
    ring_reads_open.delete();
    ring_resets++;
  endtask

  // A host retries a refused access after a few cycles
  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    int outcome;
    int tries = 0;
    do begin
      int frame_number;
      frame_number = ring_send(ring_frame(2'd0, 1'b0, BLOCK_ID, address, data));
      ring_wait_outcome(frame_number, outcome);
      tries++;
      if (outcome != RING_CLAIMED) repeat (3) @(negedge ring_clk);
    end while (outcome != RING_CLAIMED && tries < 50);
    check(outcome == RING_CLAIMED, $sformatf("ring write to %h never claimed", address));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    int outcome;
    int tries = 0;
    int frame_number;
    data = '0;
    do begin
      frame_number = ring_send(ring_frame(2'd1, 1'b0, BLOCK_ID, address, $urandom));
      ring_wait_outcome(frame_number, outcome);
      tries++;
      if (outcome != RING_CLAIMED) repeat (3) @(negedge ring_clk);
    end while (outcome != RING_CLAIMED && tries < 50);
    check(outcome == RING_CLAIMED, $sformatf("ring read of %h never claimed", address));
    if (outcome == RING_CLAIMED) ring_wait_read(frame_number, data);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ring_read(address, data);
    check(data === expected, $sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  //--------------------------------------------------------------------------
  // JTAG host
  //--------------------------------------------------------------------------

  // The chain is host TDI, upstream neighbour (IR 5 bits), ce_solver
  // (IR 4 bits), downstream neighbour (IR 6 bits), host TDO.
  localparam int CHAIN_IR_LENGTH = 15;

  // One tck cycle: TMS and TDI change on the falling edge, TDO is sampled
  // on the rising edge, where the TAPs act.
  task automatic jtag_cycle(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    chain_tdi = tdi;
    @(posedge jtag_tck);
    tdo = chain_tdo;
  endtask

  task automatic jtag_idle(input int cycles);
    logic unused;
    repeat (cycles) begin
      jtag_cycle(1'b0, 1'b0, unused);
      check(jtag_tdo_en === 1'b0, "jtag_tdo_en high in Run-Test/Idle");
    end
  endtask

  task automatic jtag_reset_by_tms();
    logic unused;
    repeat (5) jtag_cycle(1'b1, 1'b0, unused);
    jtag_cycle(1'b0, 1'b0, unused);
  endtask

  // Shift from Run-Test/Idle and back, least significant bit first.
  // The design's tdo_en must be high exactly on the shifting edges.
  task automatic jtag_shift(input logic [127:0] bits_in, input int length, output logic [127:0] bits_out);
    logic tdo;
    bits_out = '0;
    for (int index = 0; index < length; index++) begin
      jtag_cycle(index == length - 1, bits_in[index], tdo);
      bits_out[index] = tdo;
      check(jtag_tdo_en === 1'b1, "jtag_tdo_en low in a shift state");
    end
    jtag_cycle(1'b1, 1'b0, tdo);
    check(jtag_tdo_en === 1'b0, "jtag_tdo_en high in Exit1");
    jtag_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic jtag_ir_scan(input logic [127:0] bits_in, input int length, output logic [127:0] bits_out);
    logic tdo;
    jtag_cycle(1'b1, 1'b0, tdo);
    jtag_cycle(1'b1, 1'b0, tdo);
    jtag_cycle(1'b0, 1'b0, tdo);
    jtag_cycle(1'b0, 1'b0, tdo);
    check(jtag_tdo_en === 1'b0, "jtag_tdo_en high in Capture-IR");
    jtag_shift(bits_in, length, bits_out);
  endtask

  task automatic jtag_dr_scan(input logic [127:0] bits_in, input int length, output logic [127:0] bits_out);
    logic tdo;
    jtag_cycle(1'b1, 1'b0, tdo);
    jtag_cycle(1'b0, 1'b0, tdo);
    jtag_cycle(1'b0, 1'b0, tdo);
    check(jtag_tdo_en === 1'b0, "jtag_tdo_en high in Capture-DR");
    jtag_shift(bits_in, length, bits_out);
  endtask

  // Load an instruction into ce_solver with both neighbours in BYPASS
  task automatic jtag_instruction(input logic [3:0] instruction);
    logic [127:0] captured;
    jtag_ir_scan({113'h0, 5'h1F, instruction, 6'h3F}, CHAIN_IR_LENGTH, captured);
    check(captured[5:0] == 6'b000001 && captured[9:6] == 4'b0001 && captured[14:10] == 5'b00001,
          $sformatf("IR capture through the chain %b", captured[14:0]));
  endtask

  // Access a ce_solver data register of the given length between the two
  // one-bit bypass registers
  task automatic jtag_data(input logic [63:0] value, input int length, output logic [63:0] captured);
    logic [127:0] bits_out;
    jtag_dr_scan({63'h0, value, 1'b0}, length + 2, bits_out);
    captured = bits_out[64:1] & ((64'h1 << length) - 1);
    check(bits_out[0] == 1'b0 && bits_out[length + 1] == 1'b0, "neighbour bypass bits not zero");
  endtask

  task automatic jtag_write(input logic [3:0] instruction, input logic [63:0] value, input int length);
    logic [63:0] captured;
    jtag_instruction(instruction);
    jtag_data(value, length, captured);
  endtask

  task automatic jtag_read(input logic [3:0] instruction, input int length, output logic [63:0] captured);
    jtag_instruction(instruction);
    jtag_data('0, length, captured);
  endtask

  // Shift a value in and get the captured one, in one scan
  task automatic jtag_exchange(input logic [3:0] instruction, input logic [63:0] value, input int length,
                               output logic [63:0] captured);
    jtag_instruction(instruction);
    jtag_data(value, length, captured);
  endtask

  // A marker shifted in first comes out after exactly length + 2 bits. The
  // register is left holding the given value.
  task automatic jtag_check_length(input logic [3:0] instruction, input int length, input logic [63:0] value);
    logic [127:0] bits_in;
    logic [127:0] bits_out;
    logic [15:0]  marker;
    marker = 16'($urandom) | 16'h8001;
    bits_in = {47'h0, value, 1'b0, marker};
    jtag_instruction(instruction);
    jtag_dr_scan(bits_in, length + 18, bits_out);
    check(16'(bits_out >> (length + 2)) == marker,
          $sformatf("instruction %b: data register is not %0d bits long", instruction, length));
  endtask

  task automatic mbist_status(output logic [12:0] status);
    logic [63:0] captured;
    jtag_read(IR_MBIST_STATUS, 13, captured);
    status = captured[12:0];
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  int core_reset_cycles = 4;
  int ring_reset_cycles = 4;
  int tap_reset_cycles = 1;

  // Every reset together, then TRST released with TMS at 1 and a TMS of 0
  // on the first rising edge after it, which must take every TAP on the
  // chain to Run-Test/Idle.
  task automatic power_up();
    logic unused;
    foreach (config_shadow[index]) config_shadow[index] = CONFIG_RESET;
    scoreboard_clear();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    jtag_tms = 1'b1;
    repeat (3) @(negedge jtag_tck);
    #(TCK_PERIOD_NS / 4.0);
    jtag_trst_n = 1'b1;
    #(TCK_PERIOD_NS / 8.0);
    jtag_tms = 1'b0;
    @(posedge jtag_tck);

    // From power-up state a flop whose reset was already low has seen no
    // reset edge, so ports are judged only once every clock has ticked in
    // reset, and the core and ring resets stay low a while longer.
    resets_applied = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
  endtask

  // Core reset alone, at its minimum length
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    foreach (config_shadow[index]) config_shadow[index] = CONFIG_RESET;
    cov_flush();
    tap_flush();
    repeat (core_reset_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // TAP run
  //--------------------------------------------------------------------------

  task automatic run_tap();
    logic [127:0] bits_out;
    logic         unused;
    logic [63:0]  captured;
    logic [3:0]   others[$];

    step("IDCODE of all three TAPs, selected by the reset");
    power_up();
    jtag_dr_scan('0, 96, bits_out);
    check(bits_out[31:0] == 32'h0490_1093, $sformatf("downstream IDCODE %h", bits_out[31:0]));
    check(bits_out[63:32] == idcode_expected, $sformatf("ce_solver IDCODE %h after TRST, expected %h",
                                                         bits_out[63:32], idcode_expected));
    check(bits_out[95:64] == 32'h4BA0_0477, $sformatf("upstream IDCODE %h", bits_out[95:64]));

    step("IDCODE by instruction");
    jtag_read(IR_IDCODE, 32, captured);
    check_revision("IDCODE by instruction", captured[31:0], idcode_expected);

    step("BYPASS delays by one bit and captures 0");
    jtag_instruction(IR_BYPASS);
    begin
      logic [127:0] pattern;
      pattern = {$urandom, $urandom, $urandom, $urandom};
      jtag_dr_scan(pattern, 40, bits_out);
      check(bits_out[2:0] == 3'b000, "BYPASS chain capture not zero");
      check(bits_out[39:3] == pattern[36:0], "BYPASS chain is not three bits long");
    end

    step("Every undefined code selects BYPASS");
    others = '{4'b0000, 4'b0001, 4'b0011, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1100, 4'b1101, 4'b1110};
    foreach (others[index]) begin
      logic [127:0] pattern;
      pattern = {$urandom, $urandom, $urandom, $urandom};
      jtag_instruction(others[index]);
      jtag_dr_scan(pattern, 12, bits_out);
      check(bits_out[11:3] == pattern[8:0] && bits_out[2:0] == 3'b000,
            $sformatf("instruction %b does not act as BYPASS", others[index]));
    end

    step("Data register lengths through the chain");
    jtag_check_length(IR_IDCODE, 32, 64'h0);
    jtag_check_length(IR_BYPASS, 1, 64'h0);
    jtag_check_length(IR_SCAN_MODE, 1, 64'h0);
    jtag_check_length(IR_GROUP_SELECT, 4, 64'hF);
    jtag_check_length(IR_MBIST_CONTROL, 1, 64'h0);
    jtag_check_length(IR_MBIST_STATUS, 13, 64'h0);

    step("Private registers capture their current value");
    jtag_read(IR_SCAN_MODE, 1, captured);
    check(captured[0] == 1'b0, "SCAN_MODE reads 1 after reset");
    jtag_read(IR_MBIST_STATUS, 13, captured);
    check(captured[12:0] == 13'h0, $sformatf("MBIST_STATUS reads %h after reset", captured[12:0]));
    for (int value = 0; value < 16; value += 5) begin
      jtag_write(IR_GROUP_SELECT, 64'(value), 4);
      jtag_exchange(IR_GROUP_SELECT, 64'(value), 4, captured);
      check(captured[3:0] == 4'(value), $sformatf("GROUP_SELECT reads %h after %h", captured[3:0], value));
    end
    jtag_write(IR_GROUP_SELECT, 64'hF, 4);

    step("A scan paused in Pause-DR goes on where it stopped");
    jtag_instruction(IR_IDCODE);
    begin
      logic tdo;
      logic [95:0] stream;
      jtag_cycle(1'b1, 1'b0, tdo);
      jtag_cycle(1'b0, 1'b0, tdo);
      jtag_cycle(1'b0, 1'b0, tdo);
      for (int index = 0; index < 34; index++) begin
        jtag_cycle(index == 33, 1'b0, tdo);
        stream[index] = tdo;
      end
      jtag_cycle(1'b0, 1'b0, tdo);
      jtag_cycle(1'b0, 1'b0, tdo);
      check(jtag_tdo_en === 1'b0, "jtag_tdo_en high in Pause-DR");
      jtag_cycle(1'b1, 1'b0, tdo);
      jtag_cycle(1'b0, 1'b0, tdo);
      for (int index = 34; index < 66; index++) begin
        jtag_cycle(1'b0, 1'b0, tdo);
        stream[index] = tdo;
      end
      jtag_cycle(1'b1, 1'b0, tdo);
      jtag_cycle(1'b1, 1'b0, tdo);
      jtag_cycle(1'b0, 1'b0, tdo);
      check(stream[32:1] == idcode_expected && stream[65:33] == 33'h0,
            $sformatf("IDCODE around a pause %h, expected %h", stream[65:0], idcode_expected));
    end

    step("Test-Logic-Reset clears the test registers");
    jtag_write(IR_GROUP_SELECT, 64'h3, 4);
    jtag_write(IR_MBIST_CONTROL, 64'h1, 1);
    jtag_reset_by_tms();
    jtag_read(IR_GROUP_SELECT, 4, captured);
    check(captured[3:0] == 4'hF, $sformatf("GROUP_SELECT reads %h after Test-Logic-Reset", captured[3:0]));
    jtag_write(IR_GROUP_SELECT, 64'hF, 4);
    jtag_read(IR_MBIST_CONTROL, 1, captured);
    check(captured[0] == 1'b0, "MBIST_CONTROL reads 1 after Test-Logic-Reset");

    step("Test-Logic-Reset by TMS selects IDCODE again");
    jtag_reset_by_tms();
    jtag_dr_scan('0, 96, bits_out);
    check(bits_out[63:32] == idcode_expected, $sformatf("ce_solver IDCODE %h after TMS reset, expected %h",
                                                         bits_out[63:32], idcode_expected));
  endtask

  //--------------------------------------------------------------------------
  // Solve bookkeeping
  //--------------------------------------------------------------------------

  function automatic logic [31:0] config_word(input int pilots, input int outputs, input int cap,
                                               input int threshold, input int weight, input int spread,
                                               input int doppler, input bit warm);
    return {2'b00, warm, 2'(doppler), 2'(spread), 5'(weight), 6'(threshold), 4'(cap), 5'(outputs), 5'(pilots)};
  endfunction

  localparam logic [31:0] CONFIG_RESET = {2'b00, 1'b1, 2'd0, 2'd0, 5'd16, 6'd0, 4'd6, 5'd16, 5'd24};

  // A claimed write has not reached the core yet, so the host reads the
  // register back before it sends a message that depends on it.
  task automatic write_config(input int config_index, input logic [31:0] value);
    ring_write(REG_CONFIG + 8'(config_index), value);
    config_shadow[config_index] = value;
    ring_expect(REG_CONFIG + 8'(config_index), value, "CONFIG read back");
  endtask

  task automatic random_kernel();
    foreach (kernel_words[word]) begin
      kernel_words[word] = word < 96 ? {1'b0, 15'($urandom), 1'b0, 15'($urandom), 1'b0, 15'($urandom), 1'b0, 15'($urandom)} : 64'h0;
    end
  endtask

  // Wait for the outputs of one solve_number and check their shape: every output
  // once, ceil(N/4) beats each, the solve_number's configuration on the sideband
  // and taps N to 23 zero.
  task automatic expect_solve_shape(input int config_index, output longint last_cycle);
    bit seen[16];
    int pilots;
    int outputs;
    pilots = config_shadow[config_index][4:0];
    outputs = config_shadow[config_index][9:5];
    foreach (seen[index]) seen[index] = 1'b0;
    last_cycle = 0;
    for (int count = 0; count < outputs; count++) begin
      tap_vector_t vector;
      while (tap_vectors.size() == 0) @(negedge clk);
      vector = tap_vectors.pop_front();
      last_cycle = vector.last_cycle;
      check(vector.config_index == 3'(config_index),
            $sformatf("tap vector of configuration %0d, expected %0d", vector.config_index, config_index));
      check(int'(vector.output_index) < outputs && !seen[vector.output_index],
            $sformatf("tap output %0d unexpected or repeated (M = %0d)", vector.output_index, outputs));
      seen[vector.output_index] = 1'b1;
      check(vector.beats == (pilots + 3) / 4,
            $sformatf("output %0d has %0d beats for N = %0d", vector.output_index, vector.beats, pilots));
      for (int tap = pilots; tap < 24; tap++) begin
        check(vector.taps[tap] == '0, $sformatf("output %0d tap %0d beyond N is %h", vector.output_index, tap,
                                                vector.taps[tap]));
      end
    end
  endtask


  //--------------------------------------------------------------------------
  // Scoreboard
  //--------------------------------------------------------------------------

  // Expected beats are queued per (configuration, output), in beat order,
  // because the solver sends the outputs of a solve_number in any order.
  typedef struct packed {
    logic [17:0]  sidebands;
    logic [127:0] data;
    logic [2:0]   index;
    logic [15:0]  solve_number;
  } expected_beat_t;

  bit             scoreboard_on = 1'b0;
  expected_beat_t expected_beats[128][$];
  int             expected_open = 0;
  int             solve_open[int];
  longint         solve_done_cycle[int];
  real            solve_done_ns[int];
  int             solve_message[int];
  int             solves_queued = 0;
  int             received_index[128];

  function automatic logic [17:0] tap_sidebands();
    return {tap_status, tap_output, tap_config, tap_exponent, tap_last};
  endfunction

  task automatic score_beat();
    int             key;
    expected_beat_t expected;
    key = {tap_config, tap_output};
    if (expected_beats[key].size() == 0) begin
      fail($sformatf("unexpected tap beat: configuration %0d output %0d last %0d", tap_config, tap_output, tap_last));
      return;
    end
    expected = expected_beats[key].pop_front();
    check(int'(expected.index) == received_index[key],
          $sformatf("configuration %0d output %0d: beat %0d arrived as beat %0d", tap_config, tap_output,
                    expected.index, received_index[key]));
    received_index[key] = tap_last ? 0 : received_index[key] + 1;
    if (tap_sidebands() !== expected.sidebands || tap_data !== expected.data) begin
      fail($sformatf("solve %0d configuration %0d output %0d beat %0d: got %h %h, expected %h %h",
                     expected.solve_number, tap_config, tap_output, expected.index, tap_sidebands(), tap_data,
                     expected.sidebands, expected.data));
    end
    expected_open--;
    solve_open[expected.solve_number]--;
    if (solve_open[expected.solve_number] == 0) begin
      solve_done_cycle[expected.solve_number] = cycle;
      solve_done_ns[expected.solve_number] = taking_edge_ns();
    end
  endtask

  task automatic scoreboard_clear();
    foreach (expected_beats[key]) begin
      expected_beats[key].delete();
      received_index[key] = 0;
    end
    foreach (solve_open[number]) solve_open[number] = 0;
    expected_open = 0;
  endtask

  task automatic wait_expected(input int solve_number);
    while (solve_open[solve_number] != 0) @(negedge clk);
  endtask

  task automatic wait_all_expected();
    while (expected_open != 0) @(negedge clk);
  endtask

  //--------------------------------------------------------------------------
  // Model cases
  //--------------------------------------------------------------------------

  localparam int CASE_WORDS = 16384;

  logic [127:0] case_words[CASE_WORDS];
  int           case_breakdowns;
  int           case_solves;

  int case_record = 0;
  int case_solve = -1;

  task automatic case_load(input string name);
    string path;
    path = {"tests/cases/solve_", name, ".hex"};
    foreach (case_words[index]) case_words[index] = '0;
    $readmemh(path, case_words);
    check(case_words[0] == 128'd2, $sformatf("case %s does not start with a covariance beat", path));
    step($sformatf("case %s", name));
    scoreboard_on = 1'b1;
    case_record = 0;
    case_solve = -1;
    case_breakdowns = 0;
    case_solves = 0;
  endtask

  // Play records until the given number of solve ends has passed. Ring
  // writes wait until the messages queued before them have been taken,
  // because the assembly reads CONFIG_c when it takes a header. Without
  // waiting, the solve ends that ask for it are skipped, for a caller that
  // resets the design in the middle.
  task automatic case_play(input int solve_limit, input bit waiting);
    int solve_ends = 0;
    while (solve_ends < solve_limit) begin
      logic [127:0] kind;
      logic [127:0] a;
      logic [127:0] b;
      logic [127:0] c;
      kind = case_words[4 * case_record];
      a = case_words[4 * case_record + 1];
      b = case_words[4 * case_record + 2];
      c = case_words[4 * case_record + 3];
      if (kind == 0) break;
      case_record++;
      case (kind)
        1: begin
          cov_wait_sent();
          if (a[7:0] >= REG_CONFIG && a[7:0] < REG_CONFIG + 8) write_config(int'(a[2:0]), b[31:0]);
          else ring_write(a[7:0], b[31:0]);
        end
        2: cov_queue.push_back({a[0], b[63:0]});
        3: begin
          expected_beat_t beat;
          if (case_solve < solves_queued) begin
            case_solve = solves_queued;
            solve_open[case_solve] = 0;
            solve_message[case_solve] = cov_next_message() - 1;
          end
          beat.sidebands = a[17:0];
          beat.data = b;
          beat.index = c[2:0];
          beat.solve_number = 16'(case_solve);
          expected_beats[{a[11:9], a[15:12]}].push_back(beat);
          expected_open++;
          solve_open[case_solve]++;
          if (a[0] && a[17]) case_breakdowns++;
        end
        4: begin
          if (case_solve < solves_queued) begin
            case_solve = solves_queued;
            solve_open[case_solve] = 0;
            solve_message[case_solve] = cov_next_message() - 1;
          end
          solves_queued++;
          case_solves++;
          solve_ends++;
          if (a[0] && waiting) wait_expected(case_solve);
        end
        default: fail($sformatf("case record %0d has kind %0d", case_record - 1, kind));
      endcase
    end
  endtask

  task automatic case_finish();
    cov_wait_sent();
    wait_all_expected();
    repeat (20) @(negedge clk);
    check(tap_valid === 1'b0, "tap_valid high after the last expected beat");
  endtask

  task automatic run_case(input string name);
    case_load(name);
    case_play(1000, 1'b1);
    case_finish();
  endtask

  // Largest solve time of the solves queued from the given one on
  function automatic longint longest_solve(input int first);
    longint longest = 0;
    for (int solve_number = first; solve_number < solves_queued; solve_number++) begin
      longint cycles;
      cycles = solve_done_cycle[solve_number] - cov_message_cycle[solve_message[solve_number]];
      if (cycles > longest) longest = cycles;
    end
    return longest;
  endfunction

  // From the edge that takes the last beat of the first solve's message to
  // the edge that takes the last tap beat of the last solve, widened to
  // whole ns
  task automatic print_solve_window(input int first);
    real start_ns;
    real end_ns;
    start_ns = cov_message_ns[solve_message[first]];
    end_ns = solve_done_ns[first];
    for (int solve_number = first + 1; solve_number < solves_queued; solve_number++) begin
      if (cov_message_ns[solve_message[solve_number]] < start_ns) start_ns = cov_message_ns[solve_message[solve_number]];
      if (solve_done_ns[solve_number] > end_ns) end_ns = solve_done_ns[solve_number];
    end
    check(end_ns > start_ns, $sformatf("solve window from %0.3f to %0.3f ns", start_ns, end_ns));
    $display("FIGURE workload_start_ns %0d", longint'($floor(start_ns)));
    $display("FIGURE workload_end_ns %0d", longint'($ceil(end_ns)));
  endtask

  // Warm-start valid bits and counters between independent cases
  task automatic case_separate();
    ring_write(REG_CONTROL, 32'h1);
    ring_write(REG_ERROR_COUNT, 32'h0);
    ring_expect(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT between cases");
  endtask

  // Counters after a case played from a clean start
  task automatic case_counters(input int solves_before);
    ring_expect(REG_SOLVE_COUNT, 32'(solves_before + case_solves), "SOLVE_COUNT after a case");
    ring_expect(REG_BREAKDOWN, 32'(case_breakdowns), "BREAKDOWN after a case");
    ring_expect(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT after a case");
  endtask


  //--------------------------------------------------------------------------
  // Solver runs
  //--------------------------------------------------------------------------

  // Longest workload solve at two lanes, the release run's figure. The
  // specification gives only a budget, so this holds the schedule that its
  // arbitration rules fix cycle by cycle.
  localparam longint WORKLOAD_CYCLES = 20464;

  // Back-to-back solves with every lane busy
  task automatic run_workload();
    logic [31:0] info;
    int          first;
    longint      longest;

    power_up();
    ring_read(REG_INFO, info);
    check(info[7:0] == info_version_expected, $sformatf("INFO version byte %h, expected %h", info[7:0],
                                                        info_version_expected));
    first = solves_queued;
    run_case("workload");
    case_counters(0);
    longest = longest_solve(first);
    $display("FIGURE solve_cycles %0d", longest);
    check(longest == WORKLOAD_CYCLES, $sformatf("longest workload solve took %0d cycles, not %0d", longest,
                                                WORKLOAD_CYCLES));
    $display("FIGURE lanes %0d", info[11:8]);
    print_solve_window(first);
  endtask

  // One N = 1, M = 1 solve message of configuration 5: header, lag 0, b
  // exponent and b element 0. Bit 4 is set in every beat, so that a beat
  // that passes through the input's skid register is seen whole.
  localparam int SMALL_CONFIG = 5;
  localparam int SMALL_SOLVES = 130;

  task automatic cov_push_small_solve();
    cov_queue.push_back({1'b0, 32'h0, 16'h0100, 8'h00, 3'b000, 3'(SMALL_CONFIG), 2'b00});
    cov_queue.push_back({1'b0, 32'h0, 16'h0, 16'h2013});
    cov_queue.push_back({1'b0, 56'h0, 8'h12});
    cov_queue.push_back({1'b1, 32'h0, 16'h0817, 16'h1015});
  endtask

  // The first message comes alone. The others follow one another with
  // cov_valid held high, so each meets a closing port and passes partly
  // through the skid register. SOLVE_COUNT goes past bit 7.
  task automatic small_solves();
    logic [31:0] solves;
    tap_vector_t first;
    tap_vector_t vector;
    int          unlike = 0;

    step($sformatf("%0d solves of one N = 1, M = 1 message", SMALL_SOLVES));
    scoreboard_on = 1'b0;
    tap_flush();
    write_config(SMALL_CONFIG, config_word(1, 1, 0, 0, 16, 0, 0, 1'b0));
    random_kernel();
    cov_push_kernel_load();
    cov_wait_sent();
    wait_kernel_valid(1'b1);
    ring_read(REG_SOLVE_COUNT, solves);
    check(solves < 128, $sformatf("SOLVE_COUNT %0d before the small solves", solves));

    cov_push_small_solve();
    while (tap_vectors.size() == 0) @(negedge clk);
    first = tap_vectors[0];
    check(first.config_index == 3'(SMALL_CONFIG) && first.output_index == 4'd0 && first.beats == 1,
          $sformatf("small solve: configuration %0d output %0d, %0d beats", first.config_index,
                    first.output_index, first.beats));
    repeat (100) @(negedge clk);
    for (int number = 1; number < SMALL_SOLVES; number++) cov_push_small_solve();
    cov_wait_sent();
    while (tap_vectors.size() < SMALL_SOLVES) @(negedge clk);
    repeat (200) @(negedge clk);

    check(tap_vectors.size() == SMALL_SOLVES,
          $sformatf("%0d tap vectors for %0d solves", tap_vectors.size(), SMALL_SOLVES));
    while (tap_vectors.size() != 0) begin
      vector = tap_vectors.pop_front();
      if (vector.config_index != first.config_index || vector.output_index != first.output_index ||
          vector.beats != first.beats || vector.exponent != first.exponent || vector.status != first.status ||
          vector.taps != first.taps) unlike++;
    end
    check(unlike == 0, $sformatf("%0d tap vectors unlike the first", unlike));
    ring_expect(REG_SOLVE_COUNT, solves + SMALL_SOLVES, "SOLVE_COUNT after the small solves");
    ring_expect(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT after the small solves");
  endtask

  // A zero b gives a residual whose mantissa is zero, which meets any
  // threshold, so the side stops at the initial residual with x0 = 0
  task automatic zero_b_solve();
    tap_vector_t vector;
    logic [31:0] breakdowns;

    step("A zero b with the threshold on stops at the initial residual");
    write_config(SMALL_CONFIG, config_word(1, 1, 0, 1, 16, 0, 0, 1'b0));
    ring_read(REG_BREAKDOWN, breakdowns);
    tap_flush();
    cov_queue.push_back({1'b0, 32'h0, 16'h0100, 8'h00, 3'b000, 3'(SMALL_CONFIG), 2'b00});
    cov_queue.push_back({1'b0, 32'h0, 16'h0, 16'h2013});
    cov_queue.push_back({1'b0, 56'h0, 8'h12});
    cov_queue.push_back({1'b1, 64'h0});
    while (tap_vectors.size() == 0) @(negedge clk);
    vector = tap_vectors.pop_front();
    check(vector.status == 2'b01 && vector.beats == 1 && vector.taps[0] == 32'h0,
          $sformatf("zero b: status %b, %0d beats, tap 0 %h", vector.status, vector.beats, vector.taps[0]));
    ring_expect(REG_BREAKDOWN, breakdowns, "BREAKDOWN after a zero b");
  endtask

  // Every other case, with ring traffic running beside the solves
  task automatic run_solves();
    string       names[$];
    logic [31:0] solves;
    bit          done = 1'b0;

    power_up();
    names = '{"warm", "threshold_one", "threshold_pairs", "sizes", "high_snr", "n_change", "warm_threshold",
              "breakdown"};
    fork
      begin
        foreach (names[index]) begin
          ring_read(REG_SOLVE_COUNT, solves);
          run_case(names[index]);
          case_counters(solves);
          case_separate();
        end
        small_solves();
        zero_b_solve();
      end
      ring_traffic(0);
    join_any
    ring_traffic_stop = 1'b1;
    while (ring_traffic_running) @(negedge ring_clk);
  endtask

  // Random gaps on the covariance link and random tap_ready, with stretches
  // in which the tap link is held off altogether
  bit backpressure_done = 1'b0;
  int backpressure_ready = 100;

  task automatic run_backpressure();
    string names[$];

    power_up();
    cov_gap_percent = $urandom_range(20, 70);
    backpressure_ready = $urandom_range(15, 60);
    $display("cov_valid gaps %0d%%, tap_ready %0d%%", cov_gap_percent, backpressure_ready);
    if (seed % 2 == 1) names = '{"warm", "threshold_pairs", "breakdown", "warm_threshold"};
    else names = '{"sizes", "n_change", "threshold_one"};
    fork
      begin
        foreach (names[index]) begin
          logic [31:0] solves;
          ring_read(REG_SOLVE_COUNT, solves);
          run_case(names[index]);
          case_counters(solves);
          case_separate();
        end
        backpressure_done = 1'b1;
      end
      ring_traffic(0);
      while (!backpressure_done) begin
        tap_ready_percent = $urandom_range(3) == 0 ? 0 : backpressure_ready;
        repeat ($urandom_range(50, 400)) @(negedge clk);
      end
    join_any
    ring_traffic_stop = 1'b1;
    while (ring_traffic_running || !backpressure_done) @(negedge ring_clk);
    tap_ready_percent = 100;
  endtask

  // Reads of every register and writes of a CONFIG register that no case
  // of the run uses, while solves run. It must read back the last value
  // written.
  bit ring_traffic_stop = 1'b0;
  bit ring_traffic_running = 1'b0;

  task automatic ring_traffic(input int config_index);
    logic [31:0] value;
    logic [31:0] data;
    ring_traffic_running = 1'b1;
    ring_traffic_stop = 1'b0;
    while (!ring_traffic_stop) begin
      value = config_word($urandom_range(1, 24), $urandom_range(1, 16), $urandom_range(15), $urandom_range(63),
                          $urandom_range(31), $urandom_range(3), $urandom_range(3), 1'($urandom));
      ring_write(REG_CONFIG + 8'(config_index), value);
      ring_expect(REG_CONFIG + 8'(config_index), value, "CONFIG during a solve");
      ring_read(8'($urandom_range(5)), data);
      repeat ($urandom_range(20)) @(negedge ring_clk);
    end
    ring_traffic_running = 1'b0;
  endtask


  //--------------------------------------------------------------------------
  // Reset runs
  //--------------------------------------------------------------------------

  // Host side of a core reset
  task automatic core_reset_host();
    cov_flush();
    scoreboard_clear();
    tap_flush();
    foreach (config_shadow[index]) config_shadow[index] = CONFIG_RESET;
  endtask

  // Returns an eighth of a period after a falling edge in which tap_valid
  // and tap_ready are both high
  task automatic wait_tap_offer(input bit last_beat, input int beats_before);
    forever begin
      @(negedge clk);
      #(clk_period_ns / 16.0);
      if (tap_valid && tap_ready && tap_last == last_beat && tap_beats_taken >= beats_before) break;
    end
    #(clk_period_ns / 16.0);
  endtask

  task automatic wait_cov_offer(input int beats_before);
    forever begin
      @(negedge clk);
      #(clk_period_ns / 16.0);
      if (cov_valid && cov_ready && cov_beats_taken >= beats_before) break;
    end
    #(clk_period_ns / 16.0);
  endtask

  // Read of a ring register in the first ring cycle after a reset ends,
  // expected to be dropped or refused, then the usual retry
  task automatic ring_first_access(input int expected_outcome, input logic [31:0] expected, input string what);
    int          number;
    int          outcome;
    logic [31:0] data;
    number = ring_send(ring_frame(2'd1, 1'b0, BLOCK_ID, REG_CONFIG, $urandom));
    ring_wait_outcome(number, outcome);
    check(outcome == expected_outcome, $sformatf("%s: first ring access outcome %0d, expected %0d", what, outcome,
                                                 expected_outcome));
    ring_loss_allowed = 1'b0;
    ring_read(REG_CONFIG, data);
    check(data == expected, $sformatf("%s: CONFIG_0 reads %h, expected %h", what, data, expected));
  endtask

  // Ring resets at evenly spaced moments over the eight clk periods after the
  // claim of a CONFIG_4 access, with clk slower than ring_clk, so that the
  // core side still holds the old handshake when the ring stage leaves
  // reset. The CONFIG_5 write claimed on the first edge that claims again
  // must land, and a read raised before the reset gets no response.
  task automatic ring_resets_slow_clk(input bit read_access, input int moments);
    real         delay_ns;
    logic [31:0] written;
    logic [31:0] data;
    int          number;
    int          outcome;
    int          responses;
    string       kind;
    string       what;

    if (read_access) kind = "read";
    else kind = "write";
    ring_read(REG_CONFIG + 8'd5, written);
    for (int moment = 0; moment < moments; moment++) begin
      delay_ns = (moment + 0.25) * 8.0 * clk_period_ns / moments;
      what = $sformatf("clk at %0.1f ns, ring reset %0.1f ns after the claim of a %s", clk_period_ns, delay_ns, kind);
      repeat (6) @(posedge clk);
      number = ring_send(ring_frame({1'b0, read_access}, 1'b0, BLOCK_ID, REG_CONFIG + 8'd4, random_config()));
      ring_wait_taken(number);
      #(delay_ns);
      responses = ring_responses;
      ring_rst_n = 1'b0;
      ring_loss_allowed = 1'b1;
      ring_flush();
      #(RING_PERIOD_NS);
      ring_rst_n = 1'b1;

      repeat (2) @(posedge ring_clk);
      written = written ^ {2'b00, 30'($urandom_range(1, 32'h3FFF_FFFF))};
      number = ring_send(ring_frame(2'd0, 1'b0, BLOCK_ID, REG_CONFIG + 8'd5, written));
      ring_wait_outcome(number, outcome);
      check(outcome == RING_CLAIMED,
            $sformatf("%s: CONFIG_5 write not claimed on the third edge after the release", what));
      repeat (20) @(posedge clk);
      ring_loss_allowed = 1'b0;
      ring_read(REG_CONFIG + 8'd5, data);
      check(data == written, $sformatf("%s: CONFIG_5 reads %h, written %h after the reset", what, data, written));
      check(ring_responses == responses + 1,
            $sformatf("%s: %0d read responses after the reset for 1 read", what, ring_responses - responses));
      written = data;
    end
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [63:0] captured;
    logic [127:0] bits_out;
    logic        unused;
    real         rated_ns;
    real         slow_ns[2] = '{16.0, 40.0};

    power_up();
    tap_ready_percent = 100;

    step("Core reset at the last beat of an output, with tap_valid and tap_ready high");
    case_load("warm");
    case_play(1, 1'b0);
    wait_tap_offer(1'b1, 9);
    rst_n = 1'b0;
    ring_loss_allowed = 1'b1;
    #(clk_period_ns / 16.0);
    check(tap_valid === 1'b0 && cov_ready === 1'b0, "tap_valid or cov_ready still high after rst_n fell");
    core_reset_host();
    #(clk_period_ns - clk_period_ns / 16.0);
    rst_n = 1'b1;

    // Access in the first cycle after the reset: the covariance link gets
    // the kernel load of the replay at once, the ring a read that must go
    // unclaimed, because claims start on the third ring_clk edge.
    fork
      begin
        case_load("warm");
        case_play(1000, 1'b1);
        case_finish();
      end
      begin
        @(posedge ring_clk);
        ring_first_access(RING_FORWARDED, CONFIG_RESET, "core reset");
      end
    join

    step("Core reset with cov_valid and cov_ready high");
    random_kernel();
    cov_push_kernel_load();
    wait_cov_offer(cov_beats_taken + 40);
    rst_n = 1'b0;
    ring_loss_allowed = 1'b1;
    #(clk_period_ns / 16.0);
    check(cov_ready === 1'b0, "cov_ready still high after rst_n fell");
    #(clk_period_ns - clk_period_ns / 16.0);
    rst_n = 1'b1;
    core_reset_host();
    ring_flush();
    @(posedge ring_clk);
    ring_first_access(RING_FORWARDED, CONFIG_RESET, "second core reset");
    wait_kernel_valid(1'b0);
    ring_expect(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT after a core reset");

    step("MBIST run bit held through a core reset starts nothing");
    mbist_request();
    core_reset();
    jtag_idle(300);
    mbist_status(captured[12:0]);
    check(captured[12:0] == 13'h0, $sformatf("MBIST status %h after a core reset", captured[12:0]));
    jtag_write(IR_MBIST_CONTROL, 64'h0, 1);

    step("Ring reset in mid-traffic with ring_out_valid high");
    value = config_word(9, 4, 3, 0, 7, 1, 2, 1'b1);
    write_config(0, value);
    fork
      run_case("threshold_one");
      begin
        while (tap_beats_taken < 20) @(negedge clk);
        for (int index = 0; index < 8; index++) begin
          void'(ring_send(ring_frame(2'(index & 1), 1'b0, BLOCK_ID ^ 5'(index == 3 ? 0 : 1), REG_CONFIG, $urandom)));
        end
        repeat (4) @(negedge ring_clk);
        #1.0;
        check(ring_out_valid === 1'b1, "no frame on ring_out before the ring reset");
        ring_rst_n = 1'b0;
        ring_loss_allowed = 1'b1;
        #0.5;
        check(ring_out_valid === 1'b0, "ring_out_valid still high after ring_rst_n fell");
        ring_flush();
        #(RING_PERIOD_NS - 0.5);
        ring_rst_n = 1'b1;

        // Frames on the first two edges after the release are dropped. The
        // first edge has gone by when the read below is sent.
        ring_first_access(RING_LOST, value, "ring reset");
      end
    join

    step("TAP reset in the middle of a DR scan");
    fork
      run_case("high_snr");
      begin
        jtag_write(IR_GROUP_SELECT, 64'b0101, 4);
        jtag_read(IR_GROUP_SELECT, 4, captured);
        check(captured[3:0] == 4'b0101, $sformatf("GROUP_SELECT reads %b", captured[3:0]));
        jtag_write(IR_GROUP_SELECT, 64'b1111, 4);
        jtag_write(IR_GROUP_SELECT, 64'b0110, 4);
        jtag_instruction(IR_IDCODE);
        jtag_cycle(1'b1, 1'b0, unused);
        jtag_cycle(1'b0, 1'b0, unused);
        jtag_cycle(1'b0, 1'b0, unused);
        repeat (3) jtag_cycle(1'b0, 1'b0, unused);
        @(negedge jtag_tck);
        #(TCK_PERIOD_NS / 4.0);
        check(jtag_tdo_en === 1'b1, "jtag_tdo_en low in Shift-DR");
        jtag_trst_n = 1'b0;
        #0.5;
        check(jtag_tdo_en === 1'b0 && jtag_tdo === 1'b0, "TDO still driven after jtag_trst_n fell");
        jtag_tms = 1'b0;
        #(TCK_PERIOD_NS - 0.5);
        jtag_trst_n = 1'b1;
        jtag_dr_scan('0, 96, bits_out);
        check(bits_out[63:32] == idcode_expected, $sformatf("IDCODE %h after a TAP reset, expected %h",
                                                             bits_out[63:32], idcode_expected));
        check(bits_out[31:0] == 32'h0490_1093 && bits_out[95:64] == 32'h4BA0_0477, "neighbour IDCODEs after a TAP reset");
        jtag_read(IR_GROUP_SELECT, 4, captured);
        check(captured[3:0] == 4'hF, $sformatf("GROUP_SELECT reads %b after a TAP reset", captured[3:0]));
        jtag_write(IR_GROUP_SELECT, 64'hF, 4);
      end
    join
    ring_expect(REG_CONFIG, value, "CONFIG_0 after the ring and TAP resets");

    step("Ring reset after a claim, clk at 16 ns and at 40 ns, then a write claimed at once");
    rated_ns = clk_period_ns;
    foreach (slow_ns[index]) begin
      clk_period_ns = slow_ns[index];
      repeat (4) @(posedge clk);
      ring_resets_slow_clk(1'b0, 64);
      ring_resets_slow_clk(1'b1, 16);
    end
    clk_period_ns = rated_ns;
    repeat (4) @(posedge clk);
    write_config(5, random_config());
  endtask

  // All resets start together and each ends after its own minimum length
  task automatic all_resets(input bit core, input bit ring, input bit tap);
    ring_loss_allowed = 1'b1;
    fork
      if (core) begin
        rst_n = 1'b0;
        #(clk_period_ns);
        rst_n = 1'b1;
      end
      if (ring) begin
        ring_rst_n = 1'b0;
        #(RING_PERIOD_NS);
        ring_rst_n = 1'b1;
      end
      if (tap) begin
        jtag_trst_n = 1'b0;
        #(TCK_PERIOD_NS);
        jtag_trst_n = 1'b1;
      end
      begin
        #0.01;
        if (core) core_reset_host();
        if (core || ring) ring_flush();
      end
    join
  endtask

  task automatic run_reset_sweep();
    logic [31:0]  old_value;
    logic [31:0]  new_value;
    logic [31:0]  data;
    logic [63:0]  captured;
    logic [127:0] bits_out;
    logic         unused;
    real          raised_ns;
    real          reset_ns;
    string        names[3];

    power_up();
    names = '{"sizes", "threshold_pairs", "high_snr"};

    step("All resets together from random start states");
    for (int round = 0; round < 3; round++) begin
      case_separate();
      case_load(names[round]);
      case_play($urandom_range(1, 3), 1'b0);

      // The case is played without its waits, so a configuration may change
      // in flight and the taps before the reset are not judged
      tap_judged = 1'b0;
      repeat ($urandom_range(4, 12)) begin
        logic [1:0] kind;
        kind = 2'($urandom_range(1));
        void'(ring_send(ring_frame(kind, 1'b0, $urandom_range(1) ? BLOCK_ID : 5'($urandom),
                                   kind == 2'd1 ? 8'($urandom_range(5)) | ($urandom_range(1) ? REG_CONFIG : 8'h0)
                                                : 8'($urandom_range(3, 15)),
                                   $urandom)));
      end
      // Random TMS may enter scan mode, until the TAP reset turns the
      // jtag_tck side off
      root_expected = ROOT_EITHER;
      repeat ($urandom_range(50, 900)) jtag_cycle(1'($urandom), 1'($urandom), unused);
      #($urandom_range(0, 9));
      all_resets(1'b1, 1'b1, 1'b1);
      tap_judged = 1'b1;
      jtag_tms = 1'b0;
      repeat (4) @(negedge ring_clk);
      root_expected = ROOT_CLK;
      ring_loss_allowed = 1'b0;

      jtag_dr_scan('0, 96, bits_out);
      check(bits_out[63:32] == idcode_expected, $sformatf("IDCODE %h after all resets, expected %h",
                                                           bits_out[63:32], idcode_expected));
      jtag_read(IR_GROUP_SELECT, 4, captured);
      check(captured[3:0] == 4'hF, "GROUP_SELECT after all resets");
      jtag_write(IR_GROUP_SELECT, 64'hF, 4);
      jtag_read(IR_SCAN_MODE, 1, captured);
      check(captured[0] == 1'b0, "SCAN_MODE after all resets");
      jtag_write(IR_SCAN_MODE, 64'h0, 1);
      mbist_status(captured[12:0]);
      check(captured[12:0] == 13'h0, "MBIST status after all resets");
      for (int index = 0; index < 8; index++) ring_expect(REG_CONFIG + 8'(index), CONFIG_RESET, "CONFIG after all resets");
      ring_expect(REG_STATUS, 32'h0, "STATUS after all resets");
      ring_expect(REG_SOLVE_COUNT, 32'h0, "SOLVE_COUNT after all resets");
      ring_expect(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT after all resets");
      ring_expect(REG_BREAKDOWN, 32'h0, "BREAKDOWN after all resets");
      run_case("threshold_one");
    end

    step("Resets in each core cycle of a ring write and read");
    for (int variant = 0; variant < 3; variant++) begin
      for (int delay = 0; delay < 96; delay++) begin
        old_value = config_word($urandom_range(1, 24), $urandom_range(1, 16), 5, 0, 16, 0, 0, 1'b1);
        new_value = old_value ^ 32'h0000_0400;
        write_config(0, old_value);
        @(posedge ring_clk);
        void'(ring_send(ring_frame(2'd0, 1'b0, BLOCK_ID, REG_CONFIG, new_value)));
        void'(ring_send(ring_frame(2'd1, 1'b0, BLOCK_ID, REG_CONFIG, $urandom)));

        // The write enters ring_in on this edge and is claimed on the next
        // rising one. The read-back before it has finished its handshake, so
        // the write's request rises a ring_clk period after the claim.
        @(negedge ring_clk);
        raised_ns = $realtime + 1.5 * RING_PERIOD_NS;
        repeat (delay) @(posedge clk);
        #(clk_period_ns * 0.3);
        reset_ns = $realtime;
        all_resets(variant != 2, variant != 1, variant == 0);
        repeat (4) @(negedge ring_clk);
        ring_loss_allowed = 1'b0;
        ring_read(REG_CONFIG, data);
        if (variant == 2 && reset_ns > raised_ns) begin
          check(data == new_value,
                $sformatf("ring reset at cycle %0d, %0.2f ns after the write's request: CONFIG_0 reads %h, expected %h",
                          delay, reset_ns - raised_ns, data, new_value));
        end else if (variant == 2) begin
          check(data == old_value || data == new_value,
                $sformatf("ring reset at cycle %0d: CONFIG_0 reads %h, written %h over %h", delay, data, new_value,
                          old_value));
        end else begin
          check(data == CONFIG_RESET, $sformatf("reset %0d at cycle %0d: CONFIG_0 reads %h", variant, delay, data));
        end
        config_shadow[0] = data;
      end
    end
    jtag_dr_scan('0, 96, bits_out);
    check(bits_out[63:32] == idcode_expected, $sformatf("IDCODE %h after the sweep, expected %h", bits_out[63:32],
                                                         idcode_expected));
    run_case("threshold_one");
  endtask

  //--------------------------------------------------------------------------
  // Ring run
  //--------------------------------------------------------------------------

  // ring_rst_n low for one ring_clk period from now. A frame sent after the
  // return reaches ring_in on the third edge after the release or later, so
  // it is claimed.
  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    ring_loss_allowed = 1'b1;
    ring_flush();
    #(RING_PERIOD_NS);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_loss_allowed = 1'b0;
  endtask

  function automatic logic [31:0] random_config();
    return {2'b00, 30'($urandom)};
  endfunction

  // Waits for the ring_clk edge that takes the given frame off ring_in
  task automatic ring_wait_taken(input int frame_number);
    wait (ring_frames_sent > frame_number);
    @(posedge ring_clk);
  endtask

  // Ring reset delay_ns after the edge that raises the request of FIFO slot
  // 3, the slots counted from a quiet ring reset. Slot 0 holds a stale write
  // of CONFIG_2 that slot 1 overwrote, so a head taken from the wrong slot
  // shows in CONFIG_2. Slot 3 is a write or a read of CONFIG_6 whose request
  // is up when the reset falls, so it is carried out, but a read's response
  // must not be sent.
  task automatic ring_reset_over_request(input bit read_access, input real delay_ns, inout logic [31:0] config6);
    logic [31:0] stale;
    logic [31:0] current;
    logic [31:0] latest;
    logic [31:0] data;
    int          number;
    int          outcome;
    int          responses;
    string       kind;
    string       what;

    if (read_access) kind = "read";
    else kind = "write";
    what = $sformatf("ring reset %0.2f ns after the request of a %s", delay_ns, kind);

    // A reset on a ring_clk edge races the reset monitor, so the quiet one
    // falls a quarter period after an edge
    @(negedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_reset_pulse();
    stale = random_config();
    current = stale ^ {2'b00, 30'($urandom_range(1, 32'h3FFF_FFFF))};
    latest = config6 ^ {2'b00, 30'($urandom_range(1, 32'h3FFF_FFFF))};
    ring_write(REG_CONFIG + 8'd2, stale);
    ring_write(REG_CONFIG + 8'd2, current);
    ring_expect(REG_CONFIG + 8'd2, current, "CONFIG_2 before the ring reset");

    // The response has gone out and the acknowledge has fallen, so the
    // request rises on the edge after the claim
    repeat (4) @(negedge ring_clk);
    number = ring_send(ring_frame({1'b0, read_access}, 1'b0, BLOCK_ID, REG_CONFIG + 8'd6,
                                  read_access ? $urandom : latest));
    ring_wait_taken(number);
    @(posedge ring_clk);
    #(delay_ns);
    responses = ring_responses;
    ring_reset_pulse();
    ring_wait_outcome(number, outcome);
    check(outcome == RING_CLAIMED, $sformatf("%s: the access of slot 3 was not claimed", what));

    ring_read(REG_CONFIG + 8'd2, data);
    check(data == current, $sformatf("%s: CONFIG_2 reads %h, expected %h (%h is the stale write of slot 0)", what,
                                     data, current, stale));
    ring_read(REG_CONFIG + 8'd6, data);
    if (read_access) check(data == config6, $sformatf("%s: CONFIG_6 reads %h, expected %h", what, data, config6));
    else check(data == latest, $sformatf("%s: CONFIG_6 reads %h, expected the written %h (old value %h)", what, data,
                                         latest, config6));
    config6 = random_config();
    write_config(6, config6);
    check(ring_responses == responses + 3,
          $sformatf("%s: %0d read responses after the reset for 3 reads", what, ring_responses - responses));
  endtask

  // Ring reset delay_ns after the claim of the first of four back-to-back
  // writes to CONFIG_0 to CONFIG_3, which take FIFO slots 2, 3, 0 and 1. The
  // writes carried out must be the first ones claimed, and they must include
  // every write whose request rose before the reset. The first request rises
  // one ring_clk period after the first claim and each later one six periods
  // after the one before it.
  task automatic ring_reset_in_burst(input real delay_ns, ref logic [31:0] config_now[8]);
    logic [31:0] written[4];
    logic [31:0] data;
    real         raised_ns;
    int          number;
    bit          older_kept;
    bit          out_of_order;
    string       found;

    @(negedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_reset_pulse();
    config_now[7] = random_config();
    write_config(7, config_now[7]);
    repeat (4) @(negedge ring_clk);
    foreach (written[index]) begin
      written[index] = config_now[index] ^ {2'b00, 30'($urandom_range(1, 32'h3FFF_FFFF))};
      number = ring_send(ring_frame(2'd0, 1'b0, BLOCK_ID, REG_CONFIG + 8'(index), written[index]));
      if (index == 0) begin
        ring_wait_taken(number);
        fork
          begin
            #(delay_ns);
            ring_reset_pulse();
          end
        join_none
      end
    end
    // Until the ring stage claims again
    #(delay_ns + RING_PERIOD_NS);
    repeat (4) @(negedge ring_clk);

    older_kept = 1'b0;
    out_of_order = 1'b0;
    found = "";
    foreach (written[index]) begin
      ring_read(REG_CONFIG + 8'(index), data);
      raised_ns = RING_PERIOD_NS * (1 + 6 * index);
      if (delay_ns > raised_ns) begin
        check(data == written[index],
              $sformatf("ring reset %0.2f ns into a write burst: CONFIG_%0d reads %h, expected %h, raised at %0.0f ns",
                        delay_ns, index, data, written[index], raised_ns));
      end else begin
        check(data == written[index] || data == config_now[index],
              $sformatf("ring reset %0.2f ns into a write burst: CONFIG_%0d reads %h, expected %h or %h", delay_ns,
                        index, data, written[index], config_now[index]));
      end
      if (index != 0) found = {found, ", "};
      if (data == written[index]) begin
        out_of_order |= older_kept;
        found = {found, "new"};
      end else begin
        older_kept = 1'b1;
        found = {found, "old"};
      end
      config_now[index] = data;
    end
    check(!out_of_order,
          $sformatf("ring reset %0.2f ns into a write burst: CONFIG_0 to CONFIG_3 read %s, out of claim order",
                    delay_ns, found));
  endtask

  task automatic run_ring();
    logic [31:0] info;
    logic [31:0] data;
    logic [31:0] written[8];
    int          numbers[$];
    int          outcome;
    int          responses_before;

    power_up();

    step("Identity and reset values");
    ring_read(REG_INFO, info);
    check_revision("INFO version byte", 32'(info[7:0]), 32'(info_version_expected));
    check(info[31:12] == '0, $sformatf("INFO reads %h", info));
    check(info[11:8] >= 4'd2 && info[11:8] <= 4'd4, $sformatf("INFO gives %0d lanes", info[11:8]));
    for (int index = 0; index < 8; index++) ring_expect(REG_CONFIG + 8'(index), CONFIG_RESET, "CONFIG reset value");
    ring_expect(REG_SOLVE_COUNT, 32'h0, "SOLVE_COUNT after reset");
    ring_expect(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT after reset");
    ring_expect(REG_BREAKDOWN, 32'h0, "BREAKDOWN after reset");
    ring_expect(REG_CONTROL, 32'h0, "CONTROL after reset");

    step("Configuration registers hold what was written");
    foreach (written[index]) begin
      written[index] = config_word($urandom_range(1, 24), $urandom_range(1, 16), $urandom_range(15),
                                   $urandom_range(63), $urandom_range(31), $urandom_range(3),
                                   $urandom_range(3), 1'($urandom));
      write_config(index, written[index]);
    end
    foreach (written[index]) ring_expect(REG_CONFIG + 8'(index), written[index], "CONFIG written");
    ring_write(REG_CONFIG + 8'd6, written[6] | 32'hC000_0000);
    ring_expect(REG_CONFIG + 8'd6, written[6], "CONFIG bits 31:30");

    step("Read-only and undefined registers ignore writes and read 0");
    ring_write(REG_INFO, 32'hFFFF_FFFF);
    ring_write(REG_SOLVE_COUNT, 32'hFFFF_FFFF);
    ring_write(REG_BREAKDOWN, 32'hFFFF_FFFF);
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    ring_write(REG_CONTROL, 32'hFFFF_FFFE);
    ring_expect(REG_SOLVE_COUNT, 32'h0, "SOLVE_COUNT after a write");
    ring_expect(REG_BREAKDOWN, 32'h0, "BREAKDOWN after a write");
    ring_expect(REG_CONTROL, 32'h0, "CONTROL after a write");
    ring_read(REG_INFO, data);
    check(data == info, $sformatf("INFO changed by a write, %h to %h", info, data));
    begin
      logic [7:0] undefined[$];
      undefined = '{8'h06, 8'h07, 8'h0F, 8'h18, 8'h1F, 8'h20, 8'h40, 8'h80, 8'h90, 8'hFF};
      foreach (undefined[index]) ring_write(undefined[index], 32'hFFFF_FFFF);
      foreach (undefined[index]) ring_expect(undefined[index], 32'h0, "undefined address");
    end
    foreach (written[index]) ring_expect(REG_CONFIG + 8'(index), written[index], "CONFIG after other writes");

    step("Longest burst of four reads, and a fifth refused");
    @(negedge ring_clk);
    numbers.delete();
    for (int index = 0; index < 5; index++) begin
      numbers.push_back(ring_send(ring_frame(2'd1, 1'b0, BLOCK_ID, REG_CONFIG + 8'(index), $urandom)));
    end
    for (int index = 0; index < 5; index++) begin
      ring_wait_outcome(numbers[index], outcome);
      check(outcome == (index < 4 ? RING_CLAIMED : RING_FORWARDED),
            $sformatf("burst access %0d: outcome %0d", index, outcome));
    end
    for (int index = 0; index < 4; index++) begin
      ring_wait_read(numbers[index], data);
      check(data == written[index], $sformatf("burst read %0d gave %h", index, data));
    end

    step("Four back-to-back writes, then their values");
    numbers.delete();
    for (int index = 0; index < 4; index++) begin
      written[index] = config_word($urandom_range(1, 24), $urandom_range(1, 16), $urandom_range(15), 0, 16, 0, 0, 1'b1);
      numbers.push_back(ring_send(ring_frame(2'd0, 1'b0, BLOCK_ID, REG_CONFIG + 8'(index), written[index])));
    end
    foreach (numbers[index]) begin
      ring_wait_outcome(numbers[index], outcome);
      check(outcome == RING_CLAIMED, $sformatf("burst write %0d not claimed", index));
    end
    foreach (written[index]) ring_expect(REG_CONFIG + 8'(index), written[index], "CONFIG after a write burst");

    // Frames of other blocks, already claimed requests, responses and the
    // reserved kind pass unchanged
    numbers.delete();
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      numbers.push_back(ring_send(ring_frame(2'd1, 1'b0, BLOCK_ID ^ (5'd1 << bit_index), REG_INFO, $urandom)));
      numbers.push_back(ring_send(ring_frame(2'd0, 1'b0, BLOCK_ID ^ (5'd1 << bit_index), REG_CONFIG, $urandom)));
    end
    numbers.push_back(ring_send(ring_frame(2'd0, 1'b1, BLOCK_ID, REG_CONFIG, $urandom)));
    numbers.push_back(ring_send(ring_frame(2'd1, 1'b1, BLOCK_ID, REG_CONFIG, $urandom)));
    numbers.push_back(ring_send(ring_frame(2'd2, 1'b1, BLOCK_ID ^ 5'd3, REG_CONFIG, $urandom)));
    numbers.push_back(ring_send(ring_frame(2'd2, 1'b0, BLOCK_ID, REG_CONFIG, $urandom)));
    numbers.push_back(ring_send(ring_frame(2'd3, 1'b0, BLOCK_ID, REG_CONFIG, $urandom)));
    numbers.push_back(ring_send(ring_frame(2'd3, 1'b1, BLOCK_ID, REG_CONFIG + 8'd1, $urandom)));
    foreach (numbers[index]) begin
      ring_wait_outcome(numbers[index], outcome);
      check(outcome == RING_FORWARDED, $sformatf("foreign frame %0d outcome %0d", index, outcome));
    end
    ring_expect(REG_CONFIG, written[0], "CONFIG after foreign writes");

    // The second read is claimed while the first response is held, and
    // must wait for it
    step("Read data of two reads waits for empty slots, in order");
    responses_before = ring_responses;
    numbers.delete();
    numbers.push_back(ring_send(ring_frame(2'd1, 1'b0, BLOCK_ID, REG_CONFIG + 8'd1, $urandom)));
    numbers.push_back(ring_send(ring_frame(2'd1, 1'b0, BLOCK_ID, REG_INFO, $urandom)));
    repeat (60) void'(ring_send(ring_frame(2'd0, 1'b0, BLOCK_ID ^ 5'd16, REG_CONFIG, $urandom)));
    foreach (numbers[index]) begin
      ring_wait_outcome(numbers[index], outcome);
      check(outcome == RING_CLAIMED, $sformatf("read %0d before a full stretch not claimed", index));
    end
    while (ring_queue.size() != 0) @(negedge ring_clk);
    foreach (numbers[index]) begin
      check(!ring_read_data.exists(numbers[index]),
            $sformatf("read data %0d arrived inside a full stretch", index));
    end
    ring_wait_read(numbers[0], data);
    check(data == written[1], $sformatf("first read after a full stretch gave %h", data));
    ring_wait_read(numbers[1], data);
    check(data == info, $sformatf("second read after a full stretch gave %h", data));
    check(ring_responses == responses_before + 2,
          $sformatf("%0d responses to two reads", ring_responses - responses_before));

    step("Requests while the core is in reset pass unclaimed");
    @(negedge clk);
    rst_n = 1'b0;
    foreach (config_shadow[index]) config_shadow[index] = CONFIG_RESET;
    repeat (4) @(negedge ring_clk);
    numbers.delete();
    for (int index = 0; index < 6; index++) begin
      numbers.push_back(ring_send(ring_frame(2'(index & 1), 1'b0, BLOCK_ID, REG_CONFIG, $urandom)));
    end
    foreach (numbers[index]) begin
      ring_wait_outcome(numbers[index], outcome);
      check(outcome == RING_FORWARDED, $sformatf("request %0d claimed while the core is in reset", index));
    end
    @(negedge clk);
    rst_n = 1'b1;
    ring_expect(REG_CONFIG, CONFIG_RESET, "CONFIG after a core reset");
    ring_expect(REG_INFO, info, "INFO after a core reset");

    step("Ring reset swept over the crossing of a write and of a read, 0.1 ns apart");
    data = CONFIG_RESET;
    for (int variant = 0; variant < 2; variant++) begin
      for (int tenth = 0; tenth <= 80; tenth++) ring_reset_over_request(variant == 1, 0.05 + 0.1 * tenth, data);
    end

    // The request of the burst's second write rises 56 ns after the first
    // claim, and the resets cover a ring_clk period around it
    step("Ring reset in a write burst that wraps around the FIFO");
    for (int index = 0; index < 4; index++) ring_read(REG_CONFIG + 8'(index), written[index]);
    for (int half = 100; half < 126; half++) ring_reset_in_burst(0.25 + 0.5 * half, written);
  endtask

  //--------------------------------------------------------------------------
  // Covariance message errors
  //--------------------------------------------------------------------------

  localparam logic [31:0] STATUS_SOLVER_BUSY  = 32'h1;
  localparam logic [31:0] STATUS_KERNEL_VALID = 32'h2;
  localparam logic [31:0] STATUS_MBIST_ACTIVE = 32'h4;
  localparam logic [31:0] STATUS_FRONT_BUSY   = 32'h8;

  task automatic wait_kernel_valid(input bit expected);
    logic [31:0] status;
    int polls = 0;
    do begin
      ring_read(REG_STATUS, status);
      polls++;
    end while (((status & STATUS_KERNEL_VALID) != 0) != expected && polls < 20);
    check(((status & STATUS_KERNEL_VALID) != 0) == expected,
          $sformatf("kernel-valid bit is not %0d (STATUS %h)", expected, status));
  endtask

  // Errors leave no trace but the count, so every message is followed by a
  // read of ERROR_COUNT once the link has taken it.
  task automatic expect_errors(input int format_errors, input int kernel_errors, input string what);
    cov_wait_sent();
    repeat (20) @(negedge clk);
    ring_expect(REG_ERROR_COUNT, {16'h0, 8'(kernel_errors), 8'(format_errors)}, what);
  endtask

  task automatic run_errors();
    longint last_cycle;
    int     solves_before;

    power_up();
    random_kernel();

    step("Solve before any kernel load");
    cov_push_random_solve(0);
    expect_errors(0, 1, "solve before a kernel load");
    cov_push_kernel_load();
    cov_wait_sent();
    wait_kernel_valid(1'b1);

    step("Reserved kinds, with and without body beats");
    cov_queue.push_back({1'b0, 62'h0, 2'd2});
    repeat (3) cov_queue.push_back({1'b0, 32'h0, $urandom});
    cov_queue.push_back({1'b1, 32'h0, $urandom});
    expect_errors(1, 1, "reserved kind 2");
    cov_queue.push_back({1'b1, 62'h0, 2'd3});
    expect_errors(2, 1, "reserved kind 3");

    step("Early and missing cov_last on a solve message");
    write_config(2, config_word(10, 3, 2, 0, 16, 0, 0, 1'b0));
    for (int beat = 0; beat < 9; beat++) begin
      cov_queue.push_back({beat == 8, beat == 0 ? {32'h0, 16'h0100, 8'h00, 6'(2 << 2)} : {$urandom, $urandom}});
    end
    expect_errors(3, 1, "solve message with an early cov_last");
    for (int beat = 0; beat < solve_message_beats(10, 3) + 3; beat++) begin
      cov_queue.push_back({beat == solve_message_beats(10, 3) + 2,
                           beat == 0 ? {32'h0, 16'h0100, 8'h00, 6'(2 << 2)} : {$urandom, $urandom}});
    end
    expect_errors(4, 1, "solve message with a missing cov_last");
    check(tap_vectors.size() == 0 && tap_beats_taken == 0, "a discarded message started a solve");

    step("A kernel load cut short clears the kernel, so the next solve is refused");
    cov_queue.push_back({1'b0, 64'h1});
    for (int word = 0; word < 60; word++) cov_queue.push_back({word == 59, kernel_words[word]});
    expect_errors(5, 1, "kernel load with an early cov_last");
    wait_kernel_valid(1'b0);
    cov_push_random_solve(2);
    expect_errors(5, 2, "solve after a broken kernel load");
    cov_queue.push_back({1'b0, 64'h1});
    for (int word = 0; word < 131; word++) cov_queue.push_back({word == 130, kernel_words[word % 128]});
    expect_errors(6, 2, "kernel load with a missing cov_last");
    wait_kernel_valid(1'b0);
    cov_push_kernel_load();
    cov_wait_sent();
    wait_kernel_valid(1'b1);

    step("Pilot and output counts out of range");
    begin
      int counts[4][2];
      counts = '{'{0, 4}, '{25, 4}, '{8, 0}, '{8, 17}};
      foreach (counts[index]) begin
        write_config(5, {2'b00, 1'b0, 2'd0, 2'd0, 5'd16, 6'd0, 4'd2, 5'(counts[index][1]),
                                       5'(counts[index][0])});
        for (int beat = 0; beat < 12; beat++) begin
          cov_queue.push_back({beat == 11, beat == 0 ? {32'h0, 16'h0100, 8'h00, 6'(5 << 2)} : {$urandom, $urandom}});
        end
        expect_errors(7 + index, 2, $sformatf("N = %0d, M = %0d", counts[index][0], counts[index][1]));
      end
    end
    check(tap_beats_taken == 0, "a discarded message started a solve");

    step("The link still works: a solve of configuration 2 runs");
    ring_read(REG_SOLVE_COUNT, solves_before);
    cov_push_random_solve(2);
    expect_solve_shape(2, last_cycle);
    expect_errors(10, 2, "after a good solve");
    ring_expect(REG_SOLVE_COUNT, solves_before + 1, "SOLVE_COUNT after a solve");

    step("A write of any value clears the count");
    ring_write(REG_ERROR_COUNT, $urandom);
    ring_expect(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT after a clear");
  endtask

  //--------------------------------------------------------------------------
  // Memory BIST
  //--------------------------------------------------------------------------

  localparam int MBIST_DONE    = 0;
  localparam int MBIST_PASS    = 1;
  localparam int MBIST_REFUSED = 2;

  task automatic mbist_request();
    jtag_write(IR_MBIST_CONTROL, 64'h0, 1);
    jtag_write(IR_MBIST_CONTROL, 64'h1, 1);
  endtask

  task automatic mbist_wait_done(output logic [12:0] status);
    int polls = 0;
    do begin
      jtag_idle(50);
      mbist_status(status);
      polls++;
    end while (!status[MBIST_DONE] && polls < 400);
    check(status[MBIST_DONE], "MBIST never done");
  endtask

  // STATUS bit 2 holds cov_ready low for exactly the test, so the low
  // stretch gives its length in clk cycles
  localparam int MBIST_CYCLES = 2567;

  longint mbist_busy_cycles = 0;

  task automatic measure_mbist_busy();
    longint fall;
    do begin
      @(negedge clk);
      #(strobe_ns());
    end while (cov_ready === 1'b1);
    fall = cycle;
    do begin
      @(negedge clk);
      #(strobe_ns());
    end while (cov_ready !== 1'b1);
    mbist_busy_cycles = cycle - fall;
  endtask

  task automatic run_mbist();
    logic [12:0] status;
    logic [31:0] register;
    logic [63:0] captured;
    int          beats_before;

    power_up();
    step("Nothing requested yet");
    mbist_status(status);
    check(status == 13'h0000, $sformatf("MBIST status %b after reset", status));
    jtag_read(IR_MBIST_CONTROL, 1, captured);
    check(captured[0] == 1'b0, "MBIST_CONTROL reads 1 after reset");

    // The first solve of configuration 5 leaves its taps as warm starts
    case_load("warm");
    case_play(1, 1'b1);
    wait_all_expected();

    step("Run on all ten macros with a kernel load waiting on the link");
    repeat (1000) begin
      @(negedge clk);
      #(strobe_ns());
      if (cov_ready === 1'b1) break;
    end
    check(cov_ready === 1'b1, "cov_ready low before MBIST");
    fork
      measure_mbist_busy();
    join_none
    mbist_request();
    jtag_exchange(IR_MBIST_CONTROL, 64'h1, 1, captured);
    check(captured[0] == 1'b1, "MBIST_CONTROL does not read back 1");
    ring_read(REG_STATUS, register);
    check((register & STATUS_MBIST_ACTIVE) != 0, $sformatf("STATUS %h while MBIST runs", register));
    beats_before = cov_beats_taken;
    random_kernel();
    cov_push_kernel_load();
    repeat (1000) begin
      @(negedge clk);
      #(strobe_ns());
      check(!cov_ready, "cov_ready high while MBIST runs");
    end
    mbist_wait_done(status);
    check(status == 13'h0003, $sformatf("MBIST status %b (fail map, refused, pass, done)", status));
    cov_wait_sent();
    check(cov_beats_taken == beats_before + 129, "kernel load not taken after MBIST");
    $display("MBIST held cov_ready low for %0d cycles", mbist_busy_cycles);
    check(mbist_busy_cycles >= MBIST_CYCLES - 1 && mbist_busy_cycles <= MBIST_CYCLES + 1,
          $sformatf("MBIST held cov_ready low for %0d cycles, not %0d", mbist_busy_cycles, MBIST_CYCLES));
    wait_kernel_valid(1'b1);
    ring_read(REG_STATUS, register);
    check((register & STATUS_MBIST_ACTIVE) == 0, $sformatf("STATUS %h after MBIST", register));

    step("After a test the kernel must be reloaded and solves start from zero");
    mbist_request();
    mbist_wait_done(status);
    check(status == 13'h0003, $sformatf("second MBIST status %b", status));
    wait_kernel_valid(1'b0);
    cov_push_random_solve(5);
    expect_errors(0, 1, "solve after MBIST without a kernel reload");
    check(tap_beats_taken == 0 || scoreboard_on, "taps after a discarded solve");
    run_case("warm");
    ring_write(REG_ERROR_COUNT, 32'h0);

    step("Refused while a solve runs, and the solve goes on");
    case_separate();
    case_load("threshold_one");
    case_play(1, 1'b0);
    cov_wait_sent();
    mbist_request();
    mbist_status(status);
    check(status == 13'h0007, $sformatf("MBIST during a solve: status %b", status));
    case_finish();
    wait_kernel_valid(1'b1);

    step("The next request clears the refusal");
    mbist_request();
    mbist_wait_done(status);
    check(status == 13'h0003, $sformatf("MBIST after a refusal: status %b", status));

    step("Core reset swept over the status synchronizer's sampling edge, 0.1 ns apart");
    mbist_reset_sweep(status);
  endtask

  // The first stage of the status synchronizer samples on the jtag_tck edge
  // that takes the TAP from Run-Test/Idle to Select-DR-Scan, and Capture-DR
  // takes that sample two edges later. rst_n falls ahead_ns before that edge
  // and MBIST_RESET_LEAD_NS before the clk edge that first sees the reset.
  // The phase of clk at a jtag_tck edge moves by only 8 ps a cycle (nine clk
  // periods are 10.008 ns), so the sampling edge is the one within the next
  // 150 cycles whose phase fits best.
  localparam real MBIST_RESET_LEAD_NS = 0.25;

  function automatic real mbist_sampling_edge(input real ahead_ns, input real clk_ns);
    real best_ns = 0.0;
    real best_error = 1.0e9;
    for (int cycles = 4; cycles < 154; cycles++) begin
      real sample_ns;
      real fall_ns;
      real lead_ns;
      real error;
      sample_ns = tck_rise_ns + cycles * TCK_PERIOD_NS;
      fall_ns = sample_ns - ahead_ns;
      lead_ns = clk_rise_ns + ($floor((fall_ns - clk_rise_ns) / clk_ns) + 1.0) * clk_ns - fall_ns;
      error = lead_ns > MBIST_RESET_LEAD_NS ? lead_ns - MBIST_RESET_LEAD_NS : MBIST_RESET_LEAD_NS - lead_ns;
      if (error < best_error) begin
        best_error = error;
        best_ns = sample_ns;
      end
    end
    return best_ns;
  endfunction

  // Each capture shows done = 1 only with the fields of the finished test.
  // A capture between the clk edge that clears done and the next one shows
  // done = 0 with those fields still set.
  task automatic mbist_reset_sweep(input logic [12:0] finished);
    real         clk_ns;
    real         sample_ns;
    real         ahead_ns;
    logic [63:0] captured;
    logic [12:0] status;
    int          seen[3];

    @(posedge clk);
    clk_ns = clk_rise_ns;
    @(posedge clk);
    clk_ns = clk_rise_ns - clk_ns;
    foreach (seen[index]) seen[index] = 0;
    for (int tenth = 0; tenth < 18; tenth++) begin
      ahead_ns = 0.1 * tenth;
      jtag_idle(1);
      sample_ns = mbist_sampling_edge(ahead_ns, clk_ns);
      fork
        begin
          #(sample_ns - ahead_ns - $realtime);
          rst_n = 1'b0;
          #(clk_period_ns);
          rst_n = 1'b1;
        end
      join_none
      while (tck_rise_ns + TCK_PERIOD_NS < sample_ns - 1.0) jtag_idle(1);
      jtag_data(64'h0, 13, captured);
      core_reset_host();
      status = captured[12:0];
      if (status[MBIST_DONE]) begin
        check(status == finished,
              $sformatf("core reset %0.1f ns before the sampling edge: MBIST_STATUS %h, done with fields other than %h",
                        ahead_ns, status, finished));
        seen[0]++;
      end else if (status[12:1] == finished[12:1]) begin
        seen[1]++;
      end else begin
        check(status == 13'h0000,
              $sformatf("core reset %0.1f ns before the sampling edge: MBIST_STATUS %h, expected %h, %h or 0000",
                        ahead_ns, status, finished, finished & ~13'h1));
        seen[2]++;
      end
      mbist_request();
      mbist_wait_done(status);
      check(status == finished, $sformatf("MBIST after a core reset: status %h, expected %h", status, finished));
    end
    $display("%0t MBIST_STATUS in the core reset sweep: %0d with done, %0d with done cleared first, %0d cleared",
             $realtime, seen[0], seen[1], seen[2]);
    check(seen[1] != 0, $sformatf("no capture of the core reset sweep shows done = 0 with the fields of %h still set",
                                  finished));
  endtask

  //--------------------------------------------------------------------------
  // Scan shift
  //--------------------------------------------------------------------------

  // Scan-mode entry and exit. The clk side is off within three clk cycles
  // of the update, before jtag_write returns. On exit the groups may pulse
  // once more on the edge that jtag_write returns on, the jtag_tck side
  // turns off on the next falling edge, and clk returns within three cycles.
  task automatic scan_mode_enter();
    root_expected = ROOT_EITHER;
    jtag_write(IR_SCAN_MODE, 64'h1, 1);
    root_expected = ROOT_TCK;
  endtask

  task automatic root_back_to_clk();
    @(negedge jtag_tck);
    #(4.0 * clk_period_ns);
    root_expected = ROOT_CLK;
  endtask

  task automatic scan_mode_exit();
    root_expected = ROOT_EITHER;
    jtag_write(IR_SCAN_MODE, 64'h0, 1);
    root_back_to_clk();
  endtask

  // Frames from scan-mode entry. jtag_write returns on the first rising edge
  // after Update-DR, and phase 0 is the third. Frames capture_first to
  // capture_first + capture_frames - 1 are capture frames and the others
  // shift frames. scan_en changes just after the entry and just after each
  // phase-3 edge, and it is low from the end of the last frame on.
  //
  // scan_en rises only once clk has left the core and falls before clk comes
  // back, as a tester drives it.
  function automatic bit shift_frame(input int frame, input int frames, input int capture_first,
                                     input int capture_frames);
    return frame < frames && !(frame >= capture_first && frame < capture_first + capture_frames);
  endfunction

  task automatic scan_frames(input int frames, input int capture_first, input int capture_frames);
    int edge_count = 1;
    int next_frame;
    jtag_tms = 1'b0;
    #(TCK_PERIOD_NS / 5.0);
    scan_en = shift_frame(0, frames, capture_first, capture_frames);
    while (edge_count < 4 * frames + 2) begin
      @(posedge jtag_tck);
      edge_count++;
      if (edge_count >= 3 && (edge_count - 3) % 4 == 3) begin
        next_frame = (edge_count - 3) / 4 + 1;
        #(TCK_PERIOD_NS / 5.0);
        scan_en = shift_frame(next_frame, frames, capture_first, capture_frames);
      end
      @(negedge jtag_tck);
      scan_in = 16'($urandom);
      #(TCK_PERIOD_NS / 4.0);
      check(jtag_tdo_en === 1'b0, "jtag_tdo_en high in Run-Test/Idle in scan mode");
    end
  endtask

  // A reserved one-beat message held on the link in scan mode, from the
  // tenth jtag_tck cycle after the entry to the next-to-last frame, and
  // withdrawn before the exit
  task automatic offer_in_scan_mode(input logic [3:0] groups, input int shift_frames, input int capture_frames);
    jtag_write(IR_GROUP_SELECT, 64'(groups), 4);
    cov_wait_sent();
    scan_mode_enter();
    fork
      scan_frames(shift_frames + capture_frames, shift_frames, capture_frames);
      begin
        repeat (10) @(negedge jtag_tck);
        cov_manual = 1'b1;
        cov_data = 64'h2;
        cov_last = 1'b1;
        cov_valid = 1'b1;
        repeat (4 * (shift_frames + capture_frames) - 16) @(negedge jtag_tck);
        cov_valid = 1'b0;
        cov_manual = 1'b0;
      end
    join
    scan_mode_exit();
    scan_en = 1'b0;
    scan_in = '0;
    jtag_idle(10);
  endtask

  task automatic expect_scan_out_low(input int cycles, input string what);
    repeat (cycles) begin
      @(negedge clk);
      scan_in = 16'($urandom);
      #(strobe_ns());
      check(scan_out === 16'h0, $sformatf("scan_out %h %s", scan_out, what));
    end
  endtask

  // N = 1, M = 1 message, lag 0 measured at (8192, 0), sigma2 256
  localparam int BLEND_CONFIG = 4;

  function automatic void blend_message(output logic [64:0] beats[$]);
    beats.delete();
    beats.push_back({1'b0, 32'h0, 16'h0100, 8'h00, 3'b000, 3'(BLEND_CONFIG), 2'b00});
    beats.push_back({1'b0, 32'h0, 16'h0000, 16'h2000});
    beats.push_back({1'b0, 56'h0, 8'h12});
    beats.push_back({1'b1, 32'h0, 16'h0817, 16'h1015});
  endfunction

  // Covariance beats in capture frames, one core step on each phase-0 edge.
  // Called right after scan_mode_enter, so phase 0 is the second rising edge
  // from here. Between beats the link holds idle_word.
  task automatic capture_link(ref logic [64:0] beats[$], input logic [63:0] idle_word, input int frames);
    bit taken;
    scan_en = 1'b0;
    @(posedge jtag_tck);
    for (int frame = 0; frame < frames; frame++) begin
      @(negedge jtag_tck);
      cov_valid = beats.size() != 0;
      {cov_last, cov_data} = beats.size() != 0 ? beats[0] : {1'b0, idle_word};
      #(TCK_PERIOD_NS / 4.0);
      taken = cov_valid && cov_ready;
      @(posedge jtag_tck);
      if (taken) void'(beats.pop_front());
      repeat (3) @(posedge jtag_tck);
    end
    @(negedge jtag_tck);
    cov_valid = 1'b0;
    cov_last = 1'b0;
    cov_data = idle_word;
  endtask

  // In test mode kernel_ram returns its registered write data, which the
  // assembly fills with the idle link word while it waits for the b beat.
  // Blended from that word at weight 0, lag 0 equals the measured lag 0 at
  // weight 16, so both solves give the same taps. The exponent write in
  // capture frames misses the idle macro and the solve reads the word that
  // the func solve left, which is the same. The message ends in func without
  // the core reset due after a scan test, since no shift frame has run.
  task automatic capture_blend();
    logic [64:0] beats[$];
    tap_vector_t reference;
    tap_vector_t vector;

    core_reset();
    scoreboard_on = 1'b0;
    tap_flush();
    random_kernel();
    cov_push_kernel_load();
    cov_wait_sent();
    wait_kernel_valid(1'b1);

    write_config(BLEND_CONFIG, config_word(1, 1, 1, 0, 16, 0, 0, 1'b0));
    blend_message(beats);
    foreach (beats[index]) cov_queue.push_back(beats[index]);
    while (tap_vectors.size() == 0) @(negedge clk);
    reference = tap_vectors.pop_front();
    check(reference.status == 2'b00 && reference.taps[0] != 32'h0,
          $sformatf("func blend solve: status %b, tap 0 %h", reference.status, reference.taps[0]));

    write_config(BLEND_CONFIG, config_word(1, 1, 1, 0, 0, 0, 0, 1'b0));
    jtag_write(IR_GROUP_SELECT, 64'hF, 4);
    blend_message(beats);
    void'(beats.pop_back());
    cov_manual = 1'b1;
    tap_judged = 1'b0;
    scan_mode_enter();
    capture_link(beats, 64'h0000_0000_0000_4000, 300);
    check(beats.size() == 0, $sformatf("%0d beats not taken in capture frames", beats.size()));
    scan_mode_exit();
    cov_manual = 1'b0;
    tap_judged = 1'b1;

    blend_message(beats);
    cov_queue.push_back(beats[3]);
    while (tap_vectors.size() == 0) @(negedge clk);
    vector = tap_vectors.pop_front();
    check(vector.config_index == reference.config_index && vector.output_index == reference.output_index &&
          vector.beats == reference.beats && vector.exponent == reference.exponent &&
          vector.status == reference.status && vector.taps == reference.taps,
          $sformatf("blend in capture frames: status %b, exponent %h, tap 0 %h, expected %b, %h, %h", vector.status,
                    vector.exponent, vector.taps[0], reference.status, reference.exponent, reference.taps[0]));
    ring_expect(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT after the blend in capture frames");
  endtask

  // In shift frames the core registers take chain data, so from the entry
  // to the core reset after the exit the tap monitor only counts beats, and
  // neither scan_out nor the core links are judged. Capture frames from a
  // functional state clock either every core register once a frame or, with
  // every group off, none, whatever group each register was placed in.
  task automatic run_shift();
    logic [63:0] captured;
    logic [31:0] info;
    logic [31:0] register;
    logic [31:0] value;

    power_up();
    ring_read(REG_INFO, info);
    check(info[7:0] == info_version_expected, $sformatf("INFO version byte %h after reset, expected %h", info[7:0],
                                                        info_version_expected));

    step("Scan inputs do nothing in func, and scan_out stays 0");
    fork
      repeat (300) begin
        @(negedge clk);
        scan_en = 1'($urandom);
        scan_in = 16'($urandom);
        #(strobe_ns());
        check(scan_out === 16'h0, $sformatf("scan_out %h in func", scan_out));
        check(tap_valid === 1'b0, "tap_valid high in func with no solve, while scan_en and scan_in change");
      end
      begin
        write_config(3, config_word(6, 2, 1, 0, 16, 0, 0, 1'b1));
      end
    join
    scan_en = 1'b0;

    step("Scan mode, 100 shift frames of random fill, 4 capture frames and 10 shift frames");
    jtag_read(IR_GROUP_SELECT, 4, captured);
    check(captured[3:0] == 4'hF, $sformatf("GROUP_SELECT reads %h after reset", captured[3:0]));
    jtag_write(IR_GROUP_SELECT, 64'hF, 4);
    tap_judged = 1'b0;
    scan_mode_enter();
    scan_frames(114, 100, 4);
    jtag_exchange(IR_SCAN_MODE, 64'h1, 1, captured);
    check(captured[0] == 1'b1, "SCAN_MODE does not read back 1");
    jtag_read(IR_GROUP_SELECT, 4, captured);
    check(captured[3:0] == 4'hF, $sformatf("GROUP_SELECT reads %h in scan mode", captured[3:0]));

    step("Back to func, then a core reset");
    scan_mode_exit();
    jtag_exchange(IR_SCAN_MODE, 64'h0, 1, captured);
    check(captured[0] == 1'b0, "SCAN_MODE does not read back 0");
    expect_scan_out_low(50, "after scan mode");
    core_reset();
    tap_judged = 1'b1;
    ring_expect(REG_INFO, info, "INFO after scan mode");
    ring_expect(REG_STATUS, 32'h0, "STATUS after scan mode and reset");
    ring_expect(REG_SOLVE_COUNT, 32'h0, "SOLVE_COUNT after scan mode and reset");
    ring_expect(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT after scan mode and reset");
    ring_expect(REG_CONFIG + 8'd3, CONFIG_RESET, "CONFIG after scan mode and reset");

    step("With every group off, shift and capture frames clock nothing");
    value = config_word(11, 3, 2, 0, 16, 0, 0, 1'b1);
    write_config(3, value);
    offer_in_scan_mode(4'b0000, 10, 10);
    ring_expect(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT after scan mode with every group off");
    ring_expect(REG_CONFIG + 8'd3, value, "CONFIG after scan mode with every group off");

    step("With every group on, capture frames take the beat");
    offer_in_scan_mode(4'b1111, 0, 14);
    ring_read(REG_ERROR_COUNT, register);
    check(register[7:0] != 8'h0 && register[31:8] == '0,
          $sformatf("ERROR_COUNT reads %h after capture frames with every group on", register));
    ring_expect(REG_CONFIG + 8'd3, value, "CONFIG after capture frames");
    jtag_write(IR_GROUP_SELECT, 64'hF, 4);

    step("Kernel reads in capture frames return the registered write data");
    capture_blend();

    step("Core reset before use");
    core_reset();
    ring_expect(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT after capture frames and reset");
    expect_scan_out_low(50, "after scan mode and reset");
    ring_expect(REG_INFO, info, "INFO after scan mode");
    ring_expect(REG_CONFIG + 8'd3, CONFIG_RESET, "CONFIG after capture frames and reset");
    run_case("threshold_one");
  endtask

  //--------------------------------------------------------------------------
  // Shift power
  //--------------------------------------------------------------------------

  localparam int SHIFT_FRAMES = 1000;

  // Any change in the shift window of an output that the chains do not
  // drive: the ring stage and the TAP are outside them
  bit shift_window = 1'b0;
  int shift_window_changes = 0;

  always @(ring_out_valid or ring_out_data or jtag_tdo or jtag_tdo_en) begin
    if (shift_window) begin
      shift_window_changes++;
      if (shift_window_changes <= 3) begin
        fail($sformatf("output changed in the shift window: ring_out_valid %b ring_out_data %h jtag_tdo %b jtag_tdo_en %b",
                       ring_out_valid, ring_out_data, jtag_tdo, jtag_tdo_en));
      end
    end
  end

  // Every idle input is held still, so that the window's activity is the
  // shift alone
  task automatic run_shift_power();
    logic [63:0]  captured;
    logic [31:0]  info;
    longint       start_ns;
    longint       end_ns;

    quiet_inputs = 1'b1;
    power_up();
    ring_read(REG_INFO, info);
    check(info[7:0] == info_version_expected, $sformatf("INFO version byte %h after reset, expected %h", info[7:0],
                                                        info_version_expected));

    step("All four groups enabled through the TAP");
    jtag_read(IR_GROUP_SELECT, 4, captured);
    check(captured[3:0] == 4'hF, $sformatf("GROUP_SELECT reads %h after reset", captured[3:0]));
    jtag_write(IR_GROUP_SELECT, 64'hF, 4);
    jtag_exchange(IR_GROUP_SELECT, 64'hF, 4, captured);
    check(captured[3:0] == 4'hF, $sformatf("GROUP_SELECT reads %h after a write of F", captured[3:0]));
    jtag_read(IR_SCAN_MODE, 1, captured);
    check(captured[0] == 1'b0, "SCAN_MODE reads 1 before scan mode");

    // Phase 0 is the third rising edge of jtag_tck after the falling edge
    // in Update-DR, and jtag_write returns on the first. The window starts
    // on the falling edge before phase 0, where the frame sequencer sets
    // the first enables, and holds whole frames.
    step($sformatf("Scan mode, %0d shift frames of random fill", SHIFT_FRAMES));
    tap_judged = 1'b0;
    scan_mode_enter();
    #(TCK_PERIOD_NS / 5.0);
    scan_en = 1'b1;
    @(negedge jtag_tck);
    @(negedge jtag_tck);
    check(ring_out_valid === 1'b0 && jtag_tdo_en === 1'b0 && jtag_tdo === 1'b0,
          "ring or TAP outputs not idle as the shift frames start");
    start_ns = longint'($realtime);
    shift_window = 1'b1;
    $display("FIGURE shift_start_ns %0d", start_ns);
    for (int frame = 0; frame < SHIFT_FRAMES; frame++) begin
      for (int phase = 0; phase < 4; phase++) begin
        @(posedge jtag_tck);
        @(negedge jtag_tck);
        scan_in[4 * phase +: 4] = 4'($urandom);
      end
    end
    shift_window = 1'b0;
    end_ns = longint'($realtime);
    $display("FIGURE shift_end_ns %0d", end_ns);
    check(end_ns - start_ns == longint'(SHIFT_FRAMES * 4 * TCK_PERIOD_NS),
          $sformatf("shift window of %0d ns", end_ns - start_ns));
    check(shift_window_changes == 0, $sformatf("%0d output changes in the shift window", shift_window_changes));

    // The next frame shifts as well, and scan_en falls after its phase-3 edge
    repeat (4) @(posedge jtag_tck);
    #(TCK_PERIOD_NS / 5.0);
    scan_en = 1'b0;

    step("Out of scan mode through the TAP");
    root_expected = ROOT_EITHER;
    jtag_exchange(IR_SCAN_MODE, 64'h0, 1, captured);
    root_back_to_clk();
    check(captured[0] == 1'b1, "SCAN_MODE does not read back 1 after the shift frames");
    jtag_exchange(IR_SCAN_MODE, 64'h0, 1, captured);
    check(captured[0] == 1'b0, "SCAN_MODE does not read back 0");
    jtag_read(IR_GROUP_SELECT, 4, captured);
    check(captured[3:0] == 4'hF, $sformatf("GROUP_SELECT reads %h after the shift frames", captured[3:0]));
    jtag_read(IR_IDCODE, 32, captured);
    check(captured[31:0] == idcode_expected, $sformatf("IDCODE %h after the shift frames, expected %h",
                                                        captured[31:0], idcode_expected));
    expect_scan_out_low(20, "after scan mode");
    scan_in = '0;
    core_reset();
    tap_judged = 1'b1;
    ring_expect(REG_INFO, info, "INFO after scan mode");
    ring_expect(REG_STATUS, 32'h0, "STATUS after scan mode and reset");
    ring_expect(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT after scan mode and reset");
    ring_expect(REG_CONFIG, CONFIG_RESET, "CONFIG_0 after scan mode and reset");
  endtask

  //--------------------------------------------------------------------------
  // Run selection
  //--------------------------------------------------------------------------

  initial begin
    #0.5;
    $display("run %s seed %0d clock %0.3f ns revision %h", test_name, seed, clk_period_ns, revision);
    check(!revision_bad, "+revision is wider than four bits");
    case (test_name)
      "workload": run_workload();
      "solves":   run_solves();
      "resets":   run_resets();
      "reset_sweep": run_reset_sweep();
      "backpressure": run_backpressure();
      "tap":      run_tap();
      "ring":     run_ring();
      "errors":   run_errors();
      "mbist":    run_mbist();
      "shift":    run_shift();
      "shift_power": run_shift_power();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
