// Root clock selection and the four scan group clock gates. In functional
// mode clk reaches every group through open gates. In test mode the root
// switches to tck and a phase counter on the falling edge of tck sets the gate
// enables for the next rising edge: a shift frame pulses group g at phase g, a
// capture frame pulses every enabled group at phase 0, and scan_en chooses the
// kind of frame on the falling edge after phase 3.
module clock_control (
  input  logic       clk,
  input  logic       tck,
  input  logic       trst_n,
  input  logic       test_mode_tck,
  input  logic [3:0] group_enable_tck,
  input  logic       scan_en,
  output logic [3:0] group_clk,
  output logic       test_mode
);

  logic       root_clk;
  logic       tck_granted;
  logic       running;
  logic       shift_frame;
  logic [1:0] phase;
  logic [3:0] gate_enable;

  clock_mux u_root_mux (
    .clk0         (clk),
    .clk1         (tck),
    .rst1_n       (trst_n),
    .select       (test_mode_tck),
    .clk_out      (root_clk),
    .clk1_granted (tck_granted)
  );

  // Frame sequencer. phase holds the phase of the next rising edge of tck.
  // While the root still switches over, the enables keep their value so that
  // no gate changes under a running clk.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      running     <= 1'b0;
      shift_frame <= 1'b0;
      phase       <= 2'd0;
      gate_enable <= 4'b1111;
    end else if (!tck_granted) begin
      running <= 1'b0;
      phase   <= 2'd0;
      if (!test_mode_tck) begin
        gate_enable <= 4'b1111;
      end
    end else if (!running || phase == 2'd3) begin
      running     <= 1'b1;
      shift_frame <= scan_en;
      phase       <= 2'd0;
      gate_enable <= scan_en ? (group_enable_tck & 4'b0001) : group_enable_tck;
    end else begin
      phase       <= phase + 2'd1;
      gate_enable <= shift_frame ? (group_enable_tck & (4'b0001 << (phase + 2'd1))) : 4'b0000;
    end
  end

  // Group gates
  for (genvar group = 0; group < 4; group++) begin : g_group
    clock_gate u_group_gate (
      .clk         (root_clk),
      .enable      (gate_enable[group]),
      .test_enable (1'b0),
      .gated_clk   (group_clk[group])
    );
  end

  assign test_mode = test_mode_tck;

endmodule
