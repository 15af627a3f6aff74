// Unit testbench for ring_if: bursts, reads, refusals and each reset alone
`timescale 1ns / 1ps

module ring_if_tb;

  localparam logic [4:0]  BLOCK        = 5'd9;
  localparam logic [31:0] CONFIG_RESET = 32'h2100_1A18;

  logic            clk = 1'b0;
  logic            ring_clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            ring_rst_n = 1'b0;
  logic            core_rst_n;
  logic            ring_in_valid = 1'b0;
  logic [47:0]     ring_in_data = '0;
  logic            ring_out_valid;
  logic [47:0]     ring_out_data;
  logic [31:0]     status_word = 32'h0000_000A;
  logic [15:0]     solve_count = 16'h1234;
  logic [15:0]     error_count = 16'h0567;
  logic [15:0]     breakdown_count = 16'h0089;
  // INFO is {20'b0, lanes, 4'b0000, revision}. The revision starts at 4'hA
  // and moves to 4'h5, so each bit of the version byte is seen at 0 and 1,
  // and neither value is the shipped 2.
  logic [3:0]      revision = 4'hA;
  logic [31:0]     info;
  logic            error_clear;
  logic [8*32-1:0] cfg_solve;
  logic            cfg_clear_warm;
  int              errors = 0;
  int              error_clears = 0;
  int              warm_clears = 0;

  always #0.5555 clk = ~clk;

  assign info = {20'b0, 4'd3, 4'b0000, revision};
  always #4 ring_clk = ~ring_clk;

  // Core reset as the top makes it
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  ring_if u_dut (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_block_id   (BLOCK),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .lanes           (4'd3),
    .revision        (revision),
    .status_word     (status_word),
    .solve_count     (solve_count),
    .error_count     (error_count),
    .breakdown_count (breakdown_count),
    .error_clear     (error_clear),
    .cfg_solve       (cfg_solve),
    .cfg_clear_warm  (cfg_clear_warm)
  );

  always @(posedge clk) begin
    error_clears += int'(error_clear);
    warm_clears  += int'(cfg_clear_warm);
  end

  task automatic check(input string what, input logic [47:0] seen, input logic [47:0] expected);
    if (seen !== expected) begin
      $error("%s: got %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  function automatic logic [47:0] frame(input logic [1:0] kind, input logic claimed, input logic [4:0] block,
                                        input logic [7:0] address, input logic [31:0] data);
    return {kind, claimed, block, address, data};
  endfunction

  // One ring cycle: present a frame (or an empty slot), return what the stage sent
  typedef struct packed {
    logic        valid;
    logic [47:0] data;
  } slot_t;

  slot_t responses [$];

  task automatic cycle(input logic valid, input logic [47:0] data, output slot_t sent);
    ring_in_valid = valid;
    ring_in_data  = data;
    @(posedge ring_clk);
    #0.5;
    sent.valid = ring_out_valid;
    sent.data  = ring_out_data;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  // Empty slots; any response the stage inserts is queued for the caller
  task automatic idle(input int cycles);
    slot_t sent;
    repeat (cycles) begin
      cycle(1'b0, '0, sent);
      if (sent.valid) begin
        responses.push_back(sent);
      end
    end
  endtask

  task automatic request(input logic read, input logic [7:0] address, input logic [31:0] data,
                         input logic claim_expected, input string what);
    slot_t sent;
    cycle(1'b1, frame({1'b0, read}, 1'b0, BLOCK, address, data), sent);
    check({what, " valid"}, {47'b0, sent.valid}, 48'd1);
    check(what, sent.data, frame({1'b0, read}, claim_expected, BLOCK, address, data));
  endtask

  task automatic expect_response(input logic [7:0] address, input logic [31:0] data, input string what);
    int waited = 0;
    while (responses.size() == 0 && waited < 40) begin
      idle(1);
      waited++;
    end
    if (responses.size() == 0) begin
      $error("%s: no response", what);
      errors++;
    end else begin
      slot_t got;
      got = responses.pop_front();
      check(what, got.data, frame(2'd2, 1'b1, BLOCK, address, data));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    request(1'b0, address, data, 1'b1, $sformatf("write %h", address));
    idle(8);
  endtask

  task automatic read_register(input logic [7:0] address, input logic [31:0] data);
    request(1'b1, address, 32'hDEAD_BEEF, 1'b1, $sformatf("read %h", address));
    expect_response(address, data, $sformatf("response %h", address));
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    idle(4);
  endtask

  // Random traffic with retries against a shadow of the CONFIG registers
  logic [31:0] shadow [8];
  logic [47:0] expected_responses [$];

  task automatic random_traffic(input int operations);
    int done_count = 0;
    slot_t sent;
    logic [47:0] pending [$];
    for (int c = 0; c < 8; c++) begin
      pending.push_back(frame(2'd1, 1'b0, BLOCK, 8'h10 + 8'(c), 32'h0));
    end
    for (int op = 0; op < operations; op++) begin
      logic [2:0] index;
      index = 3'($urandom_range(0, 7));
      if ($urandom_range(0, 1) == 1) begin
        pending.push_back(frame(2'd0, 1'b0, BLOCK, 8'h10 + 8'(index), {2'b00, 30'($urandom)}));
      end else begin
        pending.push_back(frame(2'd1, 1'b0, BLOCK, 8'h10 + 8'(index), 32'h0));
      end
    end
    while (pending.size() != 0 || expected_responses.size() != 0) begin
      int pick;
      pick = $urandom_range(0, 9);
      if (pick < 4 && pending.size() != 0) begin
        logic [47:0] request_frame;
        request_frame = pending.pop_front();
        cycle(1'b1, request_frame, sent);
        if (sent.data[45]) begin
          logic [2:0] index;
          index = request_frame[34:32];
          if (request_frame[46]) begin
            expected_responses.push_back(frame(2'd2, 1'b1, BLOCK, request_frame[39:32], shadow[index]));
          end else begin
            shadow[index] = request_frame[31:0];
          end
          done_count++;
        end else begin
          pending.push_front(request_frame);
        end
      end else if (pick < 7) begin
        // Traffic of other blocks fills the slot
        logic [47:0] other;
        other = frame(2'($urandom_range(0, 3)), 1'($urandom), BLOCK + 5'd1, 8'($urandom), $urandom);
        cycle(1'b1, other, sent);
        check("other block passes", sent.data, other);
      end else begin
        cycle(1'b0, '0, sent);
        if (sent.valid) begin
          if (expected_responses.size() == 0) begin
            $error("unexpected response %h", sent.data);
            errors++;
          end else begin
            check("random read response", sent.data, expected_responses.pop_front());
          end
        end
      end
    end
    $display("random traffic: %0d accesses landed", done_count);
  endtask

  // Responses as the next stage sees them; frame_time is the edge that
  // registered the frame
  typedef struct {
    realtime     frame_time;
    logic [47:0] data;
  } sent_response_t;

  sent_response_t sent_responses [$];
  realtime        last_ring_edge = 0;

  always @(posedge ring_clk) begin
    last_ring_edge = $realtime;
  end

  always @(negedge ring_clk) begin
    if (ring_out_valid && ring_out_data[47:46] == 2'd2 && ring_out_data[44:40] == BLOCK) begin
      sent_responses.push_back('{last_ring_edge, ring_out_data});
    end
  end

  slot_t sent;

  initial begin
    for (int c = 0; c < 8; c++) begin
      shadow[c] = CONFIG_RESET;
    end
    #30;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    idle(4);

    // Register map after reset
    read_register(8'h00, 32'h0000_030A);
    $display("ring_if_tb: INFO checked against %h for revision %h", info, revision);
    revision = 4'h5;
    read_register(8'h00, 32'h0000_0305);
    $display("ring_if_tb: INFO checked against %h for revision %h", info, revision);
    read_register(8'h01, 32'h0000_000A);
    read_register(8'h02, 32'h0000_1234);
    read_register(8'h03, 32'h0000_0567);
    read_register(8'h04, 32'h0000_0089);
    read_register(8'h05, 32'h0000_0000);
    for (int c = 0; c < 8; c++) begin
      read_register(8'h10 + 8'(c), CONFIG_RESET);
      check("cfg_solve reset", {16'b0, cfg_solve[32*c +: 32]}, {16'b0, CONFIG_RESET});
    end
    read_register(8'h06, 32'h0);
    read_register(8'h0F, 32'h0);
    read_register(8'h18, 32'h0);
    read_register(8'hFF, 32'h0);

    // Writes to read-only and undefined addresses change nothing
    write_register(8'h00, 32'hFFFF_FFFF);
    write_register(8'h18, 32'hFFFF_FFFF);
    read_register(8'h00, info);
    read_register(8'h18, 32'h0);

    // ERROR_COUNT and CONTROL pulses
    write_register(8'h03, 32'h0);
    check("error_clear pulses", 48'(error_clears), 48'd1);
    write_register(8'h05, 32'h0000_0000);
    check("no cfg_clear_warm for bit 0 low", 48'(warm_clears), 48'd0);
    write_register(8'h05, 32'h0000_0001);
    check("cfg_clear_warm pulses", 48'(warm_clears), 48'd1);
    check("error_clear unchanged", 48'(error_clears), 48'd1);

    // Burst of four writes, all claimed back to back, then four reads
    for (int c = 0; c < 4; c++) begin
      request(1'b0, 8'h10 + 8'(c), 32'h0100_0000 * (c + 1) + 32'(c), 1'b1, $sformatf("burst write %0d", c));
    end
    idle(30);
    check("cfg_solve after burst", {16'b0, cfg_solve[32*2 +: 32]}, {16'b0, 32'h0300_0002});
    for (int c = 0; c < 4; c++) begin
      request(1'b1, 8'h10 + 8'(c), 32'h0, 1'b1, $sformatf("burst read %0d", c));
    end
    for (int c = 0; c < 4; c++) begin
      expect_response(8'h10 + 8'(c), 32'h0100_0000 * (c + 1) + 32'(c), $sformatf("burst response %0d", c));
    end

    // Burst of five: the fifth is refused and passes unclaimed
    for (int c = 0; c < 5; c++) begin
      request(1'b0, 8'h14 + 8'(c % 4), 32'h0000_0040 + 32'(c), c < 4, $sformatf("burst of five, write %0d", c));
    end
    idle(30);
    read_register(8'h14, 32'h0000_0040);
    request(1'b0, 8'h14, 32'h0000_0044, 1'b1, "retry of the fifth");
    idle(8);
    read_register(8'h14, 32'h0000_0044);

    // Frames that are not requests for this block pass unchanged
    begin
      logic [47:0] others [5];
      others[0] = frame(2'd0, 1'b0, BLOCK + 5'd1, 8'h10, 32'h1);
      others[1] = frame(2'd1, 1'b1, BLOCK, 8'h10, 32'h2);
      others[2] = frame(2'd2, 1'b1, BLOCK, 8'h10, 32'h3);
      others[3] = frame(2'd3, 1'b0, BLOCK, 8'h10, 32'h4);
      others[4] = frame(2'd0, 1'b1, BLOCK, 8'h11, 32'h5);
      for (int k = 0; k < 5; k++) begin
        cycle(1'b1, others[k], sent);
        check($sformatf("pass-through %0d", k), sent.data, others[k]);
        check($sformatf("pass-through valid %0d", k), {47'b0, sent.valid}, 48'd1);
      end
      idle(10);
      check("nothing queued by pass-through", 48'(responses.size()), 48'd0);
      read_register(8'h10, 32'h0100_0000);
    end

    // Core reset alone in mid-traffic: queued requests are dropped, a read
    // gets no response, and requests are refused until the ring sees the
    // core out of reset
    request(1'b0, 8'h16, 32'h0000_0777, 1'b1, "write before core reset");
    request(1'b0, 8'h17, 32'h0000_0888, 1'b1, "second write before core reset");
    request(1'b1, 8'h16, 32'h0, 1'b1, "read before core reset");
    #1 rst_n = 1'b0;
    #2.3;
    rst_n = 1'b1;
    request(1'b0, 8'h15, 32'h0000_0999, 1'b0, "write in the first cycle after core reset");
    begin
      int refused_count = 0;
      bit claimed_seen = 1'b0;
      while (!claimed_seen && refused_count < 10) begin
        cycle(1'b1, frame(2'd0, 1'b0, BLOCK, 8'h15, 32'h0000_0AAA), sent);
        claimed_seen = sent.data[45];
        refused_count += int'(!claimed_seen);
      end
      check("claimed within two ring cycles of the core reset", 48'(refused_count), 48'd1);
    end
    idle(20);
    check("no response after core reset", 48'(responses.size()), 48'd0);
    responses.delete();
    read_register(8'h16, CONFIG_RESET);
    read_register(8'h17, CONFIG_RESET);
    read_register(8'h15, 32'h0000_0AAA);
    for (int c = 0; c < 8; c++) begin
      shadow[c] = (c == 5) ? 32'h0000_0AAA : CONFIG_RESET;
    end

    // Ring reset alone in mid-traffic: valid falls at once, the queue is
    // dropped, and the core registers keep their values
    request(1'b0, 8'h10, 32'h0000_0123, 1'b1, "write before ring reset");
    request(1'b0, 8'h11, 32'h0000_0456, 1'b1, "second write before ring reset");
    ring_in_valid = 1'b1;
    ring_in_data  = frame(2'd0, 1'b0, BLOCK + 5'd2, 8'h00, 32'h0);
    @(posedge ring_clk);
    #2 ring_rst_n = 1'b0;
    #0.1;
    check("ring_out_valid falls with the ring reset", {47'b0, ring_out_valid}, 48'd0);
    #5.9;
    ring_rst_n = 1'b1;
    cycle(1'b1, frame(2'd0, 1'b0, BLOCK, 8'h12, 32'h0000_0BBB), sent);
    check("first edge after ring reset drops the frame", {47'b0, sent.valid}, 48'd0);
    cycle(1'b1, frame(2'd0, 1'b0, BLOCK, 8'h12, 32'h0000_0BBB), sent);
    check("second edge after ring reset drops the frame", {47'b0, sent.valid}, 48'd0);
    request(1'b0, 8'h12, 32'h0000_0CCC, 1'b1, "third edge after ring reset");
    idle(10);
    read_register(8'h12, 32'h0000_0CCC);
    read_register(8'h15, 32'h0000_0AAA);
    shadow[2] = 32'h0000_0CCC;
    // The first write may have landed before the reset, the second not
    write_register(8'h10, 32'h0000_0010);
    write_register(8'h11, 32'h0000_0011);
    shadow[0] = 32'h0000_0010;
    shadow[1] = 32'h0000_0011;

    // Random traffic with retries
    random_traffic(300);

    // Each reset at its minimum length, started in every clk cycle of a
    // read's crossing: a response is correct and leaves before the reset, or
    // there is none, and the next access lands
    for (int offset = 0; offset < 64; offset++) begin
      for (int which = 0; which < 3; which++) begin
        logic [31:0] before_value;
        logic [31:0] after_value;
        realtime     reset_time;
        before_value = 32'h0000_1000 + 32'(offset * 4 + which);
        write_register(8'h13, before_value);
        idle(12);
        responses.delete();
        sent_responses.delete();
        request(1'b1, 8'h13, 32'h0, 1'b1, "read crossed by a reset");
        #(1.111 * offset);
        reset_time = $realtime;
        if (which != 1) begin
          rst_n = 1'b0;
        end
        if (which != 0) begin
          ring_rst_n = 1'b0;
        end
        #1.111;
        rst_n = 1'b1;
        #6.9;
        ring_rst_n = 1'b1;
        idle(12);
        after_value = (which == 1) ? before_value : CONFIG_RESET;
        foreach (sent_responses[r]) begin
          check($sformatf("response around reset %0d at %0d", which, offset),
                sent_responses[r].data, frame(2'd2, 1'b1, BLOCK, 8'h13, before_value));
          if (sent_responses[r].frame_time > reset_time) begin
            $error("response sent after reset %0d at offset %0d", which, offset);
            errors++;
          end
        end
        responses.delete();
        read_register(8'h13, after_value);
        write_register(8'h13, 32'h0000_0055);
        read_register(8'h13, 32'h0000_0055);
      end
    end

    if (errors != 0) begin
      $fatal(1, "ring_if_tb: %0d errors", errors);
    end
    $display("ring_if_tb PASS");
    $finish;
  end

  initial begin
    #400us;
    $fatal(1, "ring_if_tb: watchdog");
  end

endmodule
