# ============================================================================
# corner_rc.tcl
# Wire parasitics of each corner, scaled as the sign-off scales them
# ============================================================================

# The platform's values are nominal. The sign-off extracts once and times
# the slow corner with the capacitance scaled by 1.12 and the fast one by
# 0.88, resistance unscaled, so estimates take the same scale at each
# corner. Every set_layer_rc and set_wire_rc line of the platform's file is
# given again for each corner with its capacitance scaled.
source $::env(PLATFORM_DIR)/setRC.tcl

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file

foreach {corner scale} $::env(CORNER_CAP_SCALE) {
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line -> command]} {
      continue
    }
    set words [lrange $line 1 end]
    if {[dict exists $words -capacitance]} {
      dict set words -capacitance [expr {[dict get $words -capacitance] * $scale}]
    }
    $command {*}$words -corner $corner
  }
}
