// Tap output: packs the write-back's words two to a beat into a six-beat
// queue whose head drives the link straight from registers. The sequencer
// starts a write-back only when the queue is empty, so the beats of one
// output are always contiguous and a push never meets a full queue.
module tap_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   n,

  input  logic         push,
  input  logic [3:0]   push_index,
  input  logic [63:0]  push_word,
  input  logic [7:0]   push_exponent,
  input  logic [2:0]   push_config,
  input  logic [3:0]   push_output,
  input  logic [1:0]   push_status,
  output logic         empty,

  output logic         tap_valid,
  input  logic         tap_ready,
  output logic [127:0] tap_data,
  output logic         tap_last,
  output logic [7:0]   tap_exponent,
  output logic [2:0]   tap_config,
  output logic [3:0]   tap_output,
  output logic [1:0]   tap_status
);

  localparam int DEPTH = 6;
  localparam int ENTRY = 128 + 1 + 8 + 3 + 4 + 2;

  logic [3:0]       beats;
  logic [63:0]      low_word;
  logic             enqueue;
  logic [ENTRY-1:0] new_entry;
  logic [ENTRY-1:0] entry [DEPTH];
  logic [2:0]       count;
  logic             pop;

  always_ff @(posedge clk) begin
    beats <= 4'((n + 5'd3) >> 2);
  end

  assign enqueue = push && push_index[0] && (push_index[3:1] < beats[2:0]);
  assign pop     = tap_valid && tap_ready;

  always_ff @(posedge clk) begin
    if (push && !push_index[0]) begin
      low_word <= push_word;
    end
  end

  assign new_entry = {push_status, push_output, push_config, push_exponent,
                      push_index[3:1] == beats[2:0] - 3'd1, push_word, low_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count + (enqueue ? 3'd1 : 3'd0) - (pop ? 3'd1 : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (enqueue && 3'(k) == count - (pop ? 3'd1 : 3'd0)) begin
        entry[k] <= new_entry;
      end else if (pop && k < DEPTH - 1) begin
        entry[k] <= entry[k+1];
      end
    end
  end

  assign empty        = count == 3'd0;
  assign tap_valid    = !empty;
  assign tap_data     = entry[0][127:0];
  assign tap_last     = tap_valid && entry[0][128];
  assign tap_exponent = entry[0][136:129];
  assign tap_config   = entry[0][139:137];
  assign tap_output   = entry[0][143:140];
  assign tap_status   = entry[0][145:144];

endmodule
