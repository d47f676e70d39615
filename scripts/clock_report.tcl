# ============================================================================
# clock_report.tcl
# Clock skew, insertion delay and core utilization
# ============================================================================

set stage $::env(CLOCK_REPORT_STAGE)
set corners $::env(CORNERS)

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/$stage.odb
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# The sign-off's own extraction of each corner where the routed repair
# rounds left it, else the stage's extracted parasitics, else estimates
set spef $::env(RESULTS_DIR)/$stage.spef
set signoff_spef [expr {[info exists ::env(CLOCK_REPORT_SPEF_DIR)] ? $::env(CLOCK_REPORT_SPEF_DIR) : ""}]
if {$signoff_spef ne "" && [file isdirectory $signoff_spef]} {
  foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_spef -corner $corner $signoff_spef/$name.spef
  }
  set parasitics "the sign-off's extraction of each corner"
} elseif {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Sinks by branch
# ============================================================================

# Every sink behind a clock gate belongs to the nearest gate's branch, the
# rest to the ungated part of its clock. A gate behind another one has the
# smaller fanout, so it is taken later and wins.
set fanouts {}
foreach gate_pin [get_pins -hierarchical */GCLK] {
  set gate [get_full_name [get_cells -of_objects $gate_pin]]
  lappend fanouts [list $gate [lmap pin [get_fanout -from $gate_pin -endpoints_only] {get_full_name $pin}]]
}
set branch_of {}
foreach entry [lsort -command {apply {{a b} {expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}}}} $fanouts] {
  lassign $entry gate pins
  foreach pin $pins {
    dict set branch_of $pin $gate
  }
}

proc rise_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  if {![regexp $pattern $text -> early late]} {
    error "No rising arrival of $clock at [get_full_name $pin]."
  }
  return [list $early $late]
}

set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}

# Late arrival of the rising edge at each sink, by clock, branch and corner
set groups {}
set worst_slew 0.0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set branch [expr {[dict exists $branch_of $name] ? [dict get $branch_of $name] : "ungated"}]
    set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters ? "SRAMs" : "registers"}]
    if {[regexp {^gen_bank\[[0-9]+\]\.u_bank\.read_data\[[0-9]+\]/CLK$} [string map {\\ {}} $name]]} {
      set kind "captures"
    }
    foreach corner $corners {
      lassign [rise_arrival $pin $clock_name $corner] early late
      dict lappend groups [list $clock_name $branch $kind $corner] $late
      dict lappend groups [list $clock_name "all" $kind $corner] $late
    }
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
  }
}

# ============================================================================
# Report
# ============================================================================

set report_file $::env(REPORTS_DIR)/${stage}_clock.rpt
set report [open $report_file w]
puts $report "Clock trees at $stage, parasitics $parasitics"
puts $report ""
puts $report [format "%-10s %-36s %-9s %-5s %6s %8s %8s %8s %8s" \
  Clock Branch Sinks Corner Count "Min" "Mean" "Max" "Skew"]
foreach key [lsort -index 0 [lsort -index 1 [lsort -index 2 [dict keys $groups]]]] {
  lassign $key clock_name branch kind corner
  set values [dict get $groups $key]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-10s %-36s %-9s %-5s %6d %8.3f %8.3f %8.3f %8.3f" \
    $clock_name $branch $kind $corner [llength $values] $low $mean $high [expr {$high - $low}]]
}
puts $report ""
puts $report "Times are the late arrival of the rising edge at the sinks, in ns."
puts $report [format "Worst clock-pin slew over the corners: %.3f ns" $worst_slew]
puts $report ""

# The tool's own skew, between registers joined by a path
foreach corner $corners {
  with_output_to_variable text [list report_clock_skew -scenes $corner -digits 3]
  puts $report "Skew as the timer pairs the sinks, clock gate checks included, $corner corner:"
  puts $report [string trim $text]
  puts $report ""
}

# Each clock gate against the centre of the flip-flops behind it
puts $report [format "%-46s %6s %10s %10s" "Clock gate" "Sinks" "Distance" "Farthest"]
set gate_sinks {}
dict for {pin gate} $branch_of {
  dict lappend gate_sinks $gate [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
}
foreach gate [lsort -dictionary [dict keys $gate_sinks]] {
  set sinks [lmap inst [dict get $gate_sinks $gate] {expr {$inst eq "NULL" ? [continue] : $inst}}]
  if {[llength $sinks] == 0} {
    continue
  }
  set xs [lmap inst $sinks {[$inst getBBox] xCenter}]
  set ys [lmap inst $sinks {[$inst getBBox] yCenter}]
  set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set box [[$block findInst $gate] getBBox]
  set distance [expr {(abs([$box xCenter] - $cx) + abs([$box yCenter] - $cy)) / $dbu}]
  set farthest [tcl::mathfunc::max {*}[lmap x $xs y $ys {expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double($dbu)}}]]
  puts $report [format "%-46s %6d %8.0f um %8.0f um" [string map {\\ {}} $gate] [llength $sinks] $distance $farthest]
}
puts $report "Distances are Manhattan, from the gate to the centre of its sinks and to the farthest sink."
puts $report ""

