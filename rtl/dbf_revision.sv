// ============================================================================
// dbf_revision.sv
// Metal-programmable revision field of the ID register
// ============================================================================

module dbf_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  // Each bit has a tie-high and a tie-low cell of its own, side by side. The
  // bit reads the one that VALUE selects and the other stays open, so a
  // metal-only change can move any bit to the other cell.
  for (genvar b = 0; b < 8; b++) begin : gen_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision[b] = VALUE[b] ? high : low;
  end

endmodule
