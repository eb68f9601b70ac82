// Metal revision field from tie-cell pairs.
// Every bit has a tie-high and a tie-low cell side by side, and the bit's net joins
// the one that REVISION selects while the other cell's output stays open. A metal
// change moves that connection to the other cell, so the field follows a metal ECO
// without new cells.
module fec_revision #(
  parameter logic [7:0] REVISION = 8'h00
) (
  output logic [7:0] revision
);

  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    assign revision[i] = REVISION[i] ? high : low;
  end

endmodule
