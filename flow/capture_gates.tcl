# ============================================================================
# capture_gates.tcl
# Capture gates at the centre of their captures
# ============================================================================

# The placer draws each capture gate towards its enable logic, up to 450 um
# from the middle of its row of captures, which lengthens the capture tree
# and spreads its arrivals. Each gate is put back at the middle, one row
# beyond the captures, and fixed there.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_left   [[[lindex [$block getRows] 0] getBBox] xMin]

set gates {}
set captures {}
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {[regexp {^gen_bank\[([0-9]+)\]\.u_bank\.u_capture_gate\.u_cell$} $plain -> index]} {
    dict set gates $index $inst
  } elseif {[regexp {^gen_bank\[([0-9]+)\]\.u_bank\.read_data\[[0-9]+\]$} $plain -> index]} {
    dict lappend captures $index $inst
  }
}

foreach index [lsort -integer [dict keys $gates]] {
  set gate [dict get $gates $index]
  set flops [dict get $captures $index]
  set xs [lmap flop $flops {[$flop getBBox] xCenter}]
  set ys [lmap flop $flops {[$flop getBBox] yMin}]
  set centre [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set low  [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]

  # The far side of the two capture rows, away from the SRAM
  set macro [[[[[lindex $flops 0] findITerm D] getNet] getFirstOutput] getInst]
  if {[[$macro getBBox] yMin] > $high} {
    set y [expr {$low - $row_height}]
  } else {
    set y [expr {$high + $row_height}]
  }
  set x [expr {$row_left + (($centre - [[$gate getMaster] getWidth] / 2 - $row_left) / $site_width) * $site_width}]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      $gate setOrient [$row getOrient]
      break
    }
  }
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  puts [format "Capture gate of bank %d at (%.1f, %.1f) um" $index \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
