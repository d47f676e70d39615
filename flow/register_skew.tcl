# ============================================================================
# register_skew.tcl
# Register clock skew, evened by cell sizes
# ============================================================================

# The registers of the clock report: every flip-flop of core_clk but the
# read captures, whose offset is planned. Arrivals come from late_rise of
# capture_centre.tcl.
proc skew_registers {} {
  set pins {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[regexp {^gen_bank\[\d+\]\.u_bank\.read_data} $name]} {
      continue
    }
    if {![regexp {^sg13g2_(sdf|df)} [get_property $cell ref_name]]} {
      continue
    }
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
      continue
    }
    if {[catch {late_rise $pin} arrival]} {
      continue
    }
    dict set pins [get_full_name $pin] $arrival
  }
  return $pins
}

proc skew_of {arrivals} {
  set values [dict values $arrivals]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# The buffers and inverters of the tree on the way from each register back
# to the clock port, as the cells above each register and the registers
# below each cell
proc skew_cones {block registers} {
  set cones {}
  set paths {}
  foreach pin [dict keys $registers] {
    set net [[$block findITerm $pin] getNet]
    set above {}
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]] && ![string match bank* [$inst getName]]} {
        dict lappend cones [$inst getName] $pin
        lappend above [$inst getName]
      }
      set next "NULL"
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
          set next [$term getNet]
          break
        }
      }
      set net $next
    }
    dict set paths $pin $above
  }
  return [list $cones $paths]
}

# Each round tries every other size, within its kind from drive 4 up, of the
# cells above the latest and the earliest registers, times the registers
# below the cell again, and keeps the change that narrows the spread most.
# The round ends with every register timed again.
proc skew_even {block aim rounds} {
  set registers [skew_registers]
  set skew [skew_of $registers]
  set changed 0
  puts [format "Clock: register skew %.3f ns before, aim %.3f ns" $skew $aim]
  for {set round 0} {$round < $rounds && $skew > $aim} {incr round} {
    lassign [skew_cones $block $registers] cones paths
    set ordered [lsort -real -stride 2 -index 1 $registers]
    set extremes [concat [lrange $ordered 0 79] [lrange $ordered end-79 end]]
    set candidates {}
    foreach {pin arrival} $extremes {
      foreach cell [dict get $paths $pin] {
        if {$cell ni $candidates} {
          lappend candidates $cell
        }
      }
    }
    set best_skew $skew
    set best_change {}
    foreach name $candidates {
      set original [master_of $block $name]
      regexp {^sg13g2_(buf|inv)_\d+$} $original -> cell_kind
      set sinks [dict get $cones $name]
      foreach size {4 8 16} {
        set master sg13g2_${cell_kind}_$size
        if {$master eq $original} {
          continue
        }
        replace_cell $name $master
        set trial $registers
        foreach pin $sinks {
          dict set trial $pin [late_rise [get_pins $pin]]
        }
        set trial_skew [skew_of $trial]
        if {$trial_skew < $best_skew - 0.002} {
          set best_skew $trial_skew
          set best_change [list $name $master $original]
        }
      }
      replace_cell $name $original
    }
    if {$best_change eq {}} {
      break
    }
    replace_cell {*}[lrange $best_change 0 1]
    incr changed
    set registers [skew_registers]
    set new_skew [skew_of $registers]
    puts [format "Clock: %s as %s for %s, register skew %.3f to %.3f ns" {*}$best_change $skew $new_skew]
    set skew $new_skew
  }
  return $changed
}
