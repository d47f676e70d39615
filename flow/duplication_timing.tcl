# ============================================================================
# duplication_timing.tcl
# Placed slack of the duplicated registers and their copies
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file dirname [info script]]/copy_loads.tcl
set registers [registers_by_name $block]

set listing [open $::env(REPORTS_DIR)/3_3_duplication.tsv]
gets $listing
set output [open $::env(REPORTS_DIR)/3_duplication.tsv w]
puts $output "register\tfanout\tcopies\tslack_global_ns\tslack_placed_ns\tworst_load_distance_um"
puts [format "%-34s %7s %7s %9s %9s %9s" Register Fanout Copies Global Placed Reach]

while {[gets $listing line] >= 0} {
  lassign [split $line \t] name fanout span slack_global copies
  set members {}
  dict for {member inst} $registers {
    if {$member eq $name || [string match "${name}_copy*" $member]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 962 "Register $name is not in the placed design."
  }

  # Worst slack over the register and its copies, and the furthest load
  # from the register that drives it
  set slack inf
  set reach 0
  set loads 0
  foreach inst $members {
    set slack [expr {min($slack, [get_property [get_pins [$inst getName]/Q] slack_max])}]
    lassign [$inst getLocation] x0 y0
    foreach iterm [tree_loads [[$inst findITerm Q] getNet]] {
      lassign [$iterm getAvgXY] ok x y
      set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
      incr loads
    }
  }
  set reach [expr {double($reach) / $dbu}]
  puts $output [format "%s\t%d\t%d\t%.3f\t%.3f\t%.0f" $name $loads [expr {[llength $members] - 1}] \
    $slack_global $slack $reach]
  puts [format "%-34s %7d %7d %9.3f %9.3f %9.0f" $name $loads [expr {[llength $members] - 1}] \
    $slack_global $slack $reach]
}
close $listing
close $output