# Each SRAM against its read captures. The read data leaves A_DOUT after the
# SRAM's own edge, and the captures are clocked a planned offset after it,
# built from tree cells whose delay shrinks at the faster corners. So the
# offset is a floor at the slow corner, and elsewhere a capture must only
# not come first.
set offset_min $::env(CAPTURE_OFFSET_MIN)
set offset_max $::env(CAPTURE_OFFSET_MAX)
puts $report [format "%-19s %-6s %8s %8s %8s %8s %8s" "Bank" "Corner" "SRAM" "First" "Last" "Offset" "Spread"]
set macros {}
set captures {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[[$inst getMaster] isBlock] && [regexp {^(gen_bank\[[0-9]+\]\.u_bank)\.} $plain -> bank]} {
    dict set macros $bank $name
  } elseif {[regexp {^(gen_bank\[[0-9]+\]\.u_bank)\.read_data\[[0-9]+\]$} $plain -> bank]} {
    dict lappend captures $bank $name
  }
}
if {[dict size $macros] == 0} {
  error "No SRAM of a bank found."
}
set short_offsets 0
set early_captures 0
set long_offsets 0
foreach bank [lsort -dictionary [dict keys $macros]] {
  if {![dict exists $captures $bank]} {
    error "No read capture registers found for $bank."
  }
  foreach corner $corners {
    set sram [lindex [rise_arrival [sta::find_pin "[dict get $macros $bank]/A_CLK"] core_clk $corner] 1]
    set arrivals [lmap name [dict get $captures $bank] {
      lindex [rise_arrival [sta::find_pin "$name/CLK"] core_clk $corner] 1
    }]
    set first [tcl::mathfunc::min {*}$arrivals]
    set last  [tcl::mathfunc::max {*}$arrivals]
    set offset [expr {$first - $sram}]
    set verdict ""
    if {$corner eq "slow" && $offset < $offset_min} {
      incr short_offsets
      set verdict [format "below the planned %.2f ns" $offset_min]
    } elseif {$offset < 0} {
      incr early_captures
      set verdict "clocked ahead of the SRAM"
    }
    if {$corner eq "slow" && $last - $sram > $offset_max} {
      incr long_offsets
    }
    puts $report [format "%-19s %-6s %8.3f %8.3f %8.3f %+8.3f %8.3f  %s" $bank $corner $sram $first $last \
      $offset [expr {$last - $first}] $verdict]
  }
}
puts $report [format "Banks below the planned offset of %.2f ns at the slow corner: %d" $offset_min $short_offsets]
puts $report "Banks with a capture clocked ahead of the SRAM at another corner: $early_captures"
puts $report [format "Banks with a capture over %.2f ns after the SRAM at the slow corner: %d" $offset_max $long_offsets]
puts $report ""

# Cells of the clock networks
set tree_cells 0
foreach cell [get_fanout -from [get_ports [lmap clock [all_clocks] {get_name $clock}]] -only_cells] {
  if {$cell eq "" || [get_full_name $cell] eq ""} {
    continue
  }
  if {[regexp {_(buf|inv)_} [get_property $cell ref_name]]} {
    incr tree_cells
  }
}
puts $report "Buffers and inverters in the clock networks: $tree_cells"
puts $report ""

# ============================================================================
# Utilization
# ============================================================================

# Fill and antenna cells count as free space, as in the sign-off figure
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $report [format "Core area               %12.0f um2" $core_area]
puts $report [format "Cells                   %12d" $cells]
puts $report [format "Cell area               %12.0f um2" $cell_area]
puts $report [format "SRAM area               %12.0f um2" $macro_area]
puts $report [format "Core utilization        %12.1f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

puts [exec cat $report_file]

if {$short_offsets > 0 || $early_captures > 0} {
  puts "clock report: FAIL, $short_offsets banks below the planned capture offset at the slow corner,\
 $early_captures with a capture clocked ahead of the SRAM at another corner"
  exit 1
}
