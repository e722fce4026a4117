// Tie cell of the kit, kept through synthesis so that metal can change the value.
module tie_cell #(
  parameter logic VALUE = 1'b0
) (
  output logic y
);

  if (VALUE) begin : g_high
    (* keep *) TIEHIx1_ASAP7_75t_L u_cell (
      .H (y)
    );
  end else begin : g_low
    (* keep *) TIELOx1_ASAP7_75t_L u_cell (
      .L (y)
    );
  end

endmodule
