# ============================================================================
# spares.tcl
# Spare-cell clusters and revision tie pairs
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set pitch_x   [expr {round($::env(SPARE_PITCH_X) * $dbu)}]
set pitch_y   [expr {round($::env(SPARE_PITCH_Y) * $dbu)}]
set width     [expr {round($::env(SPARE_CLUSTER_WIDTH) * $dbu)}]
set tie_loads $::env(SPARE_TIE_LOADS)

set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set rows_per_cluster 5
set height [expr {$rows_per_cluster * $row_height}]

# ============================================================================
# Areas kept clear
# ============================================================================

# SRAMs with their pin keep-outs, and the read capture bands, so that the
# spares change neither the capture timing nor the SRAM pin routing
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set apb_box {}
set apb_region NULL
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[string match capture_* [$region getName]]} {
      lappend blocked $corners
    } elseif {[$region getName] eq "apb_west"} {
      set apb_box $corners
      set apb_region $region
    }
  }
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Free stretches of a column of the given width, bottom up
proc free_intervals {x0 x1 bottom top boxes} {
  set cuts {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $by1 > $bottom && $by0 < $top} {
      lappend cuts [list [expr {max($by0, $bottom)}] [expr {min($by1, $top)}]]
    }
  }
  set intervals {}
  set start $bottom
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut y0 y1
    if {$y0 > $start} {
      lappend intervals [list $start $y0]
    }
    set start [expr {max($start, $y1)}]
  }
  if {$start < $top} {
    lappend intervals [list $start $top]
  }
  return $intervals
}

# ============================================================================
# Cluster sites
# ============================================================================

# A column every pitch_x. Each free stretch of a column gets sites at an even
# spacing near pitch_y, at least one, so the channel between the SRAM rows
# gets one row of clusters and the centre gap several.
proc column_sites {x0 x1 bottom top pitch_y width height boxes} {
  set sites {}
  foreach interval [free_intervals $x0 $x1 $bottom $top $boxes] {
    lassign $interval y0 y1
    set length [expr {$y1 - $y0}]
    if {$length < 2 * $height} {
      continue
    }
    set count [expr {max(1, round(double($length) / $pitch_y))}]
    for {set i 0} {$i < $count} {incr i} {
      set y [expr {$y0 + round(($i + 0.5) * $length / $count) - $height / 2}]
      lappend sites [list $x0 $y]
    }
  }
  return $sites
}

set sites {}
for {set x [expr {[$core xMin] + $pitch_x / 2 - $width / 2}]} {$x + $width <= [$core xMax]} {incr x $pitch_x} {
  lappend sites {*}[column_sites $x [expr {$x + $width}] [$core yMin] [$core yMax] \
    $pitch_y $width $height $blocked]
}
set grid_sites [llength $sites]

# Control logic gets a grid at half the pitch over the middle of its
# registers, because late fixes land mostly in decode, handshake and
# sequencing logic. Only registers keep their module's name after synthesis.
proc control_box {block pattern} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low  [expr {[llength $xs] / 10}]
  set high [expr {[llength $xs] - 1 - $low}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

set control_sites 0
foreach pattern $::env(SPARE_CONTROL) {
  set box [control_box $block $pattern]
  if {$box eq {}} {
    utl::error FLW 961 "No placed cells match the control pattern $pattern."
  }
  lassign $box bx0 by0 bx1 by1
  puts [format "Spares: control %s between (%.0f, %.0f) and (%.0f, %.0f) um" $pattern \
    [expr {double($bx0) / $dbu}] [expr {double($by0) / $dbu}] [expr {double($bx1) / $dbu}] \
    [expr {double($by1) / $dbu}]]
  set half_x [expr {$pitch_x / 2}]
  set half_y [expr {$pitch_y / 2}]
  for {set column [expr {$bx0 - $width / 2}]} {$column <= $bx1} {incr column $half_x} {
    set x [expr {max([$core xMin], min($column, [$core xMax] - $width))}]
    foreach site [column_sites $x [expr {$x + $width}] [expr {max([$core yMin], $by0 - $height)}] \
                    [expr {min([$core yMax], $by1 + $height)}] $half_y $width $height $blocked] {
      lassign $site sx sy
      set near 0
      foreach other $sites {
        lassign $other ox oy
        if {abs($ox - $sx) < $half_x / 2 + $width && abs($oy - $sy) < $half_y / 2 + $height} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend sites $site
        incr control_sites
      }
    }
  }
}

# ============================================================================
# Cells
# ============================================================================

set clock_nets [dict create]
foreach clock {core_clk apb_clk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    utl::error FLW 962 "No clock port $clock."
  }
  dict set clock_nets $clock [$bterm getNet]
}

