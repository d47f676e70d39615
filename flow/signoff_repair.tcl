# ============================================================================
# signoff_repair.tcl
# One repair session of the routed layout on sign-off parasitics
# ============================================================================

# One corner and one mode a session, with the sign-off's own extraction of
# that corner. REPAIR_KIND is setup, hold or none (write the DEF only).
set corner $::env(REPAIR_CORNER)
set kind   $::env(REPAIR_KIND)
set spef   $::env(REPAIR_SPEF)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REPAIR_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# The parasitics are read again behind the constraints, since a load set
# after them is timed wrongly
if {$spef ne ""} {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
if {$spef ne ""} {
  read_spef $spef
}

set delay [expr {$kind eq "hold" ? "min" : "max"}]
set before [expr {[sta::worst_slack_cmd $delay] * 1e9}]
set count_before [llength [get_cells *]]

# ============================================================================
# Read captures
# ============================================================================

# First and last capture of each bank against its SRAM, on this session's
# corner
set ::capture_arrival_options {}
source [file dirname [info script]]/capture_centre.tcl
source [file dirname [info script]]/register_skew.tcl

set banks {}
foreach sram [get_cells -hierarchical *u_sram.u_macro] {
  regexp {gen_bank\[(\d+)\]} [get_full_name $sram] -> index
  lappend banks $index
}
set banks [lsort -integer $banks]

if {$kind eq "capture"} {
  set block [ord::get_db_block]
  set swapped 0
  foreach index $banks {
    if {[capture_margin $index] >= $::env(REPAIR_MARGIN)} {
      continue
    }
    incr swapped [capture_narrow $block $index]
    if {[capture_margin $index] >= $::env(REPAIR_MARGIN)} {
      continue
    }
    incr swapped [capture_centre $block $index]
  }
  if {$swapped > 0} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPAIR_REPORT_DIR)/drc.rpt -droute_end_iter 64
  }
}

# Register skew, where the level bounds it, evened out to its limit less the
# margin by the sizes of the tree's cells
if {$kind eq "skew"} {
  set block [ord::get_db_block]
  if {[skew_even $block [expr {$::env(REPAIR_SKEW_LIMIT) - $::env(REPAIR_MARGIN)}] 6] > 0} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPAIR_REPORT_DIR)/drc.rpt -droute_end_iter 64
  }
}

# Repair
if {$kind eq "setup" && $before < $::env(REPAIR_MARGIN)} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(REPAIR_MARGIN) -skip_last_gasp
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPAIR_REPORT_DIR)/drc.rpt -droute_end_iter 64
} elseif {$kind eq "hold" && $before < $::env(REPAIR_MARGIN)} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(REPAIR_MARGIN)
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPAIR_REPORT_DIR)/drc.rpt -droute_end_iter 64
}

set count_after [llength [get_cells *]]
puts [format "Repair: %s %s %s, worst %s slack %.3f ns before, aim %s ns, cells %d to %d" \
  $kind $corner [file rootname [file tail $::env(REPAIR_SDC)]] $delay $before $::env(REPAIR_MARGIN) \
  $count_before $count_after]

# Capture windows as they stand, at the slow corner on its own parasitics
if {$corner eq "slow" && $spef ne ""} {
  set worst 1e9
  foreach index $banks {
    lassign [capture_window $index] first last
    set worst [expr {min($worst, [capture_margin $index])}]
    puts [format "Captures: bank %d first %.3f last %.3f ns after its SRAM" $index $first $last]
  }
  puts [format "Captures: worst margin %.3f ns" $worst]
  if {[info exists ::env(REPAIR_SKEW_LIMIT)] && $::env(REPAIR_SKEW_LIMIT) ne ""} {
    puts [format "Clock: register skew %.4f ns" [skew_of [skew_registers]]]
  }
}

write_db $::env(REPAIR_OUTPUT)
write_def [file rootname $::env(REPAIR_OUTPUT)].def
