# ============================================================================
# outline.tcl
# Core and die outline from the netlist's cell area
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}

set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Cell and macro area
set cell_area  0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set macro_area   [expr {$macro_area + $width * $height}]
    set macro_height [expr {max($macro_height, $height)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# Core at the target utilization, at an aspect ratio or at a given height
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
if {[info exists ::env(OUTLINE_HEIGHT)] && $::env(OUTLINE_HEIGHT) ne ""} {
  set core_height $::env(OUTLINE_HEIGHT)
  set core_width  [expr {$core_area / $core_height}]
} else {
  set core_width  [expr {sqrt($core_area * $::env(OUTLINE_ASPECT))}]
  set core_height [expr {$core_width / $::env(OUTLINE_ASPECT)}]
}

set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

# Frozen outline: the derivation still runs, so the log shows the drift
if {[info exists ::env(OUTLINE_CORE)] && $::env(OUTLINE_CORE) ne ""} {
  puts [format "Outline: derived core %.2f x %.2f um, frozen core %s um" \
    $core_width $core_height $::env(OUTLINE_CORE)]
  lassign $::env(OUTLINE_CORE) core_width core_height
}

# Two SRAM rows and their pin keep-outs must leave a channel between them
set channel [expr {$core_height - 2 * ($macro_height + $::env(SRAM_KEEPOUT_PINS))}]
if {$channel < 100.0} {
  utl::error FLW 901 "Core height $core_height um leaves a channel of only $channel um between the SRAM rows."
}

# Margins are whole sites and rows, which the rows are snapped to anyway
set margin_x   [expr {ceil($::env(OUTLINE_MARGIN) / $site_width) * $site_width}]
set margin_y   [expr {ceil($::env(OUTLINE_MARGIN) / $row_height) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Outline: cells %.0f um2, macros %.0f um2, utilization %.0f%%" \
  $cell_area $macro_area $::env(OUTLINE_UTILIZATION)]
puts [format "Outline: core %.2f x %.2f um, die %.2f x %.2f um, channel %.2f um" \
  $core_width $core_height $die_width $die_height $channel]
