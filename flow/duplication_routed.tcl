# ============================================================================
# duplication_routed.tcl
# Routed slack of the copy candidates at one corner
# ============================================================================

# One corner a session, so that the fast corner's hold is not timed against
# slow clock arrivals
set corner $::env(DUPLICATION_CORNER)
set sdc    $::env(FUNCTIONAL_SDC_FILE)
set spef   $::env(RESULTS_DIR)/6_final.spef
source [file dirname [info script]]/routed_session.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file dirname [info script]]/copy_loads.tcl

# Worst slack through a register's data input and output
proc register_slack {inst delay} {
  set property [expr {$delay eq "max" ? "slack_max" : "slack_min"}]
  set worst inf
  foreach pin {D Q} {
    set slack [get_property [get_pins [$inst getName]/$pin] $property]
    if {$slack ne "INF" && $slack ne "inf"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# ============================================================================
# Candidates and their copies
# ============================================================================

set registers [registers_by_name $block]

set listing [open $::env(REPORTS_DIR)/3_3_duplication.tsv]
gets $listing
set output [open $::env(REPORTS_DIR)/6_duplication_$corner.tsv w]
puts $output "register\tmember\tx_um\ty_um\tfanout\tsetup_slack_ns\thold_slack_ns"

while {[gets $listing line] >= 0} {
  set name [lindex [split $line \t] 0]
  set members {}
  dict for {member inst} $registers {
    if {$member eq $name || [string match "${name}_copy*" $member]} {
      lappend members $member $inst
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 963 "Register $name is not in the routed design."
  }

  set total_loads 0
  set worst_setup inf
  set worst_hold inf
  foreach {member inst} $members {
    lassign [$inst getLocation] x y
    set loads [llength [tree_loads [[$inst findITerm Q] getNet]]]
    set setup [register_slack $inst max]
    set hold  [register_slack $inst min]
    puts $output [format "%s\t%s\t%.1f\t%.1f\t%d\t%.3f\t%.3f" $name $member \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $loads $setup $hold]
    incr total_loads $loads
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold  [expr {min($worst_hold, $hold)}]
  }
  puts [format "%-34s %s corner: %d members, fanout %d, setup %.3f ns, hold %.3f ns" \
    $name $corner [expr {[llength $members] / 2}] $total_loads $worst_setup $worst_hold]
}
close $listing
close $output
