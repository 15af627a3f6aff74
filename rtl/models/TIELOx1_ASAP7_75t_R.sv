// Behavioural model of the ASAP7 TIELOx1 cell for RTL simulation
module TIELOx1_ASAP7_75t_R (
  output logic L
);

  assign L = 1'b0;

endmodule
