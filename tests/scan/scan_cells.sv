// Scan flop and clock gate models for the shift testbench

package scan_probe;
  bit armed;
  bit captured[string];
  int edges[string];
  realtime edge_time[string];

  function automatic string plain_name(string path);
    string name = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\") begin
        name = {name, path.substr(i, i)};
      end
    end
    return name;
  endfunction

  function automatic void note_capture(string path, bit value);
    string name = plain_name(path);
    captured[name] = value;
    edges[name] = edges.exists(name) ? edges[name] + 1 : 1;
    edge_time[name] = $realtime;
  endfunction
endpackage

// SDFH: QN takes !SI in shift and !D otherwise. Edges with SE low are
// recorded while the probe is armed, so the testbench can check capture.
`define SCAN_FLOP(NAME) \
module NAME (input CLK, input D, input SE, input SI, output QN); \
  reg state; \
  assign QN = state; \
  always @(posedge CLK) begin \
    state <= SE ? !SI : !D; \
    if (scan_probe::armed && !SE) scan_probe::note_capture($sformatf("%m"), !D); \
  end \
endmodule

// Latch-based clock gate, open while CLK is low
`define SCAN_CLOCK_GATE(NAME) \
module NAME (input CLK, input ENA, input SE, output GCLK); \
  reg open; \
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE; \
  assign GCLK = CLK & open; \
endmodule
