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

# The SRAM read sets the clock, so each bank's capture registers are held in
# a band just outside its pin keep-out. They are found by connection, as the
# flops whose D is driven by A_DOUT, directly or through buffers.
proc capture_flops {macro} {
  set flops {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)} $master]} {
          lappend nets [[$inst getFirstOutput] getNet]
        } elseif {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
          lappend flops $inst
        }
      }
    }
  }
  return [lsort -unique $flops]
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
  } else {
    set band_bottom [expr {[$box yMax] + $keepout_pins}]
    set band_top    [expr {$band_bottom + $depth}]
    set bottom [expr {max($bottom, $band_top)}]
  }

  set flops [capture_flops $macro]
  if {[llength $flops] == 0} {
    utl::error FLW 952 "No capture register found at [$macro getName]."
  }
  regexp {gen_bank\\?\[(\d+)\\?\]} [$macro getName] -> bank
  set region [odb::dbRegion_create $block capture_$bank]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $band_bottom [$box xMax] $band_top
  foreach flop $flops {
    $region addInst $flop
  }
  incr captured [llength $flops]
}
puts [format "Region: %d capture registers in bands of %.0f um at the SRAM pins" \
  $captured [expr {double($depth) / $dbu}]]

# ============================================================================
# APB domain
# ============================================================================

# Every register on apb_clk is held here, which takes the register file, the
# APB side of the crossings and the APB reset synchronizer. Their logic
# follows them.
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
