// Unit testbench of cov_in and cov_assembly against a case file from gen_cases.py.

module tb_assembly;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5556 clk = ~clk;

  // Covariance link
  logic        cov_valid = 1'b0;
  logic        cov_ready;
  logic [63:0] cov_data = '0;
  logic        cov_last = 1'b0;
  logic        parse_valid;
  logic        parse_ready;
  logic [63:0] parse_data;
  logic        parse_last;

  // Assembly
  logic [8*32-1:0]  cfg_solve;
  logic             solver_busy = 1'b0;
  logic             mbist_active = 1'b0;
  logic             mbist_clear = 1'b0;
  logic             idle;
  logic             solve_start;
  logic [2:0]       solve_config;
  logic [24*32-1:0] lag_table;
  logic [7:0]       lag_exponent;
  logic [15:0]      error_count;
  logic             error_clear = 1'b0;
  logic             kernel_valid;
  logic             xcorr_ce;
  logic             xcorr_we;
  logic [7:0]       xcorr_addr;
  logic [63:0]      xcorr_wdata;
  logic             kernel_ce;
  logic             kernel_we;
  logic [6:0]       kernel_addr;
  logic [63:0]      kernel_wdata;
  logic [63:0]      kernel_rdata;

  cov_in u_cov_in (
    .clk       (clk),
    .rst_n     (rst_n),
    .cov_valid (cov_valid),
    .cov_ready (cov_ready),
    .cov_data  (cov_data),
    .cov_last  (cov_last),
    .out_valid (parse_valid),
    .out_ready (parse_ready),
    .out_data  (parse_data),
    .out_last  (parse_last)
  );

  cov_assembly u_cov_assembly (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (parse_valid),
    .in_ready     (parse_ready),
    .in_data      (parse_data),
    .in_last      (parse_last),
    .cfg_solve    (cfg_solve),
    .solver_busy  (solver_busy),
    .mbist_active (mbist_active),
    .mbist_clear  (mbist_clear),
    .idle         (idle),
    .solve_start  (solve_start),
    .solve_config (solve_config),
    .lag_table    (lag_table),
    .lag_exponent (lag_exponent),
    .error_count  (error_count),
    .error_clear  (error_clear),
    .kernel_valid (kernel_valid),
    .xcorr_ce     (xcorr_ce),
    .xcorr_we     (xcorr_we),
    .xcorr_addr   (xcorr_addr),
    .xcorr_wdata  (xcorr_wdata),
    .kernel_ce    (kernel_ce),
    .kernel_we    (kernel_we),
    .kernel_addr  (kernel_addr),
    .kernel_wdata (kernel_wdata),
    .kernel_rdata (kernel_rdata)
  );

  // Memories: read data the cycle after the access, junk otherwise
  logic [63:0] kernel_memory [128];
  logic [63:0] xcorr_memory [256];

  always_ff @(posedge clk) begin
    kernel_rdata <= {$urandom, $urandom};
    if (kernel_ce && kernel_we)
      kernel_memory[kernel_addr] <= kernel_wdata;
    else if (kernel_ce)
      kernel_rdata <= kernel_memory[kernel_addr];
    if (xcorr_ce && xcorr_we && !solver_busy)
      xcorr_memory[xcorr_addr] <= xcorr_wdata;
  end

  task automatic scramble_memories();
    for (int word = 0; word < 128; word++)
      kernel_memory[word] = {$urandom, $urandom};
    for (int word = 0; word < 256; word++)
      xcorr_memory[word] = {$urandom, $urandom};
  endtask

  // Case file
  string       lines [$];
  int          failures = 0;
  int          checks = 0;
  int          solves_expected = 0;
  int          solves_seen = 0;
  int          beats_sent = 0;
  int          valid_percent = 70;

  logic [2:0]       expect_config [$];
  logic [7:0]       expect_exponent [$];
  logic [24*32-1:0] expect_lags [$];
  int               expect_xcorr_first [$];
  int               expect_xcorr_count [$];
  int               xcorr_address [$];
  logic [63:0]      xcorr_value [$];

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("FAIL t=%0t %s", $time, message);
  endtask

  task automatic load_case(input string path);
    int          handle;
    string       line;
    string       keyword;
    int          config_index;
    logic [7:0]  exponent;
    logic [31:0] element;
    int          offset;
    int          count;
    int          address;
    logic [63:0] value;

    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open case file %s", path);
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() < 2 || line[0] == "#")
        continue;
      count = $sscanf(line, "%s", keyword);
      if (keyword == "solve") begin
        count = $sscanf(line, "solve %d %h", config_index, exponent);
        expect_config.push_back(3'(config_index));
        expect_exponent.push_back(exponent);
        expect_lags.push_back('0);
        // Skip "solve c ee " and read 24 words of 8 hex digits
        offset = 0;
        for (int field = 0; field < 3; field++) begin
          while (offset < line.len() && line[offset] != " ")
            offset++;
          offset++;
        end
        for (int lag = 0; lag < 24; lag++) begin
          count = $sscanf(line.substr(offset + 9 * lag, offset + 9 * lag + 7), "%h", element);
          expect_lags[$][32*lag +: 32] = element;
        end
        expect_xcorr_first.push_back(xcorr_address.size());
        expect_xcorr_count.push_back(0);
        solves_expected++;
      end else if (keyword == "xcorr") begin
        count = $sscanf(line, "xcorr %d %h", address, value);
        xcorr_address.push_back(address);
        xcorr_value.push_back(value);
        expect_xcorr_count[$] = expect_xcorr_count[$] + 1;
      end else begin
        lines.push_back(line);
      end
    end
    $fclose(handle);
  endtask

  // Beat driver. Stimulus changes on the falling edge, and a beat counts as
  // taken from the handshake sampled on the rising edge before it.
  logic beat_taken = 1'b0;

  always @(posedge clk)
    beat_taken <= cov_valid && cov_ready;

  task automatic send_beat(input logic [63:0] data, input logic last);
    while ($urandom_range(99) >= valid_percent)
      @(negedge clk);
    cov_valid = 1'b1;
    cov_data  = data;
    cov_last  = last;
    do
      @(negedge clk);
    while (!beat_taken);
    cov_valid = 1'b0;
    cov_data  = {$urandom, $urandom};
    cov_last  = 1'($urandom);
    beats_sent++;
  endtask

  task automatic wait_idle();
    int cycles = 0;
    @(negedge clk);
    while (!(idle && !solver_busy)) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20000)
        $fatal(1, "assembly never became idle");
    end
  endtask

  task automatic run_mbist();
    wait_idle();
    mbist_active = 1'b1;
    mbist_clear  = 1'b1;
    @(negedge clk);
    mbist_clear = 1'b0;
    scramble_memories();
    repeat ($urandom_range(5, 40)) begin
      @(negedge clk);
      if (parse_ready)
        fail("in_ready high during MBIST");
      if (cov_ready)
        fail("cov_ready high during MBIST");
    end
    mbist_active = 1'b0;
  endtask

  task automatic run_commands();
    string       keyword;
    logic [63:0] data;
    int          last;
    int          config_index;
    logic [31:0] value;
    int          count;

    foreach (lines[index]) begin
      count = $sscanf(lines[index], "%s", keyword);
      if (keyword == "beat") begin
        count = $sscanf(lines[index], "beat %h %d", data, last);
        send_beat(data, 1'(last));
      end else if (keyword == "cfg") begin
        count = $sscanf(lines[index], "cfg %d %h", config_index, value);
        wait_idle();
        cfg_solve[32*config_index +: 32] = value;
      end else if (keyword == "mbist") begin
        run_mbist();
      end else if (keyword == "clear") begin
        wait_idle();
        error_clear = 1'b1;
        @(negedge clk);
        error_clear = 1'b0;
      end else if (keyword == "check_errors") begin
        count = $sscanf(lines[index], "check_errors %h", value);
        wait_idle();
        checks++;
        if (error_count !== value[15:0])
          fail($sformatf("error_count %04h, expected %04h", error_count, value[15:0]));
      end else if (keyword == "check_kernel_valid") begin
        count = $sscanf(lines[index], "check_kernel_valid %d", value);
        wait_idle();
        checks++;
        if (kernel_valid !== value[0])
          fail($sformatf("kernel_valid %0b, expected %0b", kernel_valid, value[0]));
      end else begin
        $fatal(1, "unknown case line: %s", lines[index]);
      end
    end
    wait_idle();
  endtask

  // Solver stand-in: checks the outcome at solve_start, then stays busy a while
  logic [24*32-1:0] held_lags;
  logic [7:0]       held_exponent;
  int               busy_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && solve_start) begin
      checks++;
      if (solver_busy)
        fail("solve_start while busy");
      if (expect_config.size() == 0) begin
        fail("solve_start without an expected solve");
      end else begin
        if (solve_config !== expect_config[0])
          fail($sformatf("solve %0d: config %0d, expected %0d", solves_seen, solve_config,
                         expect_config[0]));
        if (lag_exponent !== expect_exponent[0])
          fail($sformatf("solve %0d: lag exponent %02h, expected %02h", solves_seen, lag_exponent,
                         expect_exponent[0]));
        for (int lag = 0; lag < 24; lag++)
          if (lag_table[32*lag +: 32] !== expect_lags[0][32*lag +: 32])
            fail($sformatf("solve %0d: lag %0d is %08h, expected %08h", solves_seen, lag,
                           lag_table[32*lag +: 32], expect_lags[0][32*lag +: 32]));
        for (int entry = 0; entry < expect_xcorr_count[0]; entry++) begin
          int address;
          address = xcorr_address[expect_xcorr_first[0] + entry];
          if (xcorr_memory[address] !== xcorr_value[expect_xcorr_first[0] + entry])
            fail($sformatf("solve %0d: xcorr word %0d is %016h, expected %016h", solves_seen,
                           address, xcorr_memory[address],
                           xcorr_value[expect_xcorr_first[0] + entry]));
        end
        void'(expect_config.pop_front());
        void'(expect_exponent.pop_front());
        void'(expect_lags.pop_front());
        void'(expect_xcorr_first.pop_front());
        void'(expect_xcorr_count.pop_front());
      end
      solves_seen++;
      held_lags     = lag_table;
      held_exponent = lag_exponent;
      busy_cycles   = $urandom_range(1, 60);
      solver_busy  <= 1'b1;
    end else if (solver_busy) begin
      if (lag_table !== held_lags || lag_exponent !== held_exponent)
        fail("lag table changed while busy");
      if (parse_ready)
        fail("in_ready high while busy");
      if (cov_ready)
        fail("cov_ready high while busy");
      busy_cycles--;
      if (busy_cycles == 0)
        solver_busy <= 1'b0;
    end
  end

  // The buffer never takes a beat in reset, and never drops or repeats one
  int accepted = 0;
  int delivered = 0;

  always @(posedge clk) begin
    if (rst_n && cov_valid && cov_ready)
      accepted++;
    if (rst_n && parse_valid && parse_ready)
      delivered++;
  end

  initial begin
    string path;

    if (!$value$plusargs("case=%s", path))
      $fatal(1, "no +case= given");
    void'($value$plusargs("valid_percent=%d", valid_percent));
    cfg_solve = '0;
    scramble_memories();
    load_case(path);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    run_commands();

    if (solves_seen != solves_expected)
      fail($sformatf("%0d solves started, %0d expected", solves_seen, solves_expected));
    if (accepted != beats_sent || delivered != beats_sent)
      fail($sformatf("%0d beats sent, %0d accepted, %0d delivered", beats_sent, accepted, delivered));
    $display("%s: %0d beats, %0d solves, %0d checks", path, beats_sent, solves_seen, checks);
    if (failures == 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("0 passed, 1 failed (%0d mismatches)", failures);
      $fatal(1, "mismatches");
    end
  end

endmodule
