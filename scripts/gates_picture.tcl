# ============================================================================
# gates_picture.tcl
# Layout picture with clock gates or read captures
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set mode  [expr {[info exists ::env(PICTURE_MODE)] ? $::env(PICTURE_MODE) : "gates"}]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Each mode fills these: instances by highlight group, text marks, and the
# legend rows of colour and text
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

# ============================================================================
# Read captures and their banks
# ============================================================================

# Text colours of the GUI's eight highlight groups, one to a bank, lightened
# where the group's own colour is too dark to read on black
set bank_colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #00c000 #c040c0 #6060ff}

proc members {groups bank} {
  return [expr {[dict exists $groups $bank] ? [dict get $groups $bank] : {}}]
}

proc find_captures {} {
  global block highlights marks legend bank_colours

  # Names are matched without the DEF's escapes on the brackets
  set srams    [dict create]
  set captures [dict create]
  set gates    [dict create]
  set drivers  [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^gen_bank\[(\d+)\]\.u_bank\.u_sram\.u_macro$} $name -> bank] && [[$inst getMaster] isBlock]} {
      dict lappend srams $bank $inst
    } elseif {[regexp {^gen_bank\[(\d+)\]\.u_bank\.read_data\[\d+\]$} $name -> bank] && [$inst findITerm CLK] ne "NULL"} {
      dict lappend captures $bank $inst
    } elseif {[regexp {^gen_bank\[(\d+)\]\.u_bank\.u_capture_gate\.u_cell$} $name -> bank]} {
      dict lappend gates $bank $inst
    } elseif {[regexp {^bank(\d+)_sram_driver$} $name -> bank]} {
      dict lappend drivers $bank $inst
    }
  }

  # A renamed hierarchy must stop the picture rather than leave a bank unmarked
  set banks      [lsort -integer [dict keys $srams]]
  set sram_count [llength [concat {*}[dict values $srams]]]
  if {$banks ne {0 1 2 3 4 5 6 7} || $sram_count != 8} {
    utl::error FLW 984 "Found $sram_count SRAMs of banks {$banks} in $::env(DEF_FILE), not 8 of banks 0 to 7."
  }
  if {[dict size $captures] == 0} {
    utl::error FLW 985 "No read capture gen_bank\[N\].u_bank.read_data\[i\] in $::env(DEF_FILE)."
  }
  foreach bank $banks {
    if {![dict exists $captures $bank]} {
      utl::error FLW 986 "Bank $bank has no read capture in $::env(DEF_FILE)."
    }
  }

  set total 0
  foreach bank $banks {
    set colour [lindex $bank_colours $bank]
    set sram   [dict get $srams $bank]
    set count  [llength [dict get $captures $bank]]
    incr total $count

    # Extent of the captures, and their distance from the SRAM's pin edge
    set xs {}
    set ys {}
    foreach inst [dict get $captures $bank] {
      lappend highlights [$inst getName] $bank
      set box [$inst getBBox]
      lappend xs [um [$box xMin]] [um [$box xMax]]
      lappend ys [um [$box yMin]] [um [$box yMax]]
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set sram_box [$sram getBBox]
    set gap [expr {max([um [$sram_box yMin]] - $y1, $y0 - [um [$sram_box yMax]])}]
    puts [format "Bank %d: %d read captures in x %.1f to %.1f um, y %.1f to %.1f um, %.1f um from the SRAM edge" \
            $bank $count $x0 $x1 $y0 $y1 $gap]

    lassign [centre $sram] x y
    set line [expr {0.12 * [um [$sram_box getDY]]}]
    lappend marks $x [expr {$y + $line}] $colour 20 "bank $bank"
    lappend marks $x [expr {$y - $line}] $colour 16 "$count read captures"
    foreach inst [members $gates $bank] {
      lappend marks {*}[centre $inst] #ffffff 14 "\u25cf"
    }
    foreach inst [members $drivers $bank] {
      lappend marks {*}[centre $inst] #ff9900 14 "\u25b2"
    }
  }

  set gate_count   [llength [concat {*}[dict values $gates]]]
  set driver_count [llength [concat {*}[dict values $drivers]]]
  puts "Read captures $total, capture gates $gate_count, SRAM clock drivers $driver_count"
  lappend legend [list #c0c0c0 "SRAMs in outline, labelled with their bank ($sram_count)" \
                       #ffffff "read captures in their bank's colour ($total)"]
  lappend legend [list #ffffff "\u25cf capture clock gates ($gate_count)" \
                       #ff9900 "\u25b2 SRAM clock drivers ($driver_count)"]
}

switch $mode {
  gates    { find_gates }
  captures { find_captures }
  default  { utl::error FLW 987 "PICTURE_MODE is gates or captures, not $mode." }
}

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
