# ============================================================================
# trial_report.tcl
# Densities and slow-corner timing of a trial outline
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TRIAL_ODB)
read_sdc $::env(TRIAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set out   [open $::env(TRIAL_REPORT) w]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc report {text} {
  upvar out out
  puts $out $text
  puts "trial_report: $text"
}

# ============================================================================
# Outline
# ============================================================================

set keepout_pins  [expr {round($::env(SRAM_KEEPOUT_PINS) * $dbu)}]
set keepout_sides [expr {round($::env(SRAM_KEEPOUT_SIDES) * $dbu)}]

set south_top    [$core yMin]
set north_bottom [$core yMax]
set gap_west     [$core xMin]
set gap_east     [$core xMax]
set centre_x     [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
  if {[$box xMax] < $centre_x} {
    set gap_west [expr {max($gap_west, [$box xMax])}]
  } else {
    set gap_east [expr {min($gap_east, [$box xMin])}]
  }
}
set channel_bottom [expr {$south_top + $keepout_pins}]
set channel_top    [expr {$north_bottom - $keepout_pins}]

report [format "die %.2f x %.2f um, %.0f um2, aspect %.2f" [um [$die dx]] [um [$die dy]] \
  [expr {[um [$die dx]] * [um [$die dy]]}] [expr {double([$die dx]) / [$die dy]}]]
report [format "core %.2f x %.2f um, channel %.2f um between the keep-outs, centre gap %.2f um" \
  [um [$core dx]] [um [$core dy]] [um [expr {$channel_top - $channel_bottom}]] [um [expr {$gap_east - $gap_west}]]]

# ============================================================================
# Densities
# ============================================================================

# Placed cell area over the free area of a box, by each cell's centre. The
# gap lies between its side keep-outs over the core's height, the channel
# between the pin keep-outs outside the gap and the APB region.
set apb_box {}
foreach region [$block getRegions] {
  if {[$region getName] eq "apb_west"} {
    set box [lindex [$region getBoundaries] 0]
    set apb_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$apb_box eq {}} {
  puts "trial_report: FAIL, no APB region"
  exit 1
}

set boxes [dict create \
  gap     [list [list [expr {$gap_west + $keepout_sides}] [$core yMin] [expr {$gap_east - $keepout_sides}] [$core yMax]]] \
  channel [list [list [lindex $apb_box 2] $channel_bottom $gap_west $channel_top] \
                [list $gap_east $channel_bottom [$core xMax] $channel_top]] \
  apb     [list $apb_box]]

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

foreach name {gap channel apb} {
  set area($name) 0.0
  set count($name) 0
  set free($name) 0.0
  foreach box [dict get $boxes $name] {
    lassign $box x0 y0 x1 y1
    set free($name) [expr {$free($name) + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach name {gap channel apb} {
    if {[inside $x $y [dict get $boxes $name]]} {
      set area($name) [expr {$area($name) + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr count($name)
      break
    }
  }
}
foreach name {gap channel apb} {
  report [format "density %-8s %6d cells %9.0f um2 of %9.0f um2 free, %.3f" $name $count($name) \
    $area($name) $free($name) [expr {$area($name) / $free($name)}]]
}

# ============================================================================
# Timing by class
# ============================================================================

proc worst {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return [list "" "" ""]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

proc line {label found} {
  upvar out out
  lassign $found slack start end
  if {$slack eq ""} {
    report [format "timing %-22s no path" $label]
  } else {
    report [format "timing %-22s %+.3f ns  %s -> %s" $label $slack $start $end]
  }
}

set captures [dict create]
set freeze {}
set steering {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {^gen_bank\[(\d+)\]\.u_bank\.read_data\[\d+\]} $name -> bank]} {
    dict lappend captures $bank $cell
  } elseif {[regexp {^u_seq\.freeze} $name]} {
    lappend freeze $cell
  } elseif {[regexp {^u_steer\.} $name]} {
    lappend steering $cell
  }
}

line "all" [worst]
foreach bank [lsort -integer [dict keys $captures]] {
  set pins {}
  foreach cell [dict get $captures $bank] {
    lappend pins [get_pins -of_objects $cell -filter "direction == input && name == D"]
  }
  line "read capture bank $bank" [worst -to $pins]
}
set all_captures {}
dict for {bank cells} $captures {
  lappend all_captures {*}$cells
}
set data_pins [all_registers -data_pins]
line "transport (bank select)" [worst -from $all_captures -to $data_pins]
set sram_inputs {}
foreach pin [get_pins -hierarchical gen_bank*u_macro/A_*] {
  if {[get_property $pin direction] eq "input" && ![string match */A_CLK [get_full_name $pin]]} {
    lappend sram_inputs $pin
  }
}
line "write-back (to the SRAMs)" [worst -from [all_registers -cells] -to $sram_inputs]
line "freeze fan-out" [worst -from $freeze -to $data_pins]
line "steering" [worst -from $steering -to $data_pins]
report [format "worst hold at the slow corner %+.3f ns" [sta::worst_slack -min]]

close $out
