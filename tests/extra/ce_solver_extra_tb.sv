// Second top-level testbench of ce_solver: long solve count, group clock enables, queued ring reads
`timescale 1ns/1ps

module ce_solver_extra_tb;

  localparam logic [4:0]  BLOCK_ID       = 5'd13;
  localparam real         RING_PERIOD_NS = 8.0;
  localparam real         TCK_PERIOD_NS  = 10.0;

  localparam logic [3:0] IR_SCAN_MODE    = 4'b1000;
  localparam logic [3:0] IR_GROUP_SELECT = 4'b1001;

  localparam logic [7:0] REG_INFO        = 8'h00;
  localparam logic [7:0] REG_SOLVE_COUNT = 8'h02;
  localparam logic [7:0] REG_ERROR_COUNT = 8'h03;
  localparam logic [7:0] REG_CONFIG      = 8'h10;

  // N = 1, M = 1, cap 0 (taken as 1), threshold off, w = 16, tables 0,
  // warm start off
  localparam logic [31:0] CONFIG_SMALL = 32'h0100_0021;
  localparam int          SMALL_CONFIG = 5;

  string test_name;
  real   clk_period_ns;
  int    errors = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "count";
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.111;
  end

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic jtag_tck = 1'b0;

  initial begin
    #0.01;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end
  initial forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  initial forever #(TCK_PERIOD_NS / 2.0) jtag_tck = ~jtag_tck;

  // Design
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         jtag_trst_n = 1'b0;
  logic         cov_valid = 1'b0;
  logic         cov_ready;
  logic [63:0]  cov_data = '0;
  logic         cov_last = 1'b0;
  logic         tap_valid;
  logic         tap_ready = 1'b1;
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
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .jtag_tdo_en    (jtag_tdo_en),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("BENCH FAIL %0.1f ns %s", $realtime, message);
      errors++;
    end
  endtask

  initial begin
    #2ms;
    check(1'b0, "watchdog");
    $finish;
  end

  // Covariance driver. A beat is taken at the rising edge that sees it
  // with cov_ready high, which is judged a quarter period after the
  // falling edge.
  logic [64:0] cov_queue[$];
  bit          cov_hold = 1'b0;
  bit          cov_manual = 1'b0;
  int          cov_beats_taken = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (!cov_hold && !cov_manual) begin
        if (cov_queue.size() != 0) begin
          {cov_last, cov_data} = cov_queue.pop_front();
          cov_valid = 1'b1;
          cov_hold = 1'b1;
        end else begin
          cov_valid = 1'b0;
        end
      end
      #(clk_period_ns / 4.0);
      if (cov_valid && cov_ready && rst_n) begin
        cov_hold = 1'b0;
        cov_beats_taken++;
      end
    end
  end

  // Tap counter. Every solve gets the same message, so every tap beat must
  // equal the first one.
  int           tap_vectors = 0;
  int           tap_wrong = 0;
  logic [135:0] tap_first;

  initial begin
    forever begin
      @(negedge clk);
      #(clk_period_ns / 4.0);
      if (tap_valid && tap_ready && rst_n) begin
        if (!tap_last || tap_config != 3'(SMALL_CONFIG) || tap_output != 4'd0) tap_wrong++;
        if (tap_vectors == 0) tap_first = {tap_exponent, tap_data};
        else if ({tap_exponent, tap_data} != tap_first) tap_wrong++;
        tap_vectors++;
      end
    end
  end

  task automatic push_kernel_load();
    cov_queue.push_back({1'b0, 64'h1});
    for (int word = 0; word < 128; word++) begin
      cov_queue.push_back({word == 127, $urandom, $urandom});
    end
  endtask

  // One N = 1, M = 1 solve message: header, lag 0, b exponent, b element 0.
  // Bit 4 is set in every beat, so that a beat that passes through the
  // input's skid register is seen whole.
  task automatic push_small_solve();
    cov_queue.push_back({1'b0, 32'h0, 16'h0100, 8'h00, 3'b000, 3'(SMALL_CONFIG), 2'b00});
    cov_queue.push_back({1'b0, 32'h0, 16'h0, 16'h2013});
    cov_queue.push_back({1'b0, 56'h0, 8'h12});
    cov_queue.push_back({1'b1, 32'h0, 16'h0817, 16'h1015});
  endtask

  // Ring host. Every slot is driven on the falling edge, and ring_out then
  // shows what the stage made of the previous slot.
  logic [47:0] ring_seen;
  logic        ring_seen_valid;
  logic        ring_sent_valid;
  logic [47:0] ring_sent;

  task automatic ring_slot(input logic valid, input logic [47:0] frame);
    @(negedge ring_clk);
    ring_seen_valid = ring_out_valid;
    ring_seen = ring_out_data;
    ring_sent_valid = ring_in_valid;
    ring_sent = ring_in_data;
    ring_in_valid = valid;
    ring_in_data = valid ? frame : {$urandom, $urandom};
  endtask

  function automatic bit ring_is_response(input logic valid, input logic [47:0] frame, input logic slot_was_empty);
    return valid && slot_was_empty && frame[47:40] == {2'b10, 1'b1, BLOCK_ID};
  endfunction

  task automatic ring_access(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    logic [47:0] frame;
    bit          claimed = 1'b0;
    int          waited = 0;
    frame = {kind, 1'b0, BLOCK_ID, address, data};
    read_data = '0;
    for (int tries = 0; tries < 50 && !claimed; tries++) begin
      ring_slot(1'b1, frame);
      ring_slot(1'b0, '0);
      claimed = ring_seen_valid && ring_seen == (frame | 48'h2000_0000_0000);
      if (!claimed) repeat (3) ring_slot(1'b0, '0);
    end
    check(claimed, $sformatf("ring access to %h never claimed", address));
    if (kind == 2'd1 && claimed) begin
      do begin
        ring_slot(1'b0, '0);
        waited++;
      end while (!ring_is_response(ring_seen_valid, ring_seen, !ring_sent_valid) && waited < 400);
      check(waited < 400, $sformatf("no response to the read of %h", address));
      check(ring_seen[39:32] == address, $sformatf("response for %h to the read of %h", ring_seen[39:32], address));
      read_data = ring_seen[31:0];
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ring_access(2'd0, address, data, unused);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    ring_access(2'd1, address, '0, data);
  endtask

  // JTAG host on the design's TAP alone, least significant bit first
  task automatic jtag_cycle(input logic tms, input logic tdi);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
  endtask

  task automatic jtag_shift(input logic [31:0] bits, input int length);
    for (int index = 0; index < length; index++) jtag_cycle(index == length - 1, bits[index]);
    jtag_cycle(1'b1, 1'b0);
    jtag_cycle(1'b0, 1'b0);
  endtask

  task automatic jtag_write(input logic [3:0] instruction, input logic [31:0] value, input int length);
    jtag_cycle(1'b1, 1'b0);
    jtag_cycle(1'b1, 1'b0);
    jtag_cycle(1'b0, 1'b0);
    jtag_cycle(1'b0, 1'b0);
    jtag_shift({28'h0, instruction}, 4);
    jtag_cycle(1'b1, 1'b0);
    jtag_cycle(1'b0, 1'b0);
    jtag_cycle(1'b0, 1'b0);
    jtag_shift(value, length);
  endtask

  task automatic power_up();
    repeat (3) @(negedge jtag_tck);
    jtag_trst_n = 1'b1;
    jtag_cycle(1'b0, 1'b0);
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic wait_cov_drained();
    while (cov_queue.size() != 0 || cov_hold) @(negedge clk);
  endtask

  // Runs
  task automatic run_count();
    localparam int SOLVES = 130;
    logic [31:0] data;

    ring_write(REG_CONFIG + 8'(SMALL_CONFIG), CONFIG_SMALL);
    ring_read(REG_CONFIG + 8'(SMALL_CONFIG), data);
    check(data == CONFIG_SMALL, $sformatf("CONFIG_5 reads %h", data));

    // The first message comes alone. The others follow one another with
    // cov_valid held high, so each meets a closing port and passes partly
    // through the skid register.
    push_kernel_load();
    wait_cov_drained();
    repeat (100) @(negedge clk);
    push_small_solve();
    while (tap_vectors == 0 && $realtime < 100us) @(negedge clk);
    repeat (100) @(negedge clk);
    for (int number = 1; number < SOLVES; number++) push_small_solve();
    wait_cov_drained();
    while (tap_vectors < SOLVES && $realtime < 1.5ms) @(negedge clk);
    repeat (200) @(negedge clk);

    check(tap_vectors == SOLVES, $sformatf("%0d tap vectors for %0d solves", tap_vectors, SOLVES));
    check(tap_wrong == 0, $sformatf("%0d tap vectors unlike the first", tap_wrong));
    ring_read(REG_SOLVE_COUNT, data);
    check(data == 32'(SOLVES), $sformatf("SOLVE_COUNT reads %0d after %0d solves", data, SOLVES));
    ring_read(REG_ERROR_COUNT, data);
    check(data == 32'h0, $sformatf("ERROR_COUNT reads %h", data));
  endtask

  // A beat offered in scan mode is taken only by an enabled group 0 clock.
  // With group 0 off the core keeps still, and with it on the reserved
  // message is counted.
  task automatic offer_in_scan_mode(input logic [3:0] groups);
    jtag_write(IR_GROUP_SELECT, 32'(groups), 4);
    jtag_write(IR_SCAN_MODE, 32'h1, 1);
    repeat (10) jtag_cycle(1'b0, 1'b0);
    @(negedge clk);
    cov_manual = 1'b1;
    cov_data = 64'h2;
    cov_last = 1'b1;
    cov_valid = 1'b1;
    repeat (40) jtag_cycle(1'b0, 1'b0);
    cov_valid = 1'b0;
    cov_manual = 1'b0;
    repeat (10) jtag_cycle(1'b0, 1'b0);
    jtag_write(IR_SCAN_MODE, 32'h0, 1);
    repeat (10) jtag_cycle(1'b0, 1'b0);
  endtask

  task automatic run_groups();
    logic [31:0] data;

    ring_read(REG_ERROR_COUNT, data);
    check(data == 32'h0, $sformatf("ERROR_COUNT reads %h after reset", data));

    offer_in_scan_mode(4'b1110);
    ring_read(REG_ERROR_COUNT, data);
    check(data == 32'h0, $sformatf("ERROR_COUNT reads %h after scan mode with group 0 off", data));

    offer_in_scan_mode(4'b1111);
    ring_read(REG_ERROR_COUNT, data);
    check(data[7:0] != 8'h0 && data[15:8] == 8'h0,
          $sformatf("ERROR_COUNT reads %h after scan mode with group 0 on", data));
  endtask

  // Two reads claimed back to back while every slot is full. The second
  // read must wait for the first response, and both must come in order.
  task automatic run_responses();
    logic [47:0] foreign;
    logic [31:0] expected_info;
    logic [31:0] response_data[$];
    logic [7:0]  response_address[$];
    int          slots = 0;

    ring_write(REG_CONFIG + 8'd6, 32'h0123_4567);
    ring_read(REG_INFO, expected_info);

    ring_slot(1'b1, {2'd1, 1'b0, BLOCK_ID, REG_INFO, 32'h0});
    ring_slot(1'b1, {2'd1, 1'b0, BLOCK_ID, REG_CONFIG + 8'd6, 32'h0});
    check(ring_seen_valid && ring_seen[45], "first queued read not claimed");
    for (int slot = 0; slot < 60; slot++) begin
      foreign = {2'd0, 1'b0, BLOCK_ID ^ 5'd1, 8'(slot), $urandom};
      ring_slot(1'b1, foreign);
      if (slot == 0) check(ring_seen_valid && ring_seen[45], "second queued read not claimed");
      if (slot > 0) check(ring_seen_valid && ring_seen == ring_sent, "full slot not forwarded unchanged");
    end
    while (response_data.size() < 3 && slots < 200) begin
      ring_slot(1'b0, '0);
      slots++;
      if (ring_is_response(ring_seen_valid, ring_seen, !ring_sent_valid)) begin
        response_address.push_back(ring_seen[39:32]);
        response_data.push_back(ring_seen[31:0]);
      end
    end
    check(response_data.size() == 2, $sformatf("%0d responses to two reads", response_data.size()));
    if (response_data.size() == 2) begin
      check(response_address[0] == REG_INFO && response_data[0] == expected_info,
            $sformatf("first response %h %h", response_address[0], response_data[0]));
      check(response_address[1] == REG_CONFIG + 8'd6 && response_data[1] == 32'h0123_4567,
            $sformatf("second response %h %h", response_address[1], response_data[1]));
    end
  endtask

  initial begin
    power_up();
    case (test_name)
      "count":     run_count();
      "groups":    run_groups();
      "responses": run_responses();
      default:     check(1'b0, {"unknown test ", test_name});
    endcase
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
