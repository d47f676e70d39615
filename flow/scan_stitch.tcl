# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, one clock each
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count   $::env(SCAN_CHAINS)
set shared_clock  $::env(SCAN_SHARED_CLOCK)
set core_clock    $::env(SCAN_CORE_CLOCK)

# Clock port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Ports were buffered before the chains existed, so each scan port gets its
# own buffer here, placed at the pin
proc port_buffer {block name input output port} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set core [$block getCoreArea]
  lassign [position $port] x y
  $buffer setLocation [expr {max([$core xMin], min($x, [$core xMax]))}] \
    [expr {max([$core yMin], min($y, [$core yMax]))}]
  $buffer setPlacementStatus PLACED
}

proc position {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Scan flops by clock
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  utl::error FLW 971 "No scan flops to stitch."
}

set clock_of {}
foreach inst $flops {
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni [list $shared_clock $core_clock]} {
    utl::error FLW 972 "[$inst getName] is clocked from '$port', which no chain carries."
  }
  dict set clock_of [$inst getName] $port
}

# ============================================================================
# Synchronizers
# ============================================================================

# The first stage of a synchronizer must be followed in its chain by its own
# second stage. Otherwise the first stage would end a chain or feed a flop
# other than the second stage, and the crossing check would fail it. Both
# synchronizer modules name their flops stage1 and stage2, which synthesis
# may follow with a tag of the register's kind.
set second_of {}
foreach inst $flops {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(.+)\.stage1(\$.*)?$} $name -> owner]} {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  set partner "NULL"
  foreach iterm [$q_net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" &&
        [regexp {^(.+)\.stage2(\$.*)?$} [string map {\\ {}} [$load getName]] -> load_owner]
        && $load_owner eq $owner} {
      set partner $load
    }
  }
  if {$partner eq "NULL"} {
    utl::error FLW 973 "No second stage found for $name."
  }
  if {[dict get $clock_of [$inst getName]] ne [dict get $clock_of [$partner getName]]} {
    utl::error FLW 974 "The stages of $owner are on different clocks."
  }
  dict set second_of [$inst getName] $partner
}
if {[dict size $second_of] == 0} {
  utl::error FLW 975 "No synchronizer found among the scan flops."
}

# A unit is one flop, or a synchronizer's two stages, which are never split
set seconds {}
dict for {first second} $second_of {
  lappend seconds [$second getName]
}
set units {}
foreach inst $flops {
  if {[$inst getName] in $seconds} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_of [$inst getName]]} {
    lappend members [dict get $second_of [$inst getName]]
  }
  dict lappend units [dict get $clock_of [$inst getName]] \
    [list $members {*}[position $inst] {*}[position [lindex $members end]]]
}

# ============================================================================
# Chains
# ============================================================================

# The core flops are cut into slices along the strip, each slice holding its
# share of flops, and every slice becomes one chain
proc slices {units count} {
  set units [lsort -integer -index 1 $units]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 0]]
  }
  set slices {}
  set slice {}
  set filled 0
  set done 0
  foreach unit $units {
    lappend slice $unit
    incr filled [llength [lindex $unit 0]]
    set target [expr {round(double($total) * ([llength $slices] + 1) / $count)}]
    if {$done + $filled >= $target && [llength $slices] < $count - 1} {
      lappend slices $slice
      incr done $filled
      set slice {}
      set filled 0
    }
  }
  lappend slices $slice
  return $slices
}

# Each chain starts at its western unit and takes the nearest free unit next
proc order_units {units} {
  set units [lsort -integer -index 1 $units]
  set ordered [list [lindex $units 0]]
  set free [lrange $units 1 end]
  lassign [lindex $units 0] members x0 y0 x y
  while {[llength $free] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach unit $free {
      set distance [expr {abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $free $best]
    set free [lreplace $free $best $best]
    lappend ordered $unit
    lassign $unit members x0 y0 x y
  }
  return $ordered
}

set chains [list [dict get $units $shared_clock]]
lappend chains {*}[slices [dict get $units $core_clock] [expr {$chain_count - 1}]]

# ============================================================================
# Stitching
# ============================================================================

set chain 0
set lengths {}
foreach chain_units $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 975 "Ports scan_in\[$chain\] and scan_out\[$chain\] are needed."
  }
  set port_net [$in_port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $port_net
  }
  set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  port_buffer $block "scan_input_$chain" $port_net $net $in_port

  set length 0
  set wire 0
  lassign [position $in_port] px py
  foreach unit [order_units $chain_units] {
    foreach inst [lindex $unit 0] {
      set scan_in [$inst findITerm SCD]
      $scan_in disconnect
      $scan_in connect $net
      set net [[$inst findITerm Q] getNet]
      lassign [position $inst] x y
      set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
      set px $x
      set py $y
      incr length
    }
  }

  # The tie cell that held scan_out low until now gives way to the buffer
  set port_net [$out_port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $out_port connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    if {[regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  port_buffer $block "scan_output_$chain" $net $port_net $out_port

  lassign [position $out_port] x y
  set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
  lappend lengths $length
  puts [format "Scan: chain %d on %s, %d flops, %.0f um" $chain \
    [expr {$chain == 0 ? $shared_clock : $core_clock}] $length [expr {double($wire) / $dbu}]]
  incr chain
}
puts "Scan: [llength $flops] flops in $chain_count chains, lengths [join $lengths {, }]"

# ============================================================================
# Scan enable
# ============================================================================

# Every SCE must see scan_en through buffers and inverters with even polarity
proc enable_pins {net polarity} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
      lappend pins {*}[enable_pins [[$inst getFirstOutput] getNet] \
        [expr {$kind eq "inv" ? 1 - $polarity : $polarity}]]
    } elseif {[[$iterm getMTerm] getName] eq "SCE" && $polarity == 0} {
      lappend pins [$inst getName]
    }
  }
  return $pins
}

set enabled {}
foreach name [enable_pins [[$block findBTerm scan_en] getNet] 0] {
  dict set enabled $name 1
}
set missing 0
foreach inst $flops {
  if {![dict exists $enabled [$inst getName]]} {
    incr missing
  }
}
if {$missing > 0} {
  utl::error FLW 976 "$missing scan flops do not see scan_en at SCE."
}
