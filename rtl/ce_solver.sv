// ce_solver top: covariance link in, Wiener taps out, ring and TAP on the side.
// All core units run on the group clocks of clock_control. The flow moves each
// scan flop onto its placement group's clock; in the RTL every core register
// sits on group clock 0.

module ce_solver #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cov_valid,
  output logic         cov_ready,
  input  logic [63:0]  cov_data,
  input  logic         cov_last,

  output logic         tap_valid,
  input  logic         tap_ready,
  output logic [127:0] tap_data,
  output logic         tap_last,
  output logic [7:0]   tap_exponent,
  output logic [2:0]   tap_config,
  output logic [3:0]   tap_output,
  output logic [1:0]   tap_status,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [4:0]   ring_block_id,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  input  logic         jtag_tck,
  input  logic         jtag_trst_n,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  output logic         jtag_tdo_en,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clocks and test mode
  logic       core_clk;
  logic [3:0] group_clk;
  logic       test_mode_tck;
  logic [3:0] group_enable_tck;
  logic       test_mode;
  logic       core_rst_n;
  logic       ring_core_rst_n;

  clock_control u_clock_control (
    .clk              (clk),
    .tck              (jtag_tck),
    .trst_n           (jtag_trst_n),
    .test_mode_tck    (test_mode_tck),
    .group_enable_tck (group_enable_tck),
    .scan_en          (scan_en),
    .group_clk        (group_clk),
    .test_mode        (test_mode)
  );

  assign core_clk = group_clk[0];

  // Core reset, released on the core clock and held off in scan mode
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Scan ports: the chains are stitched in the flow, the gates stay here
  logic [15:0] scan_chain_in;
  logic [15:0] scan_chain_out;

  assign scan_chain_in  = scan_in & {16{test_mode}};
  assign scan_chain_out = '0;
  assign scan_out       = scan_chain_out & {16{test_mode}};

  // Configuration registers on the ring
  logic [8*32-1:0] cfg_solve;
  logic            cfg_clear_warm;
  logic [31:0]     status_word;
  logic [15:0]     solve_count;
  logic [15:0]     error_count;
  logic [15:0]     breakdown_count;
  logic            error_clear;

  // Revision, read in IDCODE and INFO
  logic [3:0] revision;

  metal_revision u_revision (
    .value (revision)
  );

  ring_if u_ring_if (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_block_id   (ring_block_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (core_clk),
    .core_rst_n      (core_rst_n),
    .lanes           (4'(LANES)),
    .revision        (revision),
    .status_word     (status_word),
    .solve_count     (solve_count),
    .error_count     (error_count),
    .breakdown_count (breakdown_count),
    .error_clear     (error_clear),
    .cfg_solve       (cfg_solve),
    .cfg_clear_warm  (cfg_clear_warm)
  );

  // TAP
  logic        mbist_run_tck;
  logic [12:0] mbist_status_tck;

  jtag_tap u_jtag_tap (
    .tck              (jtag_tck),
    .trst_n           (jtag_trst_n),
    .tms              (jtag_tms),
    .tdi              (jtag_tdi),
    .tdo              (jtag_tdo),
    .tdo_en           (jtag_tdo_en),
    .test_mode        (test_mode_tck),
    .group_enable     (group_enable_tck),
    .mbist_run        (mbist_run_tck),
    .mbist_status     (mbist_status_tck),
    .revision         (revision)
  );

  // Memory BIST
  logic        core_idle;
  logic        mbist_active;
  logic        mbist_clear;
  logic [9:0]  mbist_ce;
  logic [9:0]  mbist_we;
  logic [7:0]  mbist_addr;
  logic [63:0] mbist_wdata;
  logic [9:0][63:0] mbist_rdata;

  mbist u_mbist (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .run_tck      (mbist_run_tck),
    .status_tck   (mbist_status_tck),
    .tck          (jtag_tck),
    .trst_n       (jtag_trst_n),
    .core_idle    (core_idle),
    .active       (mbist_active),
    .clear        (mbist_clear),
    .mem_ce       (mbist_ce),
    .mem_we       (mbist_we),
    .mem_addr     (mbist_addr),
    .mem_wdata    (mbist_wdata),
    .mem_rdata    (mbist_rdata)
  );

  // Covariance input and assembly
  logic        cov_ready_int;
  logic        parse_valid;
  logic        parse_ready;
  logic [63:0] parse_data;
  logic        parse_last;
  logic        front_idle;
  logic        solver_busy;
  logic        solve_start;
  logic [2:0]  solve_config;
  logic [24*32-1:0] lag_table;
  logic [7:0]  lag_exponent;
  logic        asm_xcorr_ce;
  logic        asm_xcorr_we;
  logic [7:0]  asm_xcorr_addr;
  logic [63:0] asm_xcorr_wdata;
  logic        kernel_ce;
  logic        kernel_we;
  logic [6:0]  kernel_addr;
  logic [63:0] kernel_wdata;
  logic [63:0] kernel_rdata;
  logic [63:0] xcorr_rdata;

  cov_in u_cov_in (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .cov_valid    (cov_valid),
    .cov_ready    (cov_ready_int),
    .cov_data     (cov_data),
    .cov_last     (cov_last),
    .out_valid    (parse_valid),
    .out_ready    (parse_ready),
    .out_data     (parse_data),
    .out_last     (parse_last)
  );

  // A beat is never taken in reset: ready falls with the reset itself
  assign cov_ready = cov_ready_int & core_rst_n;

  cov_assembly u_cov_assembly (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .in_valid      (parse_valid),
    .in_ready      (parse_ready),
    .in_data       (parse_data),
    .in_last       (parse_last),
    .cfg_solve     (cfg_solve),
    .solver_busy   (solver_busy),
    .mbist_active  (mbist_active),
    .mbist_clear   (mbist_clear),
    .idle          (front_idle),
    .solve_start   (solve_start),
    .solve_config  (solve_config),
    .lag_table     (lag_table),
    .lag_exponent  (lag_exponent),
    .error_count   (error_count),
    .error_clear   (error_clear),
    .kernel_valid  (status_word[1]),
    .xcorr_ce      (asm_xcorr_ce),
    .xcorr_we      (asm_xcorr_we),
    .xcorr_addr    (asm_xcorr_addr),
    .xcorr_wdata   (asm_xcorr_wdata),
    .kernel_ce     (kernel_ce),
    .kernel_we     (kernel_we),
    .kernel_addr   (kernel_addr),
    .kernel_wdata  (kernel_wdata),
    .kernel_rdata  (kernel_rdata)
  );

  // Solver core: sequencer, lanes, scalar loop, update and tap output
  logic        sol_xcorr_ce;
  logic        sol_xcorr_we;
  logic [7:0]  sol_xcorr_addr;
  logic [63:0] sol_xcorr_wdata;
  logic [5:0]  ws_ce;
  logic [5:0]  ws_we;
  logic [7:0]  ws_addr;
  logic [63:0] ws_wdata;
  logic [5:0][63:0] ws_rdata;
  logic [1:0]  work_ren;
  logic [1:0][6:0]  work_raddr;
  logic [1:0][63:0] work_rdata;
  logic [1:0]  work_wen;
  logic [1:0][6:0]  work_waddr;
  logic [1:0][63:0] work_wdata;
  logic        tap_valid_int;
  logic        solver_idle;

  solver_core #(
    .LANES (LANES)
  ) u_solver_core (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .solve_start     (solve_start),
    .solve_config    (solve_config),
    .cfg_solve       (cfg_solve),
    .cfg_clear_warm  (cfg_clear_warm),
    .mbist_clear     (mbist_clear),
    .lag_table       (lag_table),
    .lag_exponent    (lag_exponent),
    .busy            (solver_busy),
    .idle            (solver_idle),
    .solve_count     (solve_count),
    .breakdown_count (breakdown_count),
    .error_clear     (error_clear),
    .xcorr_ce        (sol_xcorr_ce),
    .xcorr_we        (sol_xcorr_we),
    .xcorr_addr      (sol_xcorr_addr),
    .xcorr_wdata     (sol_xcorr_wdata),
    .xcorr_rdata     (xcorr_rdata),
    .ws_ce           (ws_ce),
    .ws_we           (ws_we),
    .ws_addr         (ws_addr),
    .ws_wdata        (ws_wdata),
    .ws_rdata        (ws_rdata),
    .work_ren        (work_ren),
    .work_raddr      (work_raddr),
    .work_rdata      (work_rdata),
    .work_wen        (work_wen),
    .work_waddr      (work_waddr),
    .work_wdata      (work_wdata),
    .tap_valid       (tap_valid_int),
    .tap_ready       (tap_ready),
    .tap_data        (tap_data),
    .tap_last        (tap_last),
    .tap_exponent    (tap_exponent),
    .tap_config      (tap_config),
    .tap_output      (tap_output),
    .tap_status      (tap_status)
  );

  assign tap_valid = tap_valid_int & core_rst_n;

  assign core_idle = front_idle & solver_idle;

  // Status word for the ring
  assign status_word[0]    = solver_busy;
  assign status_word[2]    = mbist_active;
  assign status_word[3]    = ~front_idle;
  assign status_word[31:4] = '0;

  // The assembly writes xcorr_ram between solves; the solver owns it during one
  logic        xcorr_ce;
  logic        xcorr_we;
  logic [7:0]  xcorr_addr;
  logic [63:0] xcorr_wdata;

  assign xcorr_ce    = solver_busy ? sol_xcorr_ce    : asm_xcorr_ce;
  assign xcorr_we    = solver_busy ? sol_xcorr_we    : asm_xcorr_we;
  assign xcorr_addr  = solver_busy ? sol_xcorr_addr  : asm_xcorr_addr;
  assign xcorr_wdata = solver_busy ? sol_xcorr_wdata : asm_xcorr_wdata;

  // Memories
  for (genvar bank = 0; bank < 6; bank++) begin : g_ws
    sram_256x64 u_ws_bank (
      .clk          (core_clk),
      .test_mode    (test_mode),
      .ce           (ws_ce[bank]),
      .we           (ws_we[bank]),
      .addr         (ws_addr),
      .wdata        (ws_wdata),
      .rdata        (ws_rdata[bank]),
      .mbist_active (mbist_active),
      .mbist_ce     (mbist_ce[bank]),
      .mbist_we     (mbist_we[bank]),
      .mbist_addr   (mbist_addr),
      .mbist_wdata  (mbist_wdata),
      .mbist_rdata  (mbist_rdata[bank])
    );
  end

  sram_256x64 u_xcorr_ram (
    .clk          (core_clk),
    .test_mode    (test_mode),
    .ce           (xcorr_ce),
    .we           (xcorr_we),
    .addr         (xcorr_addr),
    .wdata        (xcorr_wdata),
    .rdata        (xcorr_rdata),
    .mbist_active (mbist_active),
    .mbist_ce     (mbist_ce[6]),
    .mbist_we     (mbist_we[6]),
    .mbist_addr   (mbist_addr),
    .mbist_wdata  (mbist_wdata),
    .mbist_rdata  (mbist_rdata[6])
  );

  sram_128x64 u_kernel_ram (
    .clk          (core_clk),
    .test_mode    (test_mode),
    .ce           (kernel_ce),
    .we           (kernel_we),
    .addr         (kernel_addr),
    .wdata        (kernel_wdata),
    .rdata        (kernel_rdata),
    .mbist_active (mbist_active),
    .mbist_ce     (mbist_ce[7]),
    .mbist_we     (mbist_we[7]),
    .mbist_addr   (mbist_addr[6:0]),
    .mbist_wdata  (mbist_wdata),
    .mbist_rdata  (mbist_rdata[7])
  );

  for (genvar ram = 0; ram < 2; ram++) begin : g_work
    regfile_128x64 u_work_ram (
      .clk          (core_clk),
      .test_mode    (test_mode),
      .ren          (work_ren[ram]),
      .raddr        (work_raddr[ram]),
      .rdata        (work_rdata[ram]),
      .wen          (work_wen[ram]),
      .waddr        (work_waddr[ram]),
      .wdata        (work_wdata[ram]),
      .mbist_active (mbist_active),
      .mbist_ce     (mbist_ce[8+ram]),
      .mbist_we     (mbist_we[8+ram]),
      .mbist_addr   (mbist_addr[6:0]),
      .mbist_wdata  (mbist_wdata),
      .mbist_rdata  (mbist_rdata[8+ram])
    );
  end

endmodule
