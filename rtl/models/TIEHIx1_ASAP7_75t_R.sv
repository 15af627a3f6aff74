// Behavioural model of the ASAP7 TIEHIx1 cell for RTL simulation
module TIEHIx1_ASAP7_75t_R (
  output logic H
);

  assign H = 1'b1;

endmodule
