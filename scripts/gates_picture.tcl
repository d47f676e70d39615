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

# Instances by highlight group, text marks, and the legend rows of colour
# and text
set highlights {}
set marks      {}
set legend     {}

# ============================================================================
# Gates and gated registers
# ============================================================================

proc find_gates {} {
  global block highlights marks legend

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

  # Registers behind the new gates in yellow, those behind the lane gate
  # alone in cyan, and a red mark on each new gate
  foreach name $lane_gated {
    lappend highlights $name 2
  }
  foreach name $gated {
    lappend highlights $name 1
  }
  foreach inst $gates {
    lassign [$inst getLocation] x y
    lappend marks [um $x] [um $y] #ff0000 14 "\u25cf"
  }
  lappend legend [list #ff0000 "clock gates of release 3.0 ([llength $gates])" \
                       #ffff00 "registers behind them ([llength $gated])" \
                       #00ffff "registers behind the lane gate alone ([llength $lane_gated])"]
}

find_gates

# ============================================================================
# Picture
# ============================================================================

set picture_width 1600
set text_size     18
set die_w         [um [expr {[$die xMax] - [$die xMin]}]]
set um_per_px     [expr {1.04 * $die_w / $picture_width}]
set line_height   [expr {1.8 * $text_size * $um_per_px}]
set char_width    [expr {0.75 * $text_size * $um_per_px}]

# The south margin holds one line per legend row. The east edge is widened by
# half a pixel because the image width is rounded down, which gave 1599 px at dbf2.
set margin_south [expr {([llength $legend] + 1.5) * $line_height}]
set area [list [expr {[um [$die xMin]] - 0.02 * $die_w}] [expr {[um [$die yMin]] - $margin_south}] \
               [expr {[um [$die xMax]] + 0.02 * $die_w + 0.5 * $um_per_px}] [expr {[um [$die yMax]] + 0.02 * $die_w}]]

proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Misc/Labels" visible true

  foreach {name group} $::highlights {
    gui::highlight_inst $name $group
  }
  foreach {x y colour size text} $::marks {
    add_label -position [list $x $y] -anchor "center" -size $size -color $colour $text
  }

  # Legend rows centred under the die, each entry as wide as its text
  set y [expr {[um [$::die yMin]] - $::line_height}]
  foreach row $::legend {
    set width 0
    foreach {colour text} $row {
      set width [expr {$width + ([string length $text] + 3) * $::char_width}]
    }
    set x [expr {([um [$::die xMin]] + [um [$::die xMax]] - $width) / 2}]
    foreach {colour text} $row {
      add_label -position [list $x $y] -anchor "left center" -size $::text_size -color $colour $text
      set x [expr {$x + ([string length $text] + 3) * $::char_width}]
    }
    set y [expr {$y - $::line_height}]
  }
  save_image -area $::area -width $::picture_width $::env(PICTURE_FILE)
}

# The display controls only act in a window, which runs offscreen here
gui::show draw_picture false
