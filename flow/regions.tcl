# ============================================================================
# regions.tcl
# Regions for the APB domain and the read capture registers
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set keepout_pins [expr {round($::env(SRAM_KEEPOUT_PINS) * $dbu)}]
set depth        [expr {round($::env(CAPTURE_REGION_DEPTH) * $dbu)}]

# ============================================================================
# Read capture registers
# ============================================================================

# The SRAM read sets the clock, so each capture register sits at its own
# A_DOUT pin, in the two rows just outside the pin keep-out, and is driven by
# the pin alone. Even bits take the row nearer the SRAM, odd bits the next,
# because a scan flop is wider than the pin pitch.
proc capture_flops {macro} {
  set flops {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
        lappend flops [list $inst $iterm]
      }
    }
  }
  return $flops
}

proc row_at {block y} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  utl::error FLW 953 "No row at y [expr {double($y) / [$block getDbUnitsPerMicron]}] um for the read captures."
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [[[lindex [$block getRows] 0] getBBox] yMin]
set row_left   [[[lindex [$block getRows] 0] getBBox] xMin]

set capture_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_bank\[(\d+)\]\.u_bank\.u_capture_gate\.u_cell$} [string map {\\ {}} [$inst getName]] -> bank]} {
    dict set capture_gates $bank $inst
  }
}

set bottom [$core yMin]
set top    [$core yMax]
set captured 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  if {[$box yMax] == [$core yMax]} {
    set band_top    [expr {[$box yMin] - $keepout_pins}]
    set band_bottom [expr {$band_top - $depth}]
    set top [expr {min($top, $band_bottom)}]
    set near [expr {$row_origin + (($band_top - $row_origin) / $row_height - 1) * $row_height}]
    set rows [list $near [expr {$near - $row_height}]]
  } else {
    set band_bottom [expr {[$box yMax] + $keepout_pins}]
    set band_top    [expr {$band_bottom + $depth}]
    set bottom [expr {max($bottom, $band_top)}]
    set near [expr {$row_origin + (($band_bottom - $row_origin + $row_height - 1) / $row_height) * $row_height}]
    set rows [list $near [expr {$near + $row_height}]]
  }

  set flops [capture_flops $macro]
  if {[llength $flops] == 0} {
    utl::error FLW 952 "No capture register found at [$macro getName]."
  }
  regexp {gen_bank\\?\[(\d+)\\?\]} [$macro getName] -> bank
  set region [odb::dbRegion_create $block capture_$bank]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $band_bottom [$box xMax] $band_top

  foreach pair $flops {
    lassign $pair flop pin
    regexp {\[(\d+)\]} [[$pin getMTerm] getName] -> bit
    set y [lindex $rows [expr {$bit % 2}]]
    set pin_box [$pin getBBox]
    set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set x [expr {$row_left + (($centre - [[$flop getMaster] getWidth] / 2 - $row_left) / $site_width) * $site_width}]
    $flop setOrient [[row_at $block $y] getOrient]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    $region addInst $flop
    [$pin getNet] setDoNotTouch 1
  }
  incr captured [llength $flops]

  # The capture gate starts in the gap of the near row at A_CLK and stays
  # in the band, so that the SRAM's clock driver and the capture branch
  # start together. The placer needs a movable cell in every region.
  set gate [dict get $capture_gates $bank]
  set clock_box [[$macro findITerm A_CLK] getBBox]
  set centre [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  set y [lindex $rows 0]
  $gate setOrient [[row_at $block $y] getOrient]
  $gate setLocation [expr {$row_left + (($centre - [[$gate getMaster] getWidth] / 2 - $row_left) / $site_width) * $site_width}] $y
  $gate setPlacementStatus PLACED
  $region addInst $gate
}
puts [format "Region: %d capture registers placed at their A_DOUT pins, bands of %.0f um" \
  $captured [expr {double($depth) / $dbu}]]

# ============================================================================
# APB domain
# ============================================================================

# Every register on apb_clk is held here, which takes the register file, the
# APB side of the crossings and the APB reset synchronizer. Their logic
# follows them.
# The region spans the channel between the capture bands. Its width is
# APB_REGION_WIDTH, or where a level gives APB_REGION_AREA, that area over
# the channel's height, in whole sites.
if {[info exists ::env(APB_REGION_AREA)] && $::env(APB_REGION_AREA) ne ""} {
  set height_um [expr {double($top - $bottom) / $dbu}]
  set width [expr {int(ceil($::env(APB_REGION_AREA) / $height_um * $dbu / $site_width)) * $site_width}]
} else {
  set width [expr {round($::env(APB_REGION_WIDTH) * $dbu)}]
}
set region [odb::dbRegion_create $block apb_west]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] $bottom [expr {[$core xMin] + $width}] $top

set members 0
foreach cell [all_registers -clock apb_clk -cells] {
  $region addInst [$block findInst [get_full_name $cell]]
  incr members
}
if {$members == 0} {
  utl::error FLW 951 "No register on apb_clk for the west region."
}
puts [format "Region: %d registers on apb_clk in the west %.0f x %.0f um" $members \
  [expr {double($width) / $dbu}] [expr {double($top - $bottom) / $dbu}]]

# ============================================================================
# Units
# ============================================================================

# Where a level names UNIT_REGIONS_TCL, each unit there is held in its box,
# its logic with its registers. Units that share a box share one region.
if {[info exists ::env(UNIT_REGIONS_TCL)] && $::env(UNIT_REGIONS_TCL) ne ""} {
  source [file dirname [info script]]/units.tcl
  source $::env(UNIT_REGIONS_TCL)
  set members [unit_cells $block $unit_patterns]

  set regions [dict create]
  set region_area [dict create]
  foreach {unit box} $unit_regions {
    if {![dict exists $regions $box]} {
      set region [odb::dbRegion_create $block unit_$unit]
      $region setRegionType INCLUSIVE
      lassign $box x0 y0 x1 y1
      odb::dbBox_create $region [expr {[$core xMin] + round($x0 * $dbu)}] [expr {[$core yMin] + round($y0 * $dbu)}] \
        [expr {[$core xMin] + round($x1 * $dbu)}] [expr {[$core yMin] + round($y1 * $dbu)}]
      dict set regions $box $region
    }
    set region [dict get $regions $box]
    set area 0.0
    foreach inst [dict get $members $unit] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst getRegion] ne "NULL"} {
        continue
      }
      $region addInst $inst
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    if {$area == 0} {
      utl::error FLW 955 "No cell of unit $unit for its region."
    }
    dict set region_area $box [expr {([dict exists $region_area $box] ? [dict get $region_area $box] : 0.0) + $area}]
    puts [format "Region: unit %-10s %6d cells %8.0f um2" $unit [llength [dict get $members $unit]] $area]
  }
  dict for {box area} $region_area {
    lassign $box x0 y0 x1 y1
    puts [format "Region: box %s, %.0f x %.0f um, %.0f um2 of cells, density %.2f" $box \
      [expr {$x1 - $x0}] [expr {$y1 - $y0}] $area [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]]
  }
}
