# ============================================================================
# antennas.tcl
# Antenna diodes on the global route
# ============================================================================

# The read data nets were kept from repair buffers up to here, and
# may take a diode like any other net
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