set mix {}
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] cell count
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 963 "Spare cell $cell is not in the library."
  }
  lappend mix $master $count
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set tie_pin    [lindex [$tie_master getMTerms] 0]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set tie_pin [$mterm getName]
  }
}

# Cells are laid out in rows from the site's corner and legalized with the
# rest. Clusters in the APB region join it, since the legalizer keeps other
# cells out. Data, scan and reset inputs go to shared tie cells of at most
# tie_loads loads each, and outputs stay open. A flip-flop takes the clock of
# its place, so it joins the tree and needs no new clock wire when it is
# used, but stays out of the scan chains.
proc place_cell {inst cursor_var x0 y0 width row_height} {
  upvar $cursor_var cursor
  lassign $cursor cx cy
  set cell_width [[$inst getMaster] getWidth]
  if {$cx + $cell_width > $x0 + $width && $cx > $x0} {
    set cx $x0
    incr cy $row_height
  }
  $inst setLocation $cx $cy
  $inst setPlacementStatus PLACED
  set cursor [list [expr {$cx + $cell_width}] $cy]
}

set made 0
set cluster 0
set kept {}
set counts [dict create]
set report [open [file join $::env(REPORTS_DIR) 3_3_spares.tsv] w]
puts $report "cluster\tx_um\ty_um\tclock\tcells"

foreach site $sites {
  lassign $site x0 y0
  set prefix [format spare_%02d $cluster]
  set clock [expr {$apb_box ne {} && [inside [expr {$x0 + $width / 2}] [expr {$y0 + $height / 2}] $apb_box] ? "apb_clk" : "core_clk"}]
  set cursor [list $x0 $y0]

  set tied {}
  set members 0
  foreach {master count} $mix {
    set kind [regsub {^sg13g2_} [$master getName] {}]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$i]
      if {![$master isSequential]} {
        lappend kept $inst
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect [dict get $clock_nets $clock]
        } else {
          lappend tied $iterm
        }
      }
      place_cell $inst cursor $x0 $y0 $width $row_height
      if {$clock eq "apb_clk"} {
        $apb_region addInst $inst
      }
      dict incr counts [$master getName]
      incr members
    }
  }

  set tie 0
  for {set i 0} {$i < [llength $tied]} {incr i $tie_loads} {
    set inst [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie]
    lappend kept $inst
    set net [odb::dbNet_create $block ${prefix}_tied_$tie]
    [$inst findITerm $tie_pin] connect $net
    foreach iterm [lrange $tied $i [expr {$i + $tie_loads - 1}]] {
      $iterm connect $net
    }
    place_cell $inst cursor $x0 $y0 $width $row_height
    if {$clock eq "apb_clk"} {
      $apb_region addInst $inst
    }
    dict incr counts [$tie_master getName]
    incr members
    incr tie
  }

  puts $report [format "%s\t%.1f\t%.1f\t%s\t%d" $prefix [expr {double($x0) / $dbu}] \
    [expr {double($y0) / $dbu}] $clock $members]
  incr made $members
  incr cluster
}
close $report

# Gates and ties are kept from repair and removal once they have their
# supplies. Flip-flops stay free, since the tree builder stops at a kept one.
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

puts [format "Spares: %d cells in %d clusters (%d on the grid, %d over control logic)" \
  $made $cluster $grid_sites $control_sites]
dict for {cell count} $counts {
  puts [format "Spares: %5d %s" $count $cell]
}

# ============================================================================
# Revision ties
# ============================================================================

# Each bit's open tie cell is put beside the one that drives the bit, so
# that a metal-only change of the value stays within the pair
set pairs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*u_revision\.gen_bit\\?\[\d+\\?\])\.u_(high|low)$} $name -> bit side]} {
    continue
  }
  set other [$block findInst $bit.u_[expr {$side eq "high" ? "low" : "high"}]]
  if {$other eq "NULL"} {
    utl::error FLW 964 "Revision tie $name has no twin."
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [llength [[$iterm getNet] getITerms]] > 1} {
      set open 0
    }
  }
  if {$open} {
    lassign [$other getLocation] x y
    $inst setLocation [expr {$x + [[$other getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
    incr pairs
  }
}
if {$pairs != 8} {
  utl::error FLW 965 "Expected 8 revision tie pairs, placed $pairs."
}
puts "Spares: 8 revision tie pairs placed side by side"
