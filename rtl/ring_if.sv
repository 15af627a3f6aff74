// Ring stage. Every frame is registered to ring_out with one ring_clk of
// latency. A request for this block is claimed and queued when the request
// FIFO has room and the core is out of reset; the FIFO head crosses to the
// core registers by a four-phase handshake, and read data goes out in the
// first empty slot after the acknowledge. A ring reset empties the queue but
// lets a raised request finish its handshake, so the head that the core
// reads never moves under it.
module ring_if (
  input  logic            ring_clk,
  input  logic            ring_rst_n,
  input  logic [4:0]      ring_block_id,
  input  logic            ring_in_valid,
  input  logic [47:0]     ring_in_data,
  output logic            ring_out_valid,
  output logic [47:0]     ring_out_data,
  input  logic            clk,
  input  logic            core_rst_n,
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

  localparam int          DEPTH         = 4;
  localparam logic [1:0]  KIND_RESPONSE = 2'd2;

  // Resets in the ring domain
  logic ring_rst_sync_n;
  logic core_rst_ring_n;
  logic queue_rst_n;

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (1'b0),
    .rst_out_n (ring_rst_sync_n)
  );

  reset_sync u_core_reset_ring (
    .clk       (ring_clk),
    .rst_n     (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_ring_n)
  );

  assign queue_rst_n = ring_rst_sync_n & core_rst_ring_n;

  // Frame fields
  logic [1:0]  in_kind;
  logic        in_claimed;
  logic [4:0]  in_block;
  logic        addressed;
  logic        accept;
  logic        insert;

  assign in_kind    = ring_in_data[47:46];
  assign in_claimed = ring_in_data[45];
  assign in_block   = ring_in_data[44:40];

  // Request FIFO: {read, address, data}. Data bits 31:30 are written to no
  // register, so they are not queued.
  logic [38:0]      fifo_entry [DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       fill;
  logic             raise;
  logic             pop;
  logic             request;
  logic             acknowledge_core;
  logic             acknowledge_ring;
  logic             response_pending;
  logic [7:0]       response_address;
  logic [31:0]      response_data;
  logic [31:0]      read_data_core;
  logic [38:0]      head;
  logic             discard_response;

  assign addressed = ring_in_valid & ~in_kind[1] & ~in_claimed & (in_block == ring_block_id);
  assign accept = addressed & (fill != 3'(DEPTH)) & queue_rst_n;
  assign insert = ~ring_in_valid & response_pending;
  assign head   = fifo_entry[read_pointer];
  assign raise  = ~request & (fill != 3'd0) & ~acknowledge_ring & ~response_pending & queue_rst_n;
  assign pop    = request & acknowledge_ring;

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      fifo_entry[write_pointer] <= {in_kind[0], ring_in_data[39:32], ring_in_data[29:0]};
    end
  end

  // Queue pointers. The ring reset acts on ring_clk edges and keeps the entry
  // whose request is up, because the core may still take it after the reset;
  // clearing the read pointer at once would hand the core slot 0 instead.
  always_ff @(posedge ring_clk or negedge core_rst_ring_n) begin
    if (!core_rst_ring_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end

      if (!ring_rst_sync_n) begin
        write_pointer <= read_pointer + 2'(request);
        fill          <= {2'b00, request & ~acknowledge_ring};
      end else begin
        if (accept) begin
          write_pointer <= write_pointer + 2'd1;
        end
        fill <= fill + 3'(accept) - 3'(pop);
      end
    end
  end

  // Handshake with the core. A new request waits for the previous acknowledge
  // to fall and for the response slot to be free. Only the core reset clears
  // the handshake, because the core side keeps its acknowledge through a ring
  // reset and a new request must not meet the old one.
  sync_2ff #(
    .ASYNC_RESET (1'b1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (core_rst_ring_n),
    .d     (acknowledge_core),
    .q     (acknowledge_ring)
  );

  always_ff @(posedge ring_clk or negedge core_rst_ring_n) begin
    if (!core_rst_ring_n) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end else if (acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  // A read raised before a ring reset may still be carried out, but its
  // response is dropped
  always_ff @(posedge ring_clk or negedge queue_rst_n) begin
    if (!queue_rst_n) begin
      discard_response <= 1'b1;
    end else if (raise) begin
      discard_response <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge queue_rst_n) begin
    if (!queue_rst_n) begin
      response_pending <= 1'b0;
      response_address <= '0;
      response_data    <= '0;
    end else if (pop && head[38] && !discard_response) begin
      response_pending <= 1'b1;
      response_address <= head[37:30];
      response_data    <= read_data_core;
    end else if (insert) begin
      response_pending <= 1'b0;
    end
  end

  ring_regs u_ring_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request         (request),
    .request_read    (head[38]),
    .request_address (head[37:30]),
    .request_data    (head[29:0]),
    .acknowledge     (acknowledge_core),
    .read_data       (read_data_core),
    .lanes           (lanes),
    .revision        (revision),
    .status_word     (status_word),
    .solve_count     (solve_count),
    .error_count     (error_count),
    .breakdown_count (breakdown_count),
    .error_clear     (error_clear),
    .cfg_solve       (cfg_solve),
    .cfg_clear_warm  (cfg_clear_warm)
  );

  // Output frame
  logic        out_valid_q;
  logic [47:0] out_data_q;

  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
    end else begin
      out_valid_q <= ring_in_valid | insert;
      if (insert) begin
        out_data_q <= {KIND_RESPONSE, 1'b1, ring_block_id, response_address, response_data};
      end else if (accept) begin
        out_data_q <= {in_kind, 1'b1, ring_in_data[44:0]};
      end else begin
        out_data_q <= ring_in_data;
      end
    end
  end

  // The valid flop is cleared by the synchronizer output without waiting for
  // an edge, so ring_out_valid falls with the ring reset itself
  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;

endmodule
