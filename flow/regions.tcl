# ============================================================================
# regions.tcl
# APB domain held at the west end of the channel
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Channel between the SRAM rows' pin keep-outs
set keepout_pins [expr {round($::env(SRAM_KEEPOUT_PINS) * $dbu)}]
set bottom [$core yMin]
set top    [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] == [$core yMax]} {
    set top [expr {min($top, [$box yMin] - $keepout_pins)}]
  } else {
    set bottom [expr {max($bottom, [$box yMax] + $keepout_pins)}]
  }
}

# Every register on apb_clk: the register file, the APB side of the
# crossings and the APB reset synchronizer. Their logic follows them.
set width  [expr {round($::env(APB_REGION_WIDTH) * $dbu)}]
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
