# ============================================================================
# check_global_place.tcl
# Constraint, macro and supply checks after global placement
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set block [ord::get_db_block]
set passed 0
set failed 0

proc report_check {name problems} {
  upvar passed passed failed failed
  if {[llength $problems] == 0} {
    puts "PASS $name"
    incr passed
  } else {
    puts "FAIL $name: [llength $problems] found"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    incr failed
  }
}

# ============================================================================
# Constraints
# ============================================================================

# The constraints are read as written, because the flow's own copy has
# already dropped every command whose objects were not found
utl::redirectStringBegin
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log

set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $sdc_log]
report_check "constraints that match nothing" $unmatched

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_log [sta::redirect_string_end]

set unconstrained {}
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_log -> count]} {
  foreach line [lrange [split [string trim $setup_log] \n] 1 end] {
    lappend unconstrained [string trim $line]
  }
  if {[llength $unconstrained] == 0} {
    set unconstrained [list "$count endpoints"]
  }
}
report_check "unconstrained endpoints" $unconstrained

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend illegal "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend illegal "$name is off the manufacturing grid"
  }
}
if {[llength $macros] != 8} {
  lappend illegal "expected 8 SRAMs, found [llength $macros]"
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
report_check "macro placement" $illegal

# ============================================================================
# Supplies
# ============================================================================

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_check "supply pins on a supply net" $unconnected

# Cells are not on rows yet, so the grid is checked with the macros' pins only
foreach net {VDD VSS} {
  set problems {}
  if {[catch {check_power_grid -floorplanning -net $net} message]} {
    lappend problems $message
  }
  report_check "grid $net reaches every macro supply pin" $problems
}

# The grid check takes each macro supply pin as one node, so a port that no
# strap crosses, such as a VDD! port short of every Metal5 strap, would pass
# it. Every Metal4 port of each SRAM must carry a via of its own net.
set unreached {}
foreach inst $macros {
  set box [$inst getBBox]
  set vias {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      lappend unreached "no supply net $net_name"
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] || [$shape xMax] < [$box xMin] || [$shape xMin] > [$box xMax] ||
            [$shape yMax] < [$box yMin] || [$shape yMin] > [$box yMax]} {
          continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "Metal4"} {
          dict lappend vias $net_name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net_name [[$iterm getNet] getName]
    set net_vias [expr {[dict exists $vias $net_name] ? [dict get $vias $net_name] : {}}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "Metal4"} {
        continue
      }
      set reached 0
      foreach via $net_vias {
        lassign $via x0 y0 x1 y1
        if {$x0 < [$rect xMax] && [$rect xMin] < $x1 && $y0 < [$rect yMax] && [$rect yMin] < $y1} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        lappend unreached [format "%s/%s port at (%.2f, %.2f)" [$inst getName] \
          [[$iterm getMTerm] getName] [expr {[$rect xMin] / 1000.0}] [expr {[$rect yMin] / 1000.0}]]
      }
    }
  }
}
report_check "every SRAM supply port has a via" $unreached

puts "checks: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
