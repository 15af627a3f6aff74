// Glitch-free clock multiplexer. Each input has an enable flop on its own
// falling edge, set only after the other side's enable is seen low through a
// two-flop synchronizer, so the output is low while the selection changes.
// Side 0 needs no reset: it turns itself on within three clk0 cycles once
// side 1 is off, which the reset of side 1 guarantees.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic rst1_n,
  input  logic select,
  output logic clk_out,
  output logic clk1_granted
);

  logic select_clk0;
  logic off1_clk0;
  logic enable0;
  logic off0_clk1;
  logic enable1;

  // Side 0
  sync_2ff #(
    .WIDTH (2)
  ) u_sync0 (
    .clk   (clk0),
    .rst_n (1'b1),
    .d     ({select, ~enable1}),
    .q     ({select_clk0, off1_clk0})
  );

  always_ff @(negedge clk0) begin
    enable0 <= ~select_clk0 & off1_clk0;
  end

  // Side 1
  sync_2ff #(
    .WIDTH       (1),
    .ASYNC_RESET (1'b1)
  ) u_sync1 (
    .clk   (clk1),
    .rst_n (rst1_n),
    .d     (~enable0),
    .q     (off0_clk1)
  );

  assign clk1_granted = select & off0_clk1;

  always_ff @(negedge clk1 or negedge rst1_n) begin
    if (!rst1_n) begin
      enable1 <= 1'b0;
    end else begin
      enable1 <= clk1_granted;
    end
  end

  // Output gate. Timing constraints select the path by case analysis on A2
  // (clk0 side) or B2 (clk1 side) of this cell.
  AO22x2_ASAP7_75t_R u_output (
    .A1 (clk0),
    .A2 (enable0),
    .B1 (clk1),
    .B2 (enable1),
    .Y  (clk_out)
  );

endmodule
