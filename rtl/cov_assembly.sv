// Covariance message parser and lag table. A solve message shifts its
// measured lags into the lag table, one entry a cycle, then starts lag_blend,
// which mixes in the kernel terms while the b vectors and their exponents
// go to xcorr_ram.
// solve_start follows the last beat once the blend is done. A kernel load
// message fills kernel_ram. Malformed messages are dropped up to cov_last
// and counted in error_count.

module cov_assembly (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [63:0]      in_data,
  input  logic             in_last,

  input  logic [8*32-1:0]  cfg_solve,
  input  logic             solver_busy,
  input  logic             mbist_active,
  input  logic             mbist_clear,
  output logic             idle,

  output logic             solve_start,
  output logic [2:0]       solve_config,
  output logic [24*32-1:0] lag_table,
  output logic [7:0]       lag_exponent,

  output logic [15:0]      error_count,
  input  logic             error_clear,
  output logic             kernel_valid,

  output logic             xcorr_ce,
  output logic             xcorr_we,
  output logic [7:0]       xcorr_addr,
  output logic [63:0]      xcorr_wdata,

  output logic             kernel_ce,
  output logic             kernel_we,
  output logic [6:0]       kernel_addr,
  output logic [63:0]      kernel_wdata,
  input  logic [63:0]      kernel_rdata
);

  typedef enum logic [3:0] {
    IDLE,
    LAGS,
    B_EXPONENT,
    B_VECTOR,
    KERNEL,
    DISCARD,
    BLEND_WAIT,
    START,
    WAIT_BUSY
  } state_t;

  localparam logic [1:0] KIND_SOLVE  = 2'd0;
  localparam logic [1:0] KIND_KERNEL = 2'd1;

  state_t      state;
  state_t      state_next;
  logic        beat;
  logic        format_error;
  logic        kernel_error;
  logic        kernel_loaded;
  logic [6:0]  beat_index;
  logic [3:0]  output_index;
  logic        last_word;
  logic        last_output;
  logic        blend_start;
  logic        blend_busy;
  logic        lag_high;

  // Fields of the message in progress
  logic [4:0]  pilots;
  logic [4:0]  weight;
  logic [1:0]  delay_table;
  logic [1:0]  doppler_table;
  logic [15:0] sigma2;
  logic [3:0]  last_word_index;
  logic [3:0]  last_output_index;

  // Header decode
  logic [1:0]  header_kind;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] header_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  header_pilots;
  logic [4:0]  header_outputs;
  logic [4:0]  header_weight;
  logic        header_in_range;

  assign header_kind     = in_data[1:0];
  assign header_cfg      = cfg_solve[32*in_data[4:2] +: 32];
  assign header_pilots   = header_cfg[4:0];
  assign header_outputs  = header_cfg[9:5];
  assign header_weight   = (header_cfg[24:20] > 5'd16) ? 5'd16 : header_cfg[24:20];
  assign header_in_range = (header_pilots >= 5'd1) && (header_pilots <= 5'd24)
                        && (header_outputs >= 5'd1) && (header_outputs <= 5'd16);

  // A blend left running by a dropped message must finish before the next
  // header, because that header may start a kernel load or a new blend.
  // in_ready never waits for in_valid, because cov_in closes the link
  // while in_ready is low.
  assign in_ready = ((state == IDLE && !blend_busy)
                     || (state == LAGS && !lag_high)
                     || state == B_EXPONENT
                     || state == B_VECTOR
                     || state == KERNEL
                     || state == DISCARD)
                  && !solver_busy && !mbist_active;
  assign beat     = in_valid & in_ready;
  assign idle     = state == IDLE && !in_valid && !blend_busy;

  assign last_word   = beat_index[3:0] == last_word_index;
  assign last_output = output_index == last_output_index;

  // Message sequence
  always_comb begin
    state_next    = state;
    format_error  = 1'b0;
    kernel_error  = 1'b0;
    kernel_loaded = 1'b0;
    blend_start   = 1'b0;

    case (state)
      IDLE: begin
        if (beat) begin
          if (header_kind == KIND_SOLVE) begin
            if (!header_in_range) begin
              format_error = 1'b1;
              if (!in_last)
                state_next = DISCARD;
            end else if (!kernel_valid) begin
              kernel_error = 1'b1;
              if (!in_last)
                state_next = DISCARD;
            end else if (in_last) begin
              format_error = 1'b1;
            end else begin
              state_next = LAGS;
            end
          end else if (header_kind == KIND_KERNEL) begin
            if (in_last)
              format_error = 1'b1;
            else
              state_next = KERNEL;
          end else begin
            format_error = 1'b1;
            if (!in_last)
              state_next = DISCARD;
          end
        end
      end

      LAGS: begin
        if (beat) begin
          if (in_last) begin
            format_error = 1'b1;
            state_next   = IDLE;
          end else if (last_word) begin
            state_next = B_EXPONENT;
          end
        end
      end

      B_EXPONENT: begin
        blend_start = lag_high;
        if (beat) begin
          if (in_last) begin
            format_error = 1'b1;
            state_next   = IDLE;
          end else begin
            state_next = B_VECTOR;
          end
        end
      end

      B_VECTOR: begin
        if (beat) begin
          if (last_word && last_output) begin
            if (in_last) begin
              state_next = BLEND_WAIT;
            end else begin
              format_error = 1'b1;
              state_next   = DISCARD;
            end
          end else if (in_last) begin
            format_error = 1'b1;
            state_next   = IDLE;
          end else if (last_word) begin
            state_next = B_EXPONENT;
          end
        end
      end

      KERNEL: begin
        if (beat) begin
          if (beat_index == 7'd127) begin
            if (in_last) begin
              kernel_loaded = 1'b1;
              state_next    = IDLE;
            end else begin
              format_error = 1'b1;
              state_next   = DISCARD;
            end
          end else if (in_last) begin
            format_error = 1'b1;
            state_next   = IDLE;
          end
        end
      end

      DISCARD: begin
        if (beat && in_last)
          state_next = IDLE;
      end

      BLEND_WAIT: begin
        if (!blend_busy)
          state_next = START;
      end

      START: begin
        state_next = WAIT_BUSY;
      end

      WAIT_BUSY: begin
        if (solver_busy)
          state_next = IDLE;
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= IDLE;
    else
      state <= state_next;
  end

  // Beat and output counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index   <= '0;
      output_index <= '0;
    end else if (beat) begin
      if (state == IDLE || (last_word && (state == LAGS || state == B_VECTOR)))
        beat_index <= '0;
      else if (state != B_EXPONENT)
        beat_index <= beat_index + 7'd1;

      if (state == IDLE)
        output_index <= '0;
      else if (state == B_VECTOR && last_word)
        output_index <= output_index + 4'd1;
    end
  end

  // Header fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_config <= '0;
    end else if (state == IDLE && state_next == LAGS) begin
      solve_config <= in_data[4:2];
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && state_next == LAGS) begin
      lag_exponent      <= in_data[15:8];
      sigma2            <= in_data[31:16];
      pilots            <= header_pilots;
      weight            <= header_weight;
      delay_table       <= header_cfg[26:25];
      doppler_table     <= header_cfg[28:27];
      last_output_index <= header_outputs[3:0] - 4'd1;
      last_word_index   <= 4'((header_pilots + 5'd1) >> 1) - 4'd1;
    end
  end

  assign solve_start = state == START;

  // Kernel-valid bit
  always_ff @(posedge clk) begin
    if (!rst_n || mbist_clear)
      kernel_valid <= 1'b0;
    else if (state == IDLE && beat && header_kind == KIND_KERNEL)
      kernel_valid <= 1'b0;
    else if (kernel_loaded)
      kernel_valid <= 1'b1;
  end

  // Error counters, saturating
  logic [7:0] format_count;
  logic [7:0] kernel_count;
  logic [7:0] format_base;
  logic [7:0] kernel_base;

  assign format_base = error_clear ? 8'd0 : format_count;
  assign kernel_base = error_clear ? 8'd0 : kernel_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_count <= '0;
      kernel_count <= '0;
    end else begin
      format_count <= format_base + 8'(format_error && format_base != 8'hff);
      kernel_count <= kernel_base + 8'(kernel_error && kernel_base != 8'hff);
    end
  end

  assign error_count = {kernel_count, format_count};

  // Blend
  logic        blend_read;
  logic [6:0]  blend_address;
  logic        blend_shift;
  logic [31:0] blend_tail;

  lag_blend u_lag_blend (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (blend_start),
    .pilots         (pilots),
    .weight         (weight),
    .delay_table    (delay_table),
    .doppler_table  (doppler_table),
    .sigma2         (sigma2),
    .head           (lag_table[31:0]),
    .shift          (blend_shift),
    .tail           (blend_tail),
    .busy           (blend_busy),
    .kernel_read    (blend_read),
    .kernel_address (blend_address),
    .kernel_rdata   (kernel_rdata)
  );

  // Lag table. A lag beat goes in over two cycles: its low element with
  // the beat, its high element from lag_pending in the next cycle, in which
  // the link is held. The blend starts after that second shift.
  logic        lag_shift;
  logic [31:0] lag_element;
  logic [31:0] lag_pending;

  assign lag_shift   = (state == LAGS && beat) || lag_high;
  assign lag_element = lag_high ? lag_pending : in_data[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      lag_high <= 1'b0;
    else
      lag_high <= state == LAGS && beat;
  end

  always_ff @(posedge clk) begin
    if (state == LAGS && beat)
      lag_pending <= in_data[63:32];
  end

  always_ff @(posedge clk) begin
    if (lag_shift)
      lag_table <= {lag_element, lag_table[24*32-1:32]};
    else if (blend_shift)
      lag_table <= {blend_tail, lag_table[24*32-1:32]};
  end

  // xcorr_ram writes: b_k at 12k + j, exponents at 208 + k/8, byte k%8
  logic [63:0] exponent_word;
  logic [63:0] exponent_next;
  logic [63:0] write_data;
  logic [7:0]  vector_address;
  logic        odd_tail;

  assign exponent_next  = (output_index[2:0] == 3'd0)
                        ? {56'd0, in_data[7:0]}
                        : exponent_word | ({56'd0, in_data[7:0]} << (8 * output_index[2:0]));
  assign vector_address = {1'b0, output_index, 3'b000} + {2'b00, output_index, 2'b00}
                        + {4'b0000, beat_index[3:0]};
  assign odd_tail       = state == B_VECTOR && pilots[0] && last_word;

  always_ff @(posedge clk) begin
    if (state == B_EXPONENT && beat)
      exponent_word <= exponent_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      xcorr_ce <= 1'b0;
    else
      xcorr_ce <= beat && (state == B_EXPONENT || state == B_VECTOR);
  end

  assign xcorr_we = xcorr_ce;

  always_ff @(posedge clk) begin
    xcorr_addr <= (state == B_EXPONENT) ? {7'b1101000, output_index[3]} : vector_address;
  end

  // One write data register serves both RAMs, which are never written together
  always_ff @(posedge clk) begin
    if (state == B_EXPONENT)
      write_data <= exponent_next;
    else
      write_data <= {odd_tail ? 32'd0 : in_data[63:32], in_data[31:0]};
  end

  assign xcorr_wdata  = write_data;
  assign kernel_wdata = write_data;

  // kernel_ram: words of a kernel load, reads for the blend
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kernel_ce <= 1'b0;
      kernel_we <= 1'b0;
    end else begin
      kernel_ce <= (beat && state == KERNEL) || blend_read;
      kernel_we <= beat && state == KERNEL;
    end
  end

  always_ff @(posedge clk) begin
    kernel_addr <= (state == KERNEL) ? beat_index : blend_address;
  end

endmodule
