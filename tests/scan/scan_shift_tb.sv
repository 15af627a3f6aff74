// Shift, flush and load-capture-unload through every scan chain of a netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam logic [3:0] IR_SCAN_MODE = 4'b1000;
  localparam int CHAINS = 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [4:0]   ring_block_id = 5'd3;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         jtag_tck = 1'b0;
  logic         jtag_trst_n = 1'b0;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  logic         jtag_tdo;
  logic         jtag_tdo_en;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ce_solver dut (.*);

  always #0.5555 clk = ~clk;
  always #4.0 ring_clk = ~ring_clk;
  always #5.0 jtag_tck = ~jtag_tck;

  // Rising edges of tck since the start
  longint tck_edges = 0;
  always @(posedge jtag_tck) tck_edges <= tck_edges + 1;

  int errors = 0;
  int chain_group[CHAINS];
  int chain_length[CHAINS];
  int chain_parity[CHAINS];
  int longest = 0;
  int total = 0;
  int phase_zero;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("scan: FAIL %s", message);
  endtask

  // Chain table. The netlist names each scan flop scan_flop_CHAIN_POSITION,
  // counted from the head.
  task automatic read_table();
    string table_file;
    int handle;
    int chain;
    int group;
    int length;
    int parity;
    if (!$value$plusargs("table=%s", table_file)) $fatal(1, "scan: +table= is required");
    handle = $fopen(table_file, "r");
    if (handle == 0) $fatal(1, "scan: cannot read %s", table_file);
    while ($fscanf(handle, "%d %d %d %d", chain, group, length, parity) == 4) begin
      chain_group[chain] = group;
      chain_length[chain] = length;
      chain_parity[chain] = parity;
      if (length > longest) longest = length;
      total += length;
    end
    $fclose(handle);
  endtask

  // TAP access, TMS and TDI change on the falling edge
  task automatic jtag_step(input logic tms, input logic tdi);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
  endtask

  task automatic jtag_write(input logic [3:0] instruction, input logic [31:0] value, input int length);
    jtag_step(1, 0);
    jtag_step(1, 0);
    jtag_step(0, 0);
    jtag_step(0, 0);
    for (int i = 0; i < 4; i++) jtag_step(i == 3, instruction[i]);
    jtag_step(1, 0);
    jtag_step(0, 0);
    jtag_step(1, 0);
    jtag_step(0, 0);
    jtag_step(0, 0);
    for (int i = 0; i < length; i++) jtag_step(i == length - 1, value[i]);
    jtag_step(1, 0);
    jtag_step(0, 0);
  endtask

  // Edge helpers. phase_of gives the frame phase of the next rising edge.
  function automatic int phase_of(longint edge_index);
    return int'((edge_index - phase_zero) % 4 + 4) % 4;
  endfunction

  task automatic wait_phase(input int phase);
    do @(negedge jtag_tck); while (phase_of(tck_edges) != phase);
  endtask

  // Frame alignment. Shifting a square wave with a period of eight tck
  // cycles fills every chain with alternate bits, and each scan_out then
  // toggles once per frame, right after its own group's edge.
  task automatic align_frames();
    logic [15:0] previous;
    int residue[CHAINS];
    int toggles[CHAINS];
    scan_en = 1'b1;
    repeat (4 * (longest + 8)) begin
      @(negedge jtag_tck);
      scan_in = {16{1'(tck_edges / 4 % 2)}};
    end
    previous = scan_out;
    for (int k = 0; k < CHAINS; k++) begin
      residue[k] = -1;
      toggles[k] = 0;
    end
    repeat (32) begin
      @(posedge jtag_tck);
      #1;
      for (int k = 0; k < CHAINS; k++) begin
        if (scan_out[k] != previous[k]) begin
          toggles[k]++;
          if (residue[k] < 0) residue[k] = int'(tck_edges % 4);
          else if (residue[k] != int'(tck_edges % 4)) fail($sformatf("chain %0d toggles at two phases", k));
        end
      end
      previous = scan_out;
      @(negedge jtag_tck);
      scan_in = {16{1'(tck_edges / 4 % 2)}};
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (toggles[k] != 8) fail($sformatf("chain %0d toggled %0d times in 8 frames, not 8", k, toggles[k]));
    end
    phase_zero = residue[0] - 1;
    for (int k = 0; k < CHAINS; k++) begin
      if (residue[k] != (residue[0] + chain_group[k]) % 4) begin
        fail($sformatf("chain %0d of group %0d shifts at edge residue %0d, group 0 at %0d",
                       k, chain_group[k], residue[k], residue[0]));
      end
    end
    $display("scan: frames aligned, every group shifts at its own phase");
  endtask

  // Shift a bit stream through every chain. A chain's input is valid only
  // around its own group's edge and random elsewhere, and every output is
  // taken right after that edge and must not move at the other phases.
  task automatic shift_streams(input int frames, ref bit streams[CHAINS][$], ref bit outputs[CHAINS][$]);
    logic [15:0] held;
    wait_phase(0);
    held = scan_out;
    for (int frame = 0; frame < frames; frame++) begin
      for (int phase = 0; phase < 4; phase++) begin
        for (int k = 0; k < CHAINS; k++) begin
          scan_in[k] = chain_group[k] == phase ? streams[k][frame] : 1'($urandom);
        end
        @(posedge jtag_tck);
        #1;
        for (int k = 0; k < CHAINS; k++) begin
          if (chain_group[k] == phase) begin
            outputs[k].push_back(scan_out[k]);
          end else if (scan_out[k] != held[k]) begin
            fail($sformatf("scan_out[%0d] moved at phase %0d", k, phase));
          end
        end
        held = scan_out;
        @(negedge jtag_tck);
      end
    end
  endtask

  // Flush and random shift
  task automatic shift_test();
    bit streams[CHAINS][$];
    bit outputs[CHAINS][$];
    int frames = 3 * longest + 8;
    int mismatches;
    for (int k = 0; k < CHAINS; k++) begin
      for (int frame = 0; frame < frames; frame++) begin
        streams[k].push_back(frame < longest + 4 ? 1'(frame / 2 % 2) : 1'($urandom));
      end
    end
    shift_streams(frames, streams, outputs);
    for (int k = 0; k < CHAINS; k++) begin
      mismatches = 0;
      for (int frame = chain_length[k] - 1; frame < frames; frame++) begin
        if (outputs[k][frame] != (streams[k][frame - chain_length[k] + 1] ^ 1'(chain_parity[k]))) mismatches++;
      end
      if (mismatches != 0) begin
        fail($sformatf("chain %0d: %0d of %0d bits wrong after %0d flops", k, mismatches,
                       frames - chain_length[k] + 1, chain_length[k]));
      end
    end
    $display("scan: flush and random shift done over %0d frames", frames);
  endtask

  // Load a random pattern, capture once with every group at phase 0, and
  // unload. scan_en changes between a phase-3 edge and the next falling edge.
  task automatic capture_test();
    bit streams[CHAINS][$];
    bit outputs[CHAINS][$];
    int captures = 0;
    realtime capture_at = -1;
    int mismatches = 0;
    string key;
    logic [15:0] tail_bits;
    for (int k = 0; k < CHAINS; k++) begin
      repeat (longest) streams[k].push_back(1'($urandom));
    end
    shift_streams(longest, streams, outputs);

    wait_phase(3);
    @(posedge jtag_tck);
    #1 scan_en = 1'b0;
    scan_probe::armed = 1'b1;
    repeat (4) @(posedge jtag_tck);
    #1 scan_en = 1'b1;
    scan_probe::armed = 1'b0;

    foreach (scan_probe::edges[name]) begin
      if (scan_probe::edges[name] != 1) fail($sformatf("%s took %0d capture edges", name, scan_probe::edges[name]));
      if (capture_at < 0) capture_at = scan_probe::edge_time[name];
      if (scan_probe::edge_time[name] != capture_at) begin
        fail($sformatf("%s captured at %0t, others at %0t", name, scan_probe::edge_time[name], capture_at));
      end
      captures++;
    end
    if (captures != total) fail($sformatf("%0d flops captured, %0d in the chains", captures, total));

    // Before each unload edge the tail holds the flop u places up the
    // chain, inverted once per shift so far.
    for (int unload = 0; unload < longest; unload++) begin
      for (int phase = 0; phase < 4; phase++) begin
        @(negedge jtag_tck);
        tail_bits = scan_out;
        for (int k = 0; k < CHAINS; k++) begin
          scan_in[k] = 1'($urandom);
          if (chain_group[k] == phase && unload < chain_length[k]) begin
            key = $sformatf("scan_shift_tb.dut.scan_flop_%0d_%0d", k, chain_length[k] - 1 - unload);
            if (!scan_probe::captured.exists(key)) begin
              fail($sformatf("no capture seen for %s", key));
            end else if (tail_bits[k] != (scan_probe::captured[key] ^ 1'(unload % 2))) begin
              mismatches++;
            end
          end
        end
        @(posedge jtag_tck);
      end
    end
    if (mismatches != 0) fail($sformatf("%0d unloaded bits differ from the captured state", mismatches));
    $display("scan: load, capture at %0t and unload done for %0d flops", capture_at, captures);
  endtask

  initial begin
    read_table();
    $display("scan: %0d flops, chains up to %0d long", total, longest);

    #100;
    jtag_trst_n = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) jtag_step(1, 0);
    jtag_step(0, 0);
    jtag_write(IR_SCAN_MODE, 32'h1, 1);

    align_frames();
    shift_test();
    capture_test();

    if (errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("SCAN SHIFT FAIL, watchdog");
    $finish;
  end

endmodule
