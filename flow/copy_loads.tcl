# ============================================================================
# copy_loads.tcl
# Loads and registers for the copy reports
# ============================================================================

# Loads through the buffers, inverters and delay cells of the repairs
proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} [[$inst getMaster] getName]]} {
      lappend loads {*}[tree_loads [[$inst getFirstOutput] getNet]]
    } elseif {[[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Registers by name without escapes, as the copy step's report lists them
proc registers_by_name {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
      dict set registers [string map {\\ {}} [$inst getName]] $inst
    }
  }
  return $registers
}
