# ============================================================================
# port_buffers.tcl
# Port buffers restored and kept through timing repair
# ============================================================================

# Timing-driven placement and timing repair remove buffers where that gains
# slack, a port's own buffer among them, which leaves logic at the pin. Each
# data port that lost its buffer gets a new one at its pin, and every port
# buffer is kept from here on. The clock ports lead to their trees.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

proc is_buffer {inst} {
  regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

proc place_at_pin {inst bterm core} {
  set box [lindex [$bterm getBPins] 0]
  set box [[lindex [$box getBoxes] 0] getBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setLocation [expr {max([$core xMin], min($x, [$core xMax]))}] \
    [expr {max([$core yMin], min($y, [$core yMax]))}]
  $inst setPlacementStatus PLACED
}

set kept {}
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in {core_clk apb_clk}} {
    continue
  }

  # An output needs a buffer as its driver, an input as its only loads
  set others {}
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      if {[$iterm isOutputSignal] && ![is_buffer [$iterm getInst]]} {
        set others [$net getITerms]
      }
    } elseif {![is_buffer [$iterm getInst]]} {
      lappend others $iterm
    }
  }

  # Those cells move behind a new buffer at the pin
  if {[llength $others] > 0} {
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$added]
    set inner  [odb::dbNet_create $block port_buffer_${added}_net]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    }
    place_at_pin $buffer $bterm $core
    puts "Ports: $name had lost its buffer, [$buffer getName] added"
    incr added
  }

  foreach iterm [$net getITerms] {
    lappend kept [$iterm getInst]
  }
}

# Input buffers of the ports that the level names are moved to their pins,
# so that the buffer drives the long wire and the pin carries only its input
if {[info exists ::env(PORT_BUFFERS_AT_PINS)]} {
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set name [$bterm getName]
    if {![llength [lmap pattern $::env(PORT_BUFFERS_AT_PINS) {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[is_buffer [$iterm getInst]]} {
        place_at_pin [$iterm getInst] $bterm $core
        incr moved
      }
    }
  }
  puts "Ports: $moved input buffers moved to their pins"
}

# New buffers take their supplies before they are kept
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "Ports: [llength $kept] port buffers kept, $added added"
