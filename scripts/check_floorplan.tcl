# ============================================================================
# check_floorplan.tcl
# Floorplan rules checked on a placed DEF
# ============================================================================

# The level's utilization at the start: 54% for dbf, and for a level with an
# outline of its own the figure of that outline (FLOORPLAN_UTILIZATION)
set target_utilization [expr {[info exists ::env(FLOORPLAN_UTILIZATION)] && $::env(FLOORPLAN_UTILIZATION) ne "" ? $::env(FLOORPLAN_UTILIZATION) : 54.0}]
set utilization_margin 1.0
set keepout_pins       40.0
set keepout_sides      10.0
set top_signal_layer   Metal5
set supply_pin_layer   TopMetal1
set sram_master        RM_IHPSG13_1P_1024x64_c2_bm_bist

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set passed 0
set failed 0

proc um {value} {
  upvar dbu dbu
  return [expr {double($value) / $dbu}]
}

proc report_check {name problems {note ""}} {
  upvar passed passed failed failed
  if {[llength $problems] == 0} {
    puts "PASS $name$note"
    incr passed
  } else {
    puts "FAIL $name: [llength $problems] found"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    incr failed
  }
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# ============================================================================
# Utilization at the start
# ============================================================================

# The synthesized netlist is counted by master, since the DEF already holds
# the cells that layout added
set problems {}
set start_area 0.0
if {[catch {open $::env(NETLIST_FILE)} netlist]} {
  lappend problems "cannot read the netlist: $netlist"
} else {
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s} $line -> master_name]} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        lappend problems "no LEF view of $master_name"
        continue
      }
      set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  close $netlist
}
set start_utilization [expr {100.0 * $start_area / $core_area}]
if {abs($start_utilization - $target_utilization) > $utilization_margin} {
  lappend problems [format "%.1f%% against %.1f%%" $start_utilization $target_utilization]
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
report_check "utilization at the start" $problems [format " (%.1f%%, now %.1f%%, core %.2f x %.2f um)" \
  $start_utilization [expr {100.0 * $placed_area / $core_area}] [um [$core dx]] [um [$core dy]]]

# ============================================================================
# Frozen outline
# ============================================================================

# A level with an outline of its own gives its die and core boxes in um
# (FLOORPLAN_DIE, FLOORPLAN_CORE). Levels that set neither skip the item,
# because their frame is compared with a released layout elsewhere.
set frozen {}
foreach {name box} [list die $die core $core] {
  set variable FLOORPLAN_[string toupper $name]
  if {[info exists ::env($variable)] && [string trim $::env($variable)] ne ""} {
    dict set frozen $name [list $variable $box [string trim $::env($variable)]]
  }
}
if {[dict size $frozen] > 0} {
  set problems {}
  set note {}
  dict for {name entry} $frozen {
    lassign $entry variable box wanted
    set actual [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set actual_text [format "%.2f %.2f %.2f %.2f" {*}[lmap value $actual {um $value}]]
    lappend note "$name $actual_text"
    set numbers [lmap value $wanted {string is double -strict $value}]
    if {[llength $wanted] != 4 || 0 in $numbers} {
      lappend problems "$variable is \"$wanted\", not four numbers in um"
      continue
    }
    if {$actual ne [lmap value $wanted {expr {round($value * $dbu)}}]} {
      lappend problems "$name $actual_text um, frozen $wanted um"
    }
  }
  report_check "frozen outline" $problems " ([join $note {, }] um)"
}

# ============================================================================
# Legal placement
# ============================================================================

# A global placement fails here, because its cells are not on rows yet and
# the keep-out test below only means something for legal cells
set problems {}
if {[catch {check_placement -verbose} message]} {
  lappend problems "$message: the cells are not legalized"
}
report_check "legal placement" $problems

# ============================================================================
# SRAM rows and orientation
# ============================================================================

set problems {}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {gen_bank\\?\[(\d+)\\?\][./]u_bank[./]u_sram[./]u_macro$} [$inst getName] -> bank]} {
    lappend problems "[$inst getName] has no bank index"
    continue
  }
  dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  lappend problems "banks found: [lsort -integer [dict keys $banks]]"
}

