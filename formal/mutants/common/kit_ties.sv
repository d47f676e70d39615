// ============================================================================
// kit_ties.sv
// Tie-cell models for the formal jobs
// ============================================================================

module sg13g2_tiehi (
  output logic L_HI
);

  assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
  output logic L_LO
);

  assign L_LO = 1'b0;

endmodule
