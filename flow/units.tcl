# ============================================================================
# units.tcl
# Cells of each unit by register name and logic cone
# ============================================================================

# unit_cells BLOCK UNITS: UNITS is a list of unit names and register name
# patterns (regexp on the name without escapes), matched in order. Every
# register takes the first unit that matches it. Logic belongs to the first
# unit, in the same order, whose register inputs it reaches through logic
# alone. Returns a dict from unit to its instances.
proc unit_cells {block units} {
  set owner [dict create]
  set members [dict create]
  foreach {unit pattern} $units {
    dict set members $unit {}
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {unit pattern} $units {
      if {[regexp $pattern $name]} {
        dict set owner [$inst getId] $unit
        dict lappend members $unit $inst
        break
      }
    }
  }

  foreach {unit pattern} $units {
    set queue {}
    foreach inst [dict get $members $unit] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCD SCE RESET_B SET_B GATE}} {
          lappend queue $iterm
        }
      }
    }
    while {[llength $queue] > 0} {
      set iterm [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [dict exists $owner [$inst getId]]} {
          continue
        }
        dict set owner [$inst getId] $unit
        dict lappend members $unit $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend queue $input
          }
        }
      }
    }
  }
  return $members
}
