// March C- test of the ten macros in parallel on the core clock: up(w0),
// up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0) over 256 addresses
// with solid data, one operation per cycle, the 128-word macros idle in the
// upper half. A rising edge of the TAP's run bit starts a test when the core
// is idle and is refused otherwise. Status goes back to tck through
// synchronizers; done rises only after the other fields have settled and
// falls before they change.
module mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run_tck,
  output logic [12:0]      status_tck,
  input  logic             tck,
  input  logic             trst_n,
  input  logic             core_idle,
  output logic             active,
  output logic             clear,
  output logic [9:0]       mem_ce,
  output logic [9:0]       mem_we,
  output logic [7:0]       mem_addr,
  output logic [63:0]      mem_wdata,
  input  logic [9:0][63:0] mem_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    MARCH,
    FINISH
  } mbist_state_t;

  localparam logic [9:0] SMALL_MACROS = 10'b11_1000_0000;

  mbist_state_t state;
  logic         run_sync;
  logic         run_previous;
  logic         start_request;
  logic [2:0]   element;
  logic         second_op;
  logic [7:0]   address;
  logic         descending;
  logic         two_ops;
  logic         op_read;
  logic         op_value;
  logic         last_address;
  logic         last_op;
  logic [2:0]   drain;
  logic         done;
  logic         pass;
  logic         refused;
  logic [9:0]   fail_map;

  // Start request. The synchronizer and the edge detector keep running in
  // reset, so a run bit left high through a core reset starts nothing.
  sync_2ff u_run_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (run_tck),
    .q     (run_sync)
  );

  always_ff @(posedge clk) begin
    run_previous <= run_sync;
  end

  assign start_request = run_sync & ~run_previous;

  // March element decode
  assign two_ops      = element != 3'd0 && element != 3'd5;
  assign descending   = element == 3'd3 || element == 3'd4;
  assign op_read      = element != 3'd0 && !second_op;
  assign op_value     = op_read ? element == 3'd2 || element == 3'd4 : element == 3'd1 || element == 3'd3;
  assign last_address = descending ? address == 8'h00 : address == 8'hFF;
  assign last_op      = two_ops ? second_op : 1'b1;

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      active    <= 1'b0;
      clear     <= 1'b0;
      done      <= 1'b0;
      element   <= '0;
      second_op <= 1'b0;
      address   <= '0;
      drain     <= '0;

      // The status fields clear a cycle after done, as after an accepted
      // request, so that the tck side never pairs done with cleared fields.
      // The core reset lasts at least two clk edges.
      if (!done) begin
        pass    <= 1'b0;
        refused <= 1'b0;
      end
    end else begin
      clear <= 1'b0;

      case (state)
        IDLE: begin
          if (start_request && core_idle) begin
            state  <= START;
            active <= 1'b1;
            clear  <= 1'b1;
            done   <= 1'b0;
          end
        end
        START: begin
          state     <= MARCH;
          refused   <= 1'b0;
          pass      <= 1'b0;
          element   <= '0;
          second_op <= 1'b0;
          address   <= '0;
        end
        MARCH: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              state <= FINISH;
              drain <= '0;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'h00;
            end
          end
        end
        FINISH: begin
          drain <= drain + 3'd1;
          if (drain == 3'd4) begin
            pass <= fail_map == '0;
          end
          if (drain == 3'd5) begin
            done   <= 1'b1;
            active <= 1'b0;
            state  <= IDLE;
          end
        end
      endcase

      // A request is refused while the core is busy or a test runs. An
      // accepted one clears the flag a cycle after done falls.
      if (start_request && (state != IDLE || !core_idle)) begin
        refused <= 1'b1;
      end
    end
  end

  // Macro access, registered toward the wrappers
  logic       issue;
  logic       check_read;
  logic       check_value;
  logic [9:0] compare_ce;
  logic       compare_value;
  logic [9:0] solid_ones;
  logic [9:0] solid_zeros;
  logic [9:0] flag_ce;
  logic       flag_value;
  logic [9:0] mismatch;

  assign issue = state == MARCH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce      <= '0;
      mem_we      <= '0;
      mem_addr    <= '0;
      mem_wdata   <= '0;
      check_read  <= 1'b0;
      check_value <= 1'b0;
    end else begin
      mem_ce      <= {10{issue}} & ~(SMALL_MACROS & {10{address[7]}});
      mem_we      <= {10{issue & ~op_read}} & ~(SMALL_MACROS & {10{address[7]}});
      mem_addr    <= address;
      mem_wdata   <= {64{op_value}};
      check_read  <= issue & op_read;
      check_value <= op_value;
    end
  end

  // Compare. The read data is first reduced to all-ones and all-zeros flags
  // per macro and registered, so that each reduction is placed at its own
  // macro and only one bit per flag crosses the die to the fail map.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 10; m++) begin
      solid_ones[m]  <= &mem_rdata[m];
      solid_zeros[m] <= ~|mem_rdata[m];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_ce    <= '0;
      compare_value <= 1'b0;
      flag_ce       <= '0;
      flag_value    <= 1'b0;
      mismatch      <= '0;
      if (!done) begin
        fail_map <= '0;
      end
    end else begin
      compare_ce    <= mem_ce & {10{check_read}};
      compare_value <= check_value;
      flag_ce       <= compare_ce;
      flag_value    <= compare_value;
      mismatch      <= flag_ce & ~(flag_value ? solid_ones : solid_zeros);
      if (state == START) begin
        fail_map <= '0;
      end else begin
        fail_map <= fail_map | mismatch;
      end
    end
  end

  // Status toward the TAP
  sync_2ff #(
    .WIDTH       (13),
    .ASYNC_RESET (1'b1)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({fail_map, refused, pass, done}),
    .q     (status_tck)
  );

endmodule
