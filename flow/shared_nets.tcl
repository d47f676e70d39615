# ============================================================================
# shared_nets.tcl
# Placement and routed slack of the nets both lanes share
# ============================================================================

# Slow corner only, where the long nets bind
set corner slow
set sdc    $::env(FUNCTIONAL_SDC_FILE)
set spef   $::env(RESULTS_DIR)/6_final.spef
source [file dirname [info script]]/routed_session.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file dirname [info script]]/copy_loads.tcl

proc centre_um {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Synthesis may append the inferred kind ($_DFFE_PP_ and the like) to a
# register's name, so names are compared without it and without escapes
proc register_name {inst} {
  regsub {\$_[A-Z]+_[A-Z0-9]+_} [string map {\\ {}} [$inst getName]] {} name
  return $name
}

# The timing pin of a register's Q, found without parsing its name
proc output_pin {inst} {
  set iterm [$inst findITerm Q]
  if {$iterm eq "" || $iterm eq "NULL"} {
    return ""
  }
  return [sta::db_to_sta_pin $iterm]
}

proc lane_of_name {name} {
  if {[regexp {^gen_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    return $lane
  }
  return ""
}

proc lane_of {inst} {
  return [lane_of_name [$inst getName]]
}

# ============================================================================
# Lane extents
# ============================================================================

set lane_x {}
foreach inst [$block getInsts] {
  set lane [lane_of $inst]
  if {$lane ne "" && [[$inst getMaster] isSequential]} {
    dict lappend lane_x $lane [lindex [centre_um $inst] 0]
  }
}
set output [open $::env(REPORTS_DIR)/6_shared_nets.tsv w]
puts $output "kind\tname\tx_um\ty_um\tlanes\tfanout\tsetup_slack_ns"
foreach lane [lsort [dict keys $lane_x]] {
  set xs [lsort -real [dict get $lane_x $lane]]
  set count [llength $xs]
  puts [format "Lane %s: %d registers, x from %.0f to %.0f um, median %.0f um (10th to 90th percentile)" \
    $lane $count [lindex $xs [expr {$count / 10}]] [lindex $xs [expr {9 * $count / 10}]] [lindex $xs [expr {$count / 2}]]]
}

# ============================================================================
# Steering outputs
# ============================================================================

# Every steering register whose output cone ends in registers of more than
# one lane
set sources 0
set worst inf
set source_x {}
set groups {}
foreach inst [$block getInsts] {
  set name [register_name $inst]
  if {![string match u_steer.* $name] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set q [output_pin $inst]
  if {$q eq ""} {
    continue
  }
  set lanes {}
  set loads [get_fanout -from $q -flat -endpoints_only -only_cells]
  foreach load $loads {
    set lane [lane_of_name [get_full_name $load]]
    if {$lane ne ""} {
      lappend lanes $lane
    }
  }
  set lanes [lsort -unique $lanes]
  if {[llength $lanes] < 2} {
    continue
  }
  set slack [get_property $q slack_max]
  lassign [centre_um $inst] x y
  lappend source_x $x
  set worst [expr {min($worst, $slack)}]
  incr sources
  dict incr groups [regsub {\[\d+\]$} [regsub {^u_steer\.} $name {}] {}]
  puts $output [format "steering\t%s\t%.1f\t%.1f\t%s\t%d\t%.3f" \
    $name $x $y [join $lanes ,] [llength $loads] $slack]
}
if {$sources == 0} {
  utl::error FLW 961 "No steering register reaches more than one lane."
}
set source_x [lsort -real $source_x]
puts [format "Steering outputs: %d registers into both lanes, x from %.0f to %.0f um, worst setup slack %.3f ns" \
  $sources [lindex $source_x 0] [lindex $source_x end] $worst]

# The low byte of each difference is wired from bits 8 to 1 of the leaving
# sample's register, so those output bits add no register of their own
set counts {}
foreach group [lsort [dict keys $groups]] {
  lappend counts "$group [dict get $groups $group]"
}
puts "Steering outputs by register: [join $counts {, }]"

# ============================================================================
# Beam link ready and the freeze
# ============================================================================

set ready_slack [get_property [get_ports beam_ready] slack_max]
puts [format "Beam link ready: worst setup slack from the port %.3f ns" $ready_slack]
foreach inst [$block getInsts] {
  set name [register_name $inst]
  if {![regexp {^u_seq\.freeze(_copy\d+)?$} $name] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set q [output_pin $inst]
  set loads [tree_loads [[$inst findITerm Q] getNet]]
  set lanes {}
  foreach end [get_fanout -from $q -flat -endpoints_only -only_cells] {
    set lane [lane_of_name [get_full_name $end]]
    if {$lane ne ""} {
      lappend lanes $lane
    }
  }
  set lanes [join [lsort -unique $lanes] ,]
  set slack [get_property $q slack_max]
  lassign [centre_um $inst] x y
  puts $output [format "freeze\t%s\t%.1f\t%.1f\t%s\t%d\t%.3f" $name $x $y $lanes [llength $loads] $slack]
  puts [format "Freeze %s at (%.0f, %.0f) um: %d loads, lanes {%s}, setup slack %.3f ns" \
    $name $x $y [llength $loads] $lanes $slack]
}
close $output
