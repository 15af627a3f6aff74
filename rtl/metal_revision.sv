// Metal-programmable revision. Each bit is taken from one cell of a
// TIEHI/TIELO pair that stays in the layout, so a later metal-only change
// can move a bit to the other cell of its pair without new base layers.
module metal_revision #(
  parameter logic [3:0] VALUE = 4'h3
) (
  output logic [3:0] value
);

  for (genvar i = 0; i < 4; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_high (.H (high));
    (* keep *) TIELOx1_ASAP7_75t_R u_low  (.L (low));

    assign value[i] = VALUE[i] ? high : low;
  end

endmodule
