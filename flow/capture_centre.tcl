# ============================================================================
# capture_centre.tcl
# Read capture windows, narrowed and centred
# ============================================================================

# A session sets capture_arrival_options (such as -scene slow) before it
# sources this.

# First and last capture of each bank against its SRAM, late rising edges,
# and the margin of the worst bank to the window
proc late_rise {pin} {
  with_output_to_variable text [list report_arrival {*}$::capture_arrival_options -digits 6 $pin]
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "No rising arrival of core_clk at [get_full_name $pin]."
  }
  return $late
}

proc capture_window {index} {
  set sram [late_rise [get_pins "gen_bank\\\[$index\\\].u_bank.u_sram.u_macro/A_CLK"]]
  set arrivals [lmap pin [get_pins "gen_bank\\\[$index\\\].u_bank.read_data*/CLK"] {late_rise $pin}]
  if {[llength $arrivals] == 0} {
    error "No read capture of bank $index."
  }
  return [list [expr {[tcl::mathfunc::min {*}$arrivals] - $sram}] [expr {[tcl::mathfunc::max {*}$arrivals] - $sram}]]
}

proc capture_margin {index} {
  lassign [capture_window $index] first last
  return [expr {min($first - $::env(CAPTURE_OFFSET_MIN), $::env(CAPTURE_OFFSET_MAX) - $last)}]
}

# Cells of a bank found by name beside a pin
proc bank_cell {block index pattern pin} {
  set iterm [$block findITerm $pin]
  foreach candidate [list [[$iterm getNet] getFirstOutput]] {
    if {$candidate ne "NULL" && [string match $pattern [[$candidate getInst] getName]]} {
      return [[$candidate getInst] getName]
    }
  }
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal] && [string match $pattern [[$load getInst] getName]]} {
      return [[$load getInst] getName]
    }
  }
  return ""
}

proc master_of {block name} {
  return [[[$block findInst $name] getMaster] getName]
}

# Buffers and inverters of a bank's capture tree, from its gate to the
# captures
proc capture_tree {block index} {
  set gate [get_full_name [get_cells "gen_bank\\\[$index\\\].u_bank.u_capture_gate.u_cell"]]
  set cells {}
  set nets [list [[$block findITerm $gate/GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
        continue
      }
      lappend cells [$inst getName]
      lappend nets [[$inst findITerm [expr {[string match *_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
    }
  }
  return $cells
}

proc capture_spread {index} {
  lassign [capture_window $index] first last
  return [expr {$last - $first}]
}

# The captures' spread first: each round resizes the one cell of the capture
# tree, within its kind from drive 2 up, that narrows it most
proc capture_narrow {block index} {
  set swapped 0
  set spread [capture_spread $index]
  set tree [capture_tree $block $index]
  for {set round 0} {$round < 4} {incr round} {
    set best_spread $spread
    set best_change {}
    foreach name $tree {
      set original [master_of $block $name]
      regexp {^sg13g2_(buf|inv)_\d+$} $original -> cell_kind
      foreach size {2 4 8 16} {
        set master sg13g2_${cell_kind}_$size
        if {$master eq $original} {
          continue
        }
        replace_cell $name $master
        set trial [capture_spread $index]
        if {$trial < $best_spread - 0.002} {
          set best_spread $trial
          set best_change [list $name $master]
        }
      }
      replace_cell $name $original
    }
    if {$best_change eq {}} {
      break
    }
    replace_cell {*}$best_change
    incr swapped
    puts [format "Bank %d: %s as %s, capture spread %.3f to %.3f ns" $index {*}$best_change $spread $best_spread]
    set spread $best_spread
  }
  return $swapped
}

# A bank whose window is off gets the delay cells and the SRAM clock driver
# that centre it best: each cell of CAPTURE_DELAY_CELLS and
# CAPTURE_SRAM_FASTER_CELLS on the SRAM side, each of CAPTURE_DELAY_CELLS on
# the capture side where the bank has one, and each driver of
# CAPTURE_SRAM_FASTER_CELLS. Only cells change, so the parasitics hold for
# the trials.
proc capture_centre {block index} {
  set margin [capture_margin $index]

  # Inserted cells' names carry a number, while the SRAM's clock driver
  # and the capture gate keep theirs
  set driver bank${index}_sram_driver
  set sram_delay [bank_cell $block $index bank${index}_sram_delay* $driver/A]
  set gate [get_full_name [get_cells "gen_bank\\\[$index\\\].u_bank.u_capture_gate.u_cell"]]
  set capture_delay [bank_cell $block $index bank${index}_capture_delay* $gate/GCLK]
  if {$sram_delay eq ""} {
    puts "Bank $index: no SRAM delay cell, window left as it is"
    return 0
  }
  set cells [list $sram_delay $driver]
  set choices [list [lsort -unique [concat $::env(CAPTURE_DELAY_CELLS) $::env(CAPTURE_SRAM_FASTER_CELLS)]] \
    $::env(CAPTURE_SRAM_FASTER_CELLS)]
  if {$capture_delay ne ""} {
    lappend cells $capture_delay
    lappend choices $::env(CAPTURE_DELAY_CELLS)
  }

  # The first cell of the capture tree, sized within its own kind from
  # drive 2 up, takes every capture later or earlier together
  set gate_net [[$block findITerm $gate/GCLK] getNet]
  set roots [lmap iterm [$gate_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $roots] == 1 && [regexp {^sg13g2_(buf|inv)_\d+$} [[[lindex $roots 0] getMaster] getName] -> root_kind]} {
    lappend cells [[lindex $roots 0] getName]
    lappend choices [lmap size {2 4 8 16} {string cat sg13g2_ $root_kind _ $size}]
  }
  set original [lmap name $cells {master_of $block $name}]
  set best $original
  set best_margin $margin

  # Every combination, as a counter over the lists of choices
  set counter [lrepeat [llength $cells] 0]
  while {1} {
    set trial_masters {}
    foreach name $cells choice $choices position $counter {
      replace_cell $name [lindex $choice $position]
      lappend trial_masters [lindex $choice $position]
    }
    set trial [capture_margin $index]
    if {$trial > $best_margin + 0.001} {
      set best $trial_masters
      set best_margin $trial
    }
    set digit 0
    while {$digit < [llength $counter]} {
      lset counter $digit [expr {[lindex $counter $digit] + 1}]
      if {[lindex $counter $digit] < [llength [lindex $choices $digit]]} {
        break
      }
      lset counter $digit 0
      incr digit
    }
    if {$digit == [llength $counter]} {
      break
    }
  }
  foreach name $cells master $best {
    replace_cell $name $master
  }
  if {$best ne $original} {
    puts [format "Bank %d: %s as %s for %s, margin %.3f to %.3f ns" $index [join $cells ", "] \
      [join $best ", "] [join $original ", "] $margin $best_margin]
  }
  return [expr {$best ne $original}]
}
