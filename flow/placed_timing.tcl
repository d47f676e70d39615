# ============================================================================
# placed_timing.tcl
# Setup timing of the placed design at the slow corner
# ============================================================================

# Only the slow views are read, so every figure below is the slow corner's
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/3_placed_timing.rpt
set report [open $report_file w]

set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set ends  [find_timing_paths -path_delay max -group_path_count 2000 \
  -endpoint_path_count 1 -sort_by_slack]

set failing [llength [find_timing_paths -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 0]]

puts $report [format "%-28s %10.3f ns" "Worst setup slack" $worst]
puts $report [format "%-28s %10.3f ns" "Total negative slack" $total]
puts $report [format "%-28s %10d" "Failing endpoints" $failing]
puts $report ""

# Worst paths, one line per pair of registers or buses
proc bus_name {pin} {
  regsub -all {\[\d+\]} [get_full_name $pin] {[*]} name
  regsub -all {\\} $name {} name
  return $name
}

set groups {}
foreach path_end $ends {
  set key [list [bus_name [get_property $path_end startpoint]] \
    [bus_name [get_property $path_end endpoint]]]
  if {[dict exists $groups $key]} {
    dict incr groups $key
    continue
  }
  dict set groups $key 1
  dict set worst_of $key [list [get_property $path_end slack] [get_property $path_end arrival]]
}

puts $report [format "%8s %8s %6s  %s" "Slack" "Arrival" "Ends" "Start -> end"]
set shown 0
dict for {key count} $groups {
  lassign [dict get $worst_of $key] slack arrival
  puts $report [format "%8.3f %8.3f %6d  %s -> %s" $slack $arrival $count \
    [lindex $key 0] [lindex $key 1]]
  if {[incr shown] == 25} {
    break
  }
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 >> $report_file

puts [exec cat $report_file]
