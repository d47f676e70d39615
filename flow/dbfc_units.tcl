# ============================================================================
# dbfc_units.tcl
# Unit regions of the compact level
# ============================================================================

# Units by register name, in the order in which they claim logic. The
# multiplier takes its input registers (the sum, twiddle and error stage) so
# that the update loop's edges 3 to 5 stay in one cluster.
set unit_patterns {
  multiplier  {^gen_lane\[\d+\]\.u_lane\.(u_cmul\.|sum_|error_)}
}

# Boxes in um from the core's lower left corner (x0 y0 x1 y1). The centre
# gap runs from x 1588.96 to 2285.60 at full height, and the channel between
# the capture bands from y 406.46 to 542.32. The multiplier's box is centred
# on both, 590 um along the strip, and holds its 117,600 um2 of cells at a
# density of 0.49.
set unit_regions {
  multiplier  {1642.28 269.00 2232.28 679.00}
}