set centre_x  [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edge [$core xMax]
set east_edge [$core xMin]
set gap_west  [$core xMin]
set gap_east  [$core xMax]
dict for {bank inst} $banks {
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  set name   "bank $bank"
  if {[$box yMax] == [$core yMax]} {
    if {$orient ne "R0"} {
      lappend problems "$name is in the north row as $orient, not R0"
    }
  } elseif {[$box yMin] == [$core yMin]} {
    if {$orient ne "MX"} {
      lappend problems "$name is in the south row as $orient, not MX"
    }
  } else {
    lappend problems "$name is flush with neither the north nor the south core edge"
  }
  if {$bank % 2 == 0 && [$box xMax] > $centre_x} {
    lappend problems "$name (lane 0 side) lies east of the centre"
  }
  if {$bank % 2 == 1 && [$box xMin] < $centre_x} {
    lappend problems "$name (lane 1 side) lies west of the centre"
  }
  if {$bank % 2 == 0} {
    set west_edge [expr {min($west_edge, [$box xMin])}]
    set gap_west  [expr {max($gap_west, [$box xMax])}]
  } else {
    set east_edge [expr {max($east_edge, [$box xMax])}]
    set gap_east  [expr {min($gap_east, [$box xMin])}]
  }
}
if {$west_edge != [$core xMin] || $east_edge != [$core xMax]} {
  lappend problems "the outer columns are not flush with the west and east core edges"
}
report_check "SRAM rows, orientation and lane halves" $problems

# ============================================================================
# Keep-outs
# ============================================================================

# Each SRAM keeps cells off its pin edge by the wide keep-out and off its
# other edges by the narrow one, and the DEF carries a blockage for it
set zones {}
dict for {bank inst} $banks {
  set box   [$inst getBBox]
  set side  [expr {round($keepout_sides * $dbu)}]
  set pins  [expr {round($keepout_pins * $dbu)}]
  set north [expr {[$box yMax] == [$core yMax]}]
  set zone  [odb::Rect]
  $zone init [expr {max([$box xMin] - $side, [$core xMin])}] \
    [expr {$north ? [$box yMin] - $pins : [$box yMin]}] \
    [expr {min([$box xMax] + $side, [$core xMax])}] \
    [expr {$north ? [$box yMax] : [$box yMax] + $pins}]
  lappend zones $bank $zone
}

set problems {}
dict for {bank zone} $zones {
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$zone xMin] && [$box yMin] <= [$zone yMin] &&
        [$box xMax] >= [$zone xMax] && [$box yMax] >= [$zone yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "bank $bank has no placement blockage over its keep-out"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict for {bank zone} $zones {
    if {[overlaps $box $zone]} {
      lappend problems "[$inst getName] lies in the keep-out of bank $bank"
    }
  }
}
report_check "SRAM keep-outs" $problems

# ============================================================================
# Pins by interface
# ============================================================================

# Sample and beam pins sit above and below the centre gap, the rest on the
# west edge between the SRAM rows
set channel_bottom [$core yMin]
set channel_top    [$core yMax]
dict for {bank inst} $banks {
  set box [$inst getBBox]
  if {[$box yMax] == [$core yMax]} {
    set channel_top [expr {min($channel_top, [$box yMin])}]
  } else {
    set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
  }
}
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend problems "$name has no pin"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer_names {}
  foreach bpin $bpins {
    foreach pin_box [$bpin getBoxes] {
      lappend layer_names [[$pin_box getTechLayer] getName]
    }
  }

  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach layer [lsort -unique $layer_names] {
      if {$layer ne $supply_pin_layer} {
        lappend problems "supply pin $name on $layer, not $supply_pin_layer"
      }
    }
    continue
  }
  foreach layer [lsort -unique $layer_names] {
    if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
      lappend problems "signal pin $name on $layer, above $top_signal_layer"
    }
  }

  if {[string match sample_* $name]} {
    if {[$box yMax] != [$die yMax] || $x < $gap_west || $x > $gap_east} {
      lappend problems "$name is not on the north edge above the centre gap"
    }
  } elseif {[string match beam_* $name]} {
    if {[$box yMin] != [$die yMin] || $x < $gap_west || $x > $gap_east} {
      lappend problems "$name is not on the south edge below the centre gap"
    }
  } elseif {[regexp {^(apb_|scan_|core_clk|core_rst_n)} $name]} {
    if {[$box xMin] != [$die xMin] || $y < $channel_bottom || $y > $channel_top} {
      lappend problems "$name is not on the west edge between the SRAM rows"
    }
  } else {
    lappend problems "$name belongs to no interface"
  }
}
report_check "pins by interface" $problems

# ============================================================================
# Routing and supply layers
# ============================================================================

