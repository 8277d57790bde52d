// Revision byte from tie cells, each paired with a spare tie cell of the other polarity.
module rsw_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  // A metal-only ECO changes a bit by moving its read wires from u_tie to u_other. Both cells
  // carry keep, because synthesis drops a cell whose output is open, as u_other's is.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    if (VALUE[i]) begin : g_pair
      (* keep *) sg13g2_tiehi u_tie (
        .L_HI (revision[i])
      );

      (* keep *) sg13g2_tielo u_other (
        .L_LO ()
      );
    end else begin : g_pair
      (* keep *) sg13g2_tielo u_tie (
        .L_LO (revision[i])
      );

      (* keep *) sg13g2_tiehi u_other (
        .L_HI ()
      );
    end
  end

endmodule
