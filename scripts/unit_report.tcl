# ============================================================================
# unit_report.tcl
# Placed area, density and span of each unit
# ============================================================================

foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
source [file dirname [info script]]/../flow/units.tcl
source $::env(UNIT_REGIONS_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Every unit of the level, then the rest of the design by its top name, so
# that the whole core is accounted for
set all_units [concat $unit_patterns {
  steering_rest {^u_(steer|sample_in)\.}
  window_rest   {^u_(window|beam_out)\.}
  lane_rest     {^gen_lane\[}
  sequencer     {^u_seq\.}
  registers     {^u_regs\.}
  banks         {^gen_bank\[}
  other         {.}
}]
set members [unit_cells $block $all_units]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Cells inside a box, in um from the core's corner
proc inside {inst box} {
  lassign $box x0 y0 x1 y1
  set bbox [$inst getBBox]
  set x [expr {[um [expr {([$bbox xMin] + [$bbox xMax]) / 2 - [$::core xMin]}]]}]
  set y [expr {[um [expr {([$bbox yMin] + [$bbox yMax]) / 2 - [$::core yMin]}]]}]
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

puts [format "%-14s %7s %7s %10s %10s %12s %12s" Unit Cells Flops "Area (um2)" "In region" "Flops x (um)" "Span (um)"]
foreach {unit pattern} $all_units {
  set cells 0
  set flops 0
  set area 0.0
  set xs {}
  set placed_in 0
  set box [expr {[dict exists $unit_regions $unit] ? [dict get $unit_regions $unit] : ""}]
  foreach inst [dict get $members $unit] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {$box ne "" && [inside $inst $box]} {
      incr placed_in
    }
    if {[$master isSequential]} {
      incr flops
      lappend xs [um [lindex [$inst getLocation] 0]]
    }
  }
  if {$cells == 0 && $box ne ""} {
    puts "unit-report: FAIL, no cell of the unit $unit, which has a region"
    exit 1
  }
  if {$cells == 0} {
    continue
  }
  set xs [lsort -real $xs]
  set span [expr {[llength $xs] ? [lindex $xs end] - [lindex $xs 0] : 0}]
  puts [format "%-14s %7d %7d %10.0f %10s %12s %12.0f" $unit $cells $flops $area \
    [expr {$box eq "" ? "--" : [format "%.0f%%" [expr {100.0 * $placed_in / $cells}]]}] \
    [expr {[llength $xs] ? [format "%.0f-%.0f" [lindex $xs 0] [lindex $xs end]] : "--"}] $span]
}

# Each region's box with the area of the cells now in it, all units
puts ""
puts [format "%-30s %10s %10s %8s" "Region box (um from the core)" "Box (um2)" "Cells (um2)" Density]
set seen {}
foreach {unit box} $unit_regions {
  if {$box in $seen} {
    continue
  }
  lappend seen $box
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    if {[inside $inst $box]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts [format "%-30s %10.0f %10.0f %8.2f" $box $box_area $area [expr {$area / $box_area}]]
}

# The multiplier's product registers along the strip
set xs {}
foreach inst [$block getInsts] {
  if {[regexp {u_cmul\.product_} [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
    lappend xs [um [lindex [$inst getLocation] 0]]
  }
}
if {[llength $xs] == 0} {
  puts "unit-report: FAIL, no product register of the multiplier"
  exit 1
}
set xs [lsort -real $xs]
puts ""
puts [format "Product registers: %d, x %.0f to %.0f um, span %.0f um" [llength $xs] [lindex $xs 0] [lindex $xs end] \
  [expr {[lindex $xs end] - [lindex $xs 0]}]]
