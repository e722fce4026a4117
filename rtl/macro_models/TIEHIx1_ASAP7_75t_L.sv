// Behavioural model of the kit's tie-high cell, for simulation only.
module TIEHIx1_ASAP7_75t_L (
  output logic H
);

  assign H = 1'b1;

endmodule
