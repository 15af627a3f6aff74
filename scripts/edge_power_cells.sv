// Scan flop and clock gate models for the edge power simulation

// QN takes !SI in shift and !D otherwise, on the rising edge (SDFH) or the
// falling edge (SDFL)
`define EDGE_POWER_SCAN_FLOP(NAME, EDGE) \
module NAME (input CLK, input D, input SE, input SI, output reg QN); \
  always @(EDGE CLK) QN <= SE ? !SI : !D; \
endmodule

// Latch-based clock gate, open while CLK is low
`define EDGE_POWER_CLOCK_GATE(NAME) \
module NAME (input CLK, input ENA, input SE, output GCLK); \
  logic open; \
  always_latch if (!CLK) open = ENA | SE; \
  assign GCLK = CLK & open; \
endmodule
