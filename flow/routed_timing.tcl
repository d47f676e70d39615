# ============================================================================
# routed_timing.tcl
# Setup and hold of the routed design at every corner
# ============================================================================

set corners $::env(CORNERS)

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The functional constraints are read afresh, with scan_en held low, because
# the flow's own copy leaves it free. The parasitics are read again behind
# them, since a load set after the SPEF is timed wrongly until then.
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC_FILE)
read_spef $spef

# Worst slack, total negative slack and failing endpoints of one corner
proc corner_slack {corner delay} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path_end slack]}]
    incr failing
  }
  return [list $worst $total $failing]
}

proc slack_table {report title corners} {
  puts $report $title
  puts $report ""
  puts $report [format "%-8s %10s %10s %8s %10s %10s %8s" \
    Corner "Setup WNS" "Setup TNS" "Failing" "Hold WNS" "Hold TNS" "Failing"]
  foreach corner $corners {
    lassign [corner_slack $corner max] setup_worst setup_total setup_failing
    lassign [corner_slack $corner min] hold_worst hold_total hold_failing
    puts $report [format "%-8s %10.3f %10.3f %8d %10.3f %10.3f %8d" $corner \
      $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
  }
  puts $report ""
}

set report_file $::env(REPORTS_DIR)/6_routed_timing.rpt
set report [open $report_file w]

slack_table $report "Functional mode, extracted parasitics (ns)" $corners

# ============================================================================
# Worst paths
# ============================================================================

proc bus_name {pin} {
  regsub -all {\[\d+\]} [get_full_name $pin] {[*]} name
  regsub -all {\\} $name {} name
  return $name
}

# One line per pair of registers or buses
proc worst_pairs {report corner delay count} {
  set groups {}
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner \
      -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set key [list [bus_name [get_property $path_end startpoint]] \
      [bus_name [get_property $path_end endpoint]]]
    if {![dict exists $groups $key]} {
      dict set groups $key [list [get_property $path_end slack] 0]
    }
    dict set groups $key [list [lindex [dict get $groups $key] 0] \
      [expr {[lindex [dict get $groups $key] 1] + 1}]]
  }
  puts $report [format "%8s %6s  %s" "Slack" "Ends" "Start -> end"]
  set shown 0
  dict for {key value} $groups {
    lassign $value slack ends
    puts $report [format "%8.3f %6d  %s -> %s" $slack $ends [lindex $key 0] [lindex $key 1]]
    if {[incr shown] == $count} {
      break
    }
  }
  puts $report ""
}

foreach corner $corners {
  puts $report "Worst setup paths, $corner corner:"
  worst_pairs $report $corner max 8
  puts $report "Worst hold paths, $corner corner:"
  worst_pairs $report $corner min 8
}

# ============================================================================
# Shift paths
# ============================================================================

# With scan_en free the chains are timed too, as the repair saw them
unset_case_analysis [get_ports scan_en]
slack_table $report "With scan_en free, as repaired (ns)" $corners

close $report
puts [exec cat $report_file]