# Signal wires, once routed, stay on the signal layers
set problems {}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend problems "[$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# Supply wires stay off TopMetal2, and each SRAM has a Metal5 VDD strap
# across the short reach of its VDD! pins
set band_straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend problems "no supply net $net_name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        lappend problems "$net_name has a wire on TopMetal2"
      }
      if {$net_name eq "VDD" && $layer eq "Metal5"} {
        lappend band_straps $shape
      }
    }
  }
}
dict for {bank inst} $banks {
  set master [$inst getMaster]
  set reach [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "VDD!"} {
      foreach mpin [$mterm getMPins] {
        foreach pin_box [$mpin getGeometry] {
          set reach [expr {min($reach, [$pin_box yMax])}]
        }
      }
    }
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set band_low  [$box yMin]
    set band_high [expr {[$box yMin] + $reach}]
  } else {
    set band_low  [expr {[$box yMax] - $reach}]
    set band_high [$box yMax]
  }
  set found 0
  foreach shape $band_straps {
    set across [expr {min([$shape xMax], [$box xMax]) - max([$shape xMin], [$box xMin])}]
    if {[$shape yMin] >= $band_low && [$shape yMax] <= $band_high && 2 * $across >= [$box getDX]} {
      set found 1
    }
  }
  if {!$found} {
    lappend problems "bank $bank has no Metal5 VDD strap inside its VDD! band"
  }
}
report_check "routing and supply layers" $problems

# ============================================================================
# Scan
# ============================================================================

set problems {}
# Spare flip-flops stay off the chains, with their scan enable tied low
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfrbp} $master_name]} {
    lappend problems "[$inst getName] is a plain flop ($master_name)"
  } elseif {[regexp {^sg13g2_sdf} $master_name] && [string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } elseif {[regexp {^sg13g2_sdf} $master_name]} {
    lappend scan_flops $inst
  }
}
if {[llength $scan_flops] == 0} {
  lappend problems "no scan flops"
}
foreach inst $spare_flops {
  set enable [[$inst findITerm SCE] getNet]
  set driver "NULL"
  if {$enable ne "NULL"} {
    foreach iterm [$enable getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] getName] ne "sg13g2_tielo"} {
    lappend problems "spare [$inst getName] has its scan enable on no tie-low cell"
  }
}

# Driver of a net, looking back through buffers that layout may have added
proc net_source {net} {
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

# A flop whose SCD reads its own Q is not stitched yet. Once any is, every
# chain must run from scan_in to scan_out through buffers and flops only.
set unstitched 0
foreach inst $scan_flops {
  if {[net_source [[$inst findITerm SCD] getNet]] eq $inst} {
    incr unstitched
  }
}
# Loads of a net and of the buffers behind it, and the ports it reaches
proc buffered_loads {net} {
  set nets [list $net]
  set iterms {}
  set ports {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {$current eq "NULL"} {
      continue
    }
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        lappend iterms $iterm
      }
    }
  }
  return [list $iterms $ports]
}

set chain_note ", chains not stitched"
if {$unstitched < [llength $scan_flops]} {
  set chain_note ""
  set visited {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set ended 0
    while {$net ne "NULL" && !$ended} {
      lassign [buffered_loads $net] iterms ports
      set ended [expr {"scan_out\[$chain\]" in $ports}]
      set next {}
      foreach iterm $iterms {
        if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] in $scan_flops} {
          lappend next [$iterm getInst]
        }
      }
      set net "NULL"
      if {[llength $next] > 1} {
        lappend problems "chain $chain fans out to [llength $next] scan inputs"
      } elseif {[llength $next] == 1 && !$ended} {
        set inst [lindex $next 0]
        if {[dict exists $visited [$inst getName]]} {
          lappend problems "[$inst getName] is on two chains or a loop"
        } else {
          dict set visited [$inst getName] $chain
          incr length
          set net [[$inst findITerm Q] getNet]
        }
      }
    }
    if {!$ended} {
      lappend problems "chain $chain does not reach scan_out\[$chain\]"
    }
    append chain_note [expr {$chain == 0 ? ", chains" : ","}] " $length"
  }
  if {[dict size $visited] != [llength $scan_flops]} {
    lappend problems "[expr {[llength $scan_flops] - [dict size $visited]}] scan flops are on no chain"
  }
}
report_check "scan flops" $problems " ([llength $scan_flops]$chain_note, [llength $spare_flops] spares off the chains)"

puts "checks: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
