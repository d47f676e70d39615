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

# ============================================================================
# Read captures
# ============================================================================

# The read captures of a bank are clocked after the other registers, so a
# chain needs a hold buffer wherever it enters a bank's group. Each bank's
# captures are therefore kept as one run, ordered along the row at the
# SRAM's pins.
set bank_of {}
set banks {}
foreach inst $flops {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^gen_bank\[(\d+)\]\.u_bank\.read_data\[\d+\]$} $name -> bank]} {
    continue
  }
  if {[dict get $clock_of [$inst getName]] ne $core_clock} {
    utl::error FLW 977 "Read capture $name is not on $core_clock."
  }
  dict set bank_of [$inst getName] $bank
  dict lappend banks $bank [list $inst {*}[position $inst]]
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 978 "Read captures found for banks [lsort -integer [dict keys $banks]], not 0 to 7."
}
set capture_count [llength [dict get $banks 0]]
dict for {bank captures} $banks {
  if {[llength $captures] != $capture_count} {
    utl::error FLW 979 "Bank $bank has [llength $captures] read captures, bank 0 has $capture_count."
  }
}

# ============================================================================
# Units
# ============================================================================

# A unit is one flop, a synchronizer's two stages, which are never split, or
# a bank's captures. A unit holds its members, the position of its first and
# of its last member, and whether it may be taken in reverse.
set seconds {}
dict for {first second} $second_of {
  lappend seconds [$second getName]
}
set units {}
foreach inst $flops {
  if {[$inst getName] in $seconds || [dict exists $bank_of [$inst getName]]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_of [$inst getName]]} {
    lappend members [dict get $second_of [$inst getName]]
  }
  dict lappend units [dict get $clock_of [$inst getName]] \
    [list $members {*}[position $inst] {*}[position [lindex $members end]] 0]
}

# The sort is by x with y only to break ties, because global placement gives
# each capture a y of its own
set bank_units {}
dict for {bank captures} $banks {
  set members {}
  foreach capture [lsort -integer -index 1 [lsort -integer -index 2 $captures]] {
    lappend members [lindex $capture 0]
  }
  dict set bank_units $bank \
    [list $members {*}[position [lindex $members 0]] {*}[position [lindex $members end]] 1]
}

# ============================================================================
# Chains
# ============================================================================

# The core flops are cut into slices along the strip, each slice holding its
# share of flops, and every slice becomes one chain. A bank goes whole to the
# slice that a cut of its single flops gives most of them, and that slice
# takes as many fewer single flops. A fixed unit names its slice at index 6.
proc slices {units count {fixed {}}} {
  set units [lsort -integer -index 1 $units]
  set total 0
  foreach unit [concat $units $fixed] {
    incr total [llength [lindex $unit 0]]
  }

  set slices {}
  set slice [lsearch -all -inline -exact -integer -index 6 $fixed 0]
  set filled [unit_flops $slice]
  set done 0
  foreach unit $units {
    while {[llength $slices] < $count - 1 &&
           $done + $filled >= round(double($total) * ([llength $slices] + 1) / $count)} {
      lappend slices $slice
      incr done $filled
      set slice [lsearch -all -inline -exact -integer -index 6 $fixed [llength $slices]]
      set filled [unit_flops $slice]
    }
    lappend slice $unit
    incr filled [llength [lindex $unit 0]]
  }
  while {[llength $slices] < $count} {
    lappend slices $slice
    set slice [lsearch -all -inline -exact -integer -index 6 $fixed [llength $slices]]
  }
  return $slices
}

proc unit_flops {units} {
  set flops 0
  foreach unit $units {
    incr flops [llength [lindex $unit 0]]
  }
  return $flops
}

# Each chain starts at its western unit and takes the nearest free unit next
proc nearest_path {units} {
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

proc gap {from to} {
  expr {abs([lindex $from 3] - [lindex $to 1]) + abs([lindex $from 4] - [lindex $to 2])}
}

# A bank's captures first join the path one by one. They are then taken out
# and the bank's run goes in whole, in either direction, where it adds the
# least wire between the chain's ports.
proc order_units {units in_port out_port} {
  set runs {}
  set captured {}
  set singles {}
  foreach unit $units {
    if {![lindex $unit 5]} {
      lappend singles $unit
      continue
    }
    lappend runs $unit
    foreach member [lindex $unit 0] {
      dict set captured $member 1
      lappend singles [list [list $member] {*}[position $member] {*}[position $member] 0]
    }
  }
  if {[llength $runs] == 0} {
    return [nearest_path $singles]
  }

  set path [list [list {} {*}$in_port {*}$in_port 0]]
  foreach unit [nearest_path $singles] {
    if {![dict exists $captured [lindex $unit 0 0]]} {
      lappend path $unit
    }
  }
  lappend path [list {} {*}$out_port {*}$out_port 0]

  foreach run $runs {
    lassign $run members x0 y0 x1 y1
    set best_cost inf
    foreach candidate [list $run [list [lreverse $members] $x1 $y1 $x0 $y0 1]] {
      for {set index 1} {$index < [llength $path]} {incr index} {
        set before [lindex $path [expr {$index - 1}]]
        set after [lindex $path $index]
        set cost [expr {[gap $before $candidate] + [gap $candidate $after] - [gap $before $after]}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best_index $index
          set best_run $candidate
        }
      }
    }
    set path [linsert $path $best_index $best_run]
  }
  return [lrange $path 1 end-1]
}

# A first cut with every capture as a single flop gives each bank its chain
set core_units [dict get $units $core_clock]
set core_chains [expr {$chain_count - 1}]
set singles $core_units
dict for {bank unit} $bank_units {
  foreach member [lindex $unit 0] {
    lappend singles [list [list $member] {*}[position $member] {*}[position $member] 0]
  }
}
set slice_of {}
set index 0
foreach slice [slices $singles $core_chains] {
  foreach unit $slice {
    dict set slice_of [[lindex $unit 0 0] getName] $index
  }
  incr index
}

set fixed {}
dict for {bank unit} $bank_units {
  set votes [lrepeat $core_chains 0]
  foreach member [lindex $unit 0] {
    set slice [dict get $slice_of [$member getName]]
    lset votes $slice [expr {[lindex $votes $slice] + 1}]
  }
  set home [lsearch -exact $votes [tcl::mathfunc::max {*}$votes]]
  lappend fixed [list {*}$unit $home]
}

set chains [list [dict get $units $shared_clock]]
foreach slice [slices $core_units $core_chains $fixed] {
  set chain_units {}
  foreach unit $slice {
    lappend chain_units [lrange $unit 0 5]
  }
  lappend chains $chain_units
}

# ============================================================================
# Stitching
# ============================================================================

set chain 0
set lengths {}
set runs {}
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
  foreach unit [order_units $chain_units [position $in_port] [position $out_port]] {
    foreach inst [lindex $unit 0] {
      set scan_in [$inst findITerm SCD]
      $scan_in disconnect
      $scan_in connect $net
      set net [[$inst findITerm Q] getNet]
      incr length
      if {[dict exists $bank_of [$inst getName]]} {
        dict lappend runs [dict get $bank_of [$inst getName]] [list $chain $length]
      }
      lassign [position $inst] x y
      set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
      set px $x
      set py $y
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

foreach bank [lsort -integer [dict keys $runs]] {
  set places [dict get $runs $bank]
  lassign [lindex $places 0] chain first
  lassign [lindex $places end] chain last
  puts [format "Scan: bank %d read captures on chain %d, flops %d to %d, %d captures" \
    $bank $chain $first $last [llength $places]]
}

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
