# ============================================================================
# pins.tcl
# Port pins on their edges, by interface
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_left   [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top    [expr {double([$die yMax]) / $dbu}]
set centre_x   [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y   [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

set vertical_layer   Metal2
set horizontal_layer Metal3
set vertical_track   0.48
set horizontal_track 0.42
set vertical_pitch   [expr {8 * $vertical_track}]
# West pins every PIN_WEST_TRACKS horizontal tracks, six unless a level's
# outline needs them tighter to fit between its SRAM rows
set west_tracks      [expr {[info exists ::env(PIN_WEST_TRACKS)] && $::env(PIN_WEST_TRACKS) ne "" ? $::env(PIN_WEST_TRACKS) : 6}]
set horizontal_pitch [expr {$west_tracks * $horizontal_track}]
set pin_length       1.00

# Port bits in bus order
proc port_bits {block names} {
  set bits {}
  foreach name $names {
    set pattern [format {^%s(\[(\d+)\])?$} $name]
    set indexed {}
    foreach bterm [$block getBTerms] {
      set bit [$bterm getName]
      if {[regexp $pattern $bit -> bus index]} {
        lappend indexed [list [expr {$index eq "" ? 0 : $index}] $bit]
      }
    }
    if {[llength $indexed] == 0} {
      utl::error FLW 921 "Port $name is not in the netlist."
    }
    foreach entry [lsort -integer -index 0 $indexed] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# One row of pins along an edge, centred on a point
proc place_row {bits edge edge_position centre pitch track layer length} {
  set start [expr {$centre - ([llength $bits] - 1) * $pitch / 2.0}]
  set start [expr {round($start / $track) * $track}]
  set index 0
  foreach bit $bits {
    set position [expr {$start + $index * $pitch}]
    if {$edge eq "left"} {
      place_pin -pin_name $bit -layer $layer -location [list $edge_position $position] \
        -pin_size [list $length 0.20] -force_to_die_boundary
    } else {
      place_pin -pin_name $bit -layer $layer -location [list $position $edge_position] \
        -pin_size [list 0.20 $length] -force_to_die_boundary
    }
    incr index
  }
}

# Sample link, north, above the centre gap
set sample_bits [port_bits $block {sample_valid sample_ready sample_first sample_data}]
place_row $sample_bits top $die_top $centre_x $vertical_pitch $vertical_track $vertical_layer $pin_length

# Beam link, south, below the centre gap
set beam_bits [port_bits $block {beam_valid beam_ready beam_data beam_gate beam_pair}]
place_row $beam_bits bottom $die_bottom $centre_x $vertical_pitch $vertical_track $vertical_layer $pin_length

# APB, clocks, resets and scan, west, centred on the channel (listed top down)
set west_bits [port_bits $block {
  apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr
  apb_clk apb_rst_n core_clk core_rst_n
  scan_en scan_mode scan_in scan_out
}]
place_row [lreverse $west_bits] left $die_left $centre_y $horizontal_pitch $horizontal_track $horizontal_layer $pin_length

# The west row must lie in the opening between the SRAM rows, which is the
# channel and both pin keep-outs. The SRAMs are placed after the pins, so the
# rows are taken from the core and the SRAM's height.
set sram_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_height [expr {max($sram_height, double([[$inst getMaster] getHeight]) / $dbu)}]
  }
}
set sram_top    [expr {double([$core yMin]) / $dbu + $sram_height}]
set sram_bottom [expr {double([$core yMax]) / $dbu - $sram_height}]
set west_span [expr {([llength $west_bits] - 1) * $horizontal_pitch}]
if {$centre_y - $west_span / 2.0 < $sram_top || $centre_y + $west_span / 2.0 > $sram_bottom} {
  utl::error FLW 923 [format "The %d west pins span %.2f um at a pitch of %.2f um, more than the %.2f um between the SRAM rows." \
    [llength $west_bits] $west_span $horizontal_pitch [expr {$sram_bottom - $sram_top}]]
}

# Every port must have been placed above
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 922 "Ports without a pin: [join $unplaced { }]"
}

puts [format "Pins: %d north, %d south, %d west at %.2f um over %.2f um between the SRAM rows" \
  [llength $sample_bits] [llength $beam_bits] [llength $west_bits] $horizontal_pitch [expr {$sram_bottom - $sram_top}]]
