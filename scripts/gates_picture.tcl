# ============================================================================
# gates_picture.tcl
# Layout picture with the clock gates and their registers
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ============================================================================
# Gates and gated registers
# ============================================================================

# A register is gated when its clock pin's net is driven by a clock gate,
# directly or through the buffers of the gate's own tree
set gate_master $::env(CLOCK_GATE_CELL)
set gates {}
set gated {}
set lane_gated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gate_master} {
    continue
  }
  set lane [string match "*u_clock_gate*" [$inst getName]]
  if {!$lane} {
    lappend gates $inst
  }
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master getName] eq $gate_master} {
        continue
      }
      set output [lsearch -inline -not -exact [lmap term [$load getITerms] {expr {[$term isOutputSignal] ? $term : ""}}] ""]
      if {[regexp {_(buf|inv)_} [$master getName]] && $output ne ""} {
        lappend pending [$output getNet]
      } elseif {[$master isBlock] == 0 && [[$iterm getMTerm] getName] eq "CLK"} {
        if {$lane} {
          lappend lane_gated [$load getName]
        } else {
          lappend gated [$load getName]
        }
      }
    }
  }
}
if {[llength $gates] == 0 || [llength $gated] == 0} {
  utl::error FLW 983 "No clock gate $gate_master or no register behind one in $::env(DEF_FILE)."
}

# ============================================================================
# Picture
# ============================================================================

set die_w [um [expr {[$die xMax] - [$die xMin]}]]
set area [list [expr {[um [$die xMin]] - 0.02 * $die_w}] [expr {[um [$die yMin]] - 0.10 * $die_w}] \
               [expr {[um [$die xMax]] + 0.02 * $die_w}] [expr {[um [$die yMax]] + 0.02 * $die_w}]]

proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Registers behind the new gates in yellow, those behind the lane gate
  # alone in cyan, and a red mark on each new gate
  foreach name $::lane_gated {
    gui::highlight_inst $name 2
  }
  foreach name $::gated {
    gui::highlight_inst $name 1
  }
  foreach inst $::gates {
    lassign [$inst getLocation] x y
    add_label -position [list [um $x] [um $y]] -anchor "center" -size 14 -color #ff0000 "\u25cf"
  }

  set y [expr {[um [$::die yMin]] - 0.05 * $::die_w}]
  set x [um [$::die xMin]]
  foreach {colour text} [list #ff0000 "clock gates of release 3.0 ([llength $::gates])" \
                           #ffff00 "registers behind them ([llength $::gated])" \
                           #00ffff "registers behind the lane gate alone ([llength $::lane_gated])"] {
    add_label -position [list $x $y] -anchor "left center" -size 18 -color $colour $text
    set x [expr {$x + 0.33 * $::die_w}]
  }
  save_image -area $::area -width 1600 $::env(PICTURE_FILE)
}

# The display controls only act in a window, which runs offscreen here
gui::show draw_picture false
