# ============================================================================
# spare_report.tcl
# Spare cells, clusters and register distances
# ============================================================================

read_db $::env(SPARE_REPORT_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set um    [expr {1.0 / $dbu}]

# ============================================================================
# Spares by cluster and cell
# ============================================================================

set clusters [dict create]
set kinds    [dict create]
set free_kinds [dict create]
set placed   0
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell   [$master getName]
  if {[$master isBlock] || [string match sg13g2_fill* $cell] || [string match sg13g2_decap* $cell]
      || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr placed
  set name [$inst getName]
  set box  [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^(spare_\d+)_} $name -> cluster]} {
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
          && [llength [[$iterm getNet] getITerms]] > 1 && ![regexp {_tie_\d+$} $name]} {
        set free 0
      }
    }
    dict lappend clusters $cluster [list $x $y $cell $free]
    dict incr kinds $cell
    dict incr free_kinds $cell $free
  } elseif {[$master isSequential]} {
    lappend registers [list [string map {\\ {}} $name] $x $y]
  }
}
if {[dict size $clusters] == 0} {
  utl::error FLW 971 "No spare cell in $::env(SPARE_REPORT_ODB)."
}

set report [open $::env(SPARE_REPORT_FILE) w]
set spares 0
dict for {cell count} $kinds {
  incr spares $count
}
puts $report [format "Spare cells: %d in %d clusters, %.2f%% of %d placed standard cells (fill and taps left out)" \
  $spares [dict size $clusters] [expr {100.0 * $spares / $placed}] $placed]
puts $report ""
puts $report "Flip-flops that a change takes are renamed as the RTL names them and leave"
puts $report "these counts. Other cells count as free while their output drives nothing."
puts $report ""
puts $report [format "%-24s %6s %6s" "Cell" "Count" "Free"]
foreach cell [lsort [dict keys $kinds]] {
  puts $report [format "%-24s %6d %6d" $cell [dict get $kinds $cell] [dict get $free_kinds $cell]]
}

# The clock port behind a flip-flop's clock pin, through the tree's buffers
proc clock_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "none"
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  return "none"
}

# Each cluster's centre is the mean of its cells' centres after legalization
puts $report ""
puts $report [format "%-10s %9s %9s %9s %6s %6s %s" "Cluster" "x (um)" "y (um)" "Span (um)" "Cells" "Free" "Clock"]
set centres {}
foreach cluster [lsort [dict keys $clusters]] {
  set cells [dict get $clusters $cluster]
  set sx 0
  set sy 0
  foreach entry $cells {
    lassign $entry x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $cells]}]
  set cy [expr {$sy / [llength $cells]}]
  set span 0
  set free 0
  foreach entry $cells {
    lassign $entry x y cell cell_free
    set span [expr {max($span, abs($x - $cx) + abs($y - $cy))}]
    incr free $cell_free
  }
  set clock "-"
  foreach flop_name [list ${cluster}_sdfrbpq_1_0 ${cluster}_sdfrbpq_1_1] {
    set flop [$block findInst $flop_name]
    if {$flop ne "NULL"} {
      set clock [clock_root [[$flop findITerm CLK] getNet]]
    }
  }
  lappend centres [list $cluster $cx $cy]
  puts $report [format "%-10s %9.1f %9.1f %9.1f %6d %6d %s" $cluster [expr {$cx * $um}] [expr {$cy * $um}] \
    [expr {$span * $um}] [llength $cells] $free $clock]
}

# ============================================================================
# Register to nearest cluster
# ============================================================================

# Distances are Manhattan, as a route would run
set distances {}
set worst_name ""
set worst 0
foreach register $registers {
  lassign $register name x y
  set nearest inf
  foreach centre $centres {
    lassign $centre cluster cx cy
    set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
  }
  lappend distances $nearest
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name $name
  }
}
set distances [lsort -real $distances]
set count [llength $distances]
puts $report ""
puts $report [format "Register to nearest cluster over %d registers: median %.0f um, 90%% %.0f um, worst %.0f um (%s)" \
  $count [expr {[lindex $distances [expr {$count / 2}]] * $um}] \
  [expr {[lindex $distances [expr {$count * 9 / 10}]] * $um}] [expr {$worst * $um}] $worst_name]
# ============================================================================
# Revision tie pairs
# ============================================================================

# The cell that drives a load sets the bit; its twin stands open beside it
puts $report ""
puts $report [format "%-4s %-44s %9s %9s %s" "Bit" "Cell" "x (um)" "y (um)" "State"]
set pairs 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {u_revision\.gen_bit\[(\d)\]\.u_(high|low)$} $name -> bit side]} {
    continue
  }
  set state open
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set state drives
    }
  }
  set box [$inst getBBox]
  puts $report [format "%-4s %-44s %9.2f %9.2f %s" $bit $name [expr {[$box xMin] * $um}] [expr {[$box yMin] * $um}] $state]
  incr pairs
}
if {$pairs != 16} {
  utl::error FLW 972 "Expected 16 revision tie cells, found $pairs."
}
close $report

puts "Spare report: $::env(SPARE_REPORT_FILE)"
