# ============================================================================
# macros.tcl
# SRAM rows by bank index, with keep-outs
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set keepout_pins  [expr {round($::env(SRAM_KEEPOUT_PINS) * $dbu)}]
set keepout_sides [expr {round($::env(SRAM_KEEPOUT_SIDES) * $dbu)}]
set column_gap    [expr {round($::env(SRAM_COLUMN_GAP) * $dbu)}]

# Banks by index from the instance name, gen_bank[s].u_bank.u_sram.u_macro
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {gen_bank\\?\[(\d+)\\?\][./]u_bank[./]u_sram[./]u_macro$} $name -> bank]} {
    utl::error FLW 931 "Macro $name is not a bank SRAM."
  }
  dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 932 "Expected banks 0 to 7, found [lsort -integer [dict keys $banks]]."
}

set width  [[[dict get $banks 0] getMaster] getWidth]
set height [[[dict get $banks 0] getMaster] getHeight]

set centre_gap [expr {[$core dx] - 4 * $width - 2 * $column_gap}]
if {$centre_gap < 2 * $keepout_sides} {
  utl::error FLW 933 "The core is too narrow for four SRAM columns."
}

# Even banks take the two west columns and odd banks the two east columns, so
# with one lane the arrangement stays the same. Within a half, bank s / 2
# counts outer north, inner north, outer south, inner south. The north row is
# R0 and the south row MX, which turns both rows' pins to the centre channel.
dict for {bank inst} $banks {
  set slot [expr {$bank / 2}]
  set inner [expr {$slot % 2}]
  set north [expr {$slot < 2}]

  if {$bank % 2 == 0} {
    set x [expr {[$core xMin] + $inner * ($width + $column_gap)}]
  } else {
    set x [expr {[$core xMax] - $width - $inner * ($width + $column_gap)}]
  }
  if {$north} {
    set y [expr {[$core yMax] - $height}]
    $inst setOrient R0
  } else {
    set y [$core yMin]
    $inst setOrient MX
  }
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED

  # Keep-out, wide on the pin edge, clipped to the core
  set box [$inst getBBox]
  set left   [expr {max([$box xMin] - $keepout_sides, [$core xMin])}]
  set right  [expr {min([$box xMax] + $keepout_sides, [$core xMax])}]
  if {$north} {
    set bottom [expr {[$box yMin] - $keepout_pins}]
    set top    [$box yMax]
  } else {
    set bottom [$box yMin]
    set top    [expr {[$box yMax] + $keepout_pins}]
  }
  odb::dbBlockage_create $block $left $bottom $right $top

  puts [format "Macro: bank %d %s at (%.2f, %.2f) %s" $bank [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

puts [format "Macro: centre gap %.2f um" [expr {double($centre_gap) / $dbu}]]
