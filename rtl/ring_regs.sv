// Configuration and status registers on the core clock, accessed from the
// ring stage by a four-phase request/acknowledge handshake. The request and
// its address and data are held by the ring side until the acknowledge is seen.
module ring_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            request,
  input  logic            request_read,
  input  logic [7:0]      request_address,
  input  logic [29:0]     request_data,
  output logic            acknowledge,
  output logic [31:0]     read_data,
  input  logic [3:0]      lanes,
  input  logic [3:0]      revision,
  input  logic [31:0]     status_word,
  input  logic [15:0]     solve_count,
  input  logic [15:0]     error_count,
  input  logic [15:0]     breakdown_count,
  output logic            error_clear,
  output logic [8*32-1:0] cfg_solve,
  output logic            cfg_clear_warm
);

  localparam logic [7:0]  ADDR_INFO        = 8'h00;
  localparam logic [7:0]  ADDR_STATUS      = 8'h01;
  localparam logic [7:0]  ADDR_SOLVE_COUNT = 8'h02;
  localparam logic [7:0]  ADDR_ERROR_COUNT = 8'h03;
  localparam logic [7:0]  ADDR_BREAKDOWN   = 8'h04;
  localparam logic [7:0]  ADDR_CONTROL     = 8'h05;
  // N = 24, M = 16, cap = 6, t = 0, w = 16, d = 0, f = 0, warm = 1
  localparam logic [29:0] CONFIG_RESET     = 30'h2100_1A18;

  logic        request_sync;
  logic        access;
  logic        write;
  logic        config_hit;
  logic [2:0]  config_index;
  logic [29:0] config_q [8];
  logic [31:0] read_mux;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Handshake: one access on the rising edge of the synchronized request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign access       = request_sync & ~acknowledge;
  assign write        = access & ~request_read;
  assign config_hit   = request_address[7:3] == 5'b00010;
  assign config_index = request_address[2:0];

  // Writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        config_q[c] <= CONFIG_RESET;
      end
    end else if (write && config_hit) begin
      config_q[config_index] <= request_data[29:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_clear    <= 1'b0;
      cfg_clear_warm <= 1'b0;
    end else begin
      error_clear    <= write && request_address == ADDR_ERROR_COUNT;
      cfg_clear_warm <= write && request_address == ADDR_CONTROL && request_data[0];
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_cfg
    assign cfg_solve[32*c +: 32] = {2'b00, config_q[c]};
  end

  // Reads
  always_comb begin
    read_mux = '0;
    if (config_hit) begin
      read_mux = {2'b00, config_q[config_index]};
    end else begin
      case (request_address)
        ADDR_INFO:        read_mux = {20'b0, lanes, 4'b0000, revision};
        ADDR_STATUS:      read_mux = status_word;
        ADDR_SOLVE_COUNT: read_mux = {16'b0, solve_count};
        ADDR_ERROR_COUNT: read_mux = {16'b0, error_count};
        ADDR_BREAKDOWN:   read_mux = {16'b0, breakdown_count};
        default:          read_mux = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access && request_read) begin
      read_data <= read_mux;
    end
  end

endmodule
