# ============================================================================
# apply.tcl
# Maps a metal-only change onto spare cells
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set max_fanout 8

source $::env(ECO_FUNCTIONS_TCL)
source $::env(ECO_CHANGE)

set report [open $::env(ECO_REPORT) w]
set touched [dict create]

proc escaped {name} {
  string map {\[ \\\[ \] \\\]} [string map {\\\[ \[ \\\] \]} $name]
}

proc plain {name} {
  string map {\\\[ \[ \\\] \]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "No instance $name in the base."
  }
  return $inst
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  return {}
}

# ============================================================================
# Equal nets
# ============================================================================

# Every net of a net's buffer and inverter tree that carries its value, so
# that a new load can go where the fanout limit leaves room. Spares are no
# part of any tree.
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    return 0
  }
  expr {[string match sg13g2_buf_* $master] ? 1 : [string match sg13g2_inv_* $master] ? -1 : 0}
}

proc buffered {net} {
  set parity 0
  while 1 {
    set up NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [repeater $inst] != 0} {
        set up [[$inst findITerm A] getNet]
        set parity [expr {$parity ^ ([repeater $inst] < 0)}]
      }
    }
    if {$up eq "NULL"} {
      break
    }
    set net $up
  }
  set queue [list [list $net 0]]
  set nets {}
  for {set i 0} {$i < [llength $queue]} {incr i} {
    lassign [lindex $queue $i] current level
    if {$level == $parity} {
      lappend nets $current
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [repeater $inst] == 0} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$level ^ ([repeater $inst] < 0)}]]
        }
      }
    }
  }
  return $nets
}

# The nearest candidate net to a place with room for one more load. Port
# nets are left out, so each port keeps its single buffer.
proc nearest_net {candidates place what} {
  set best NULL
  set best_distance 1e18
  foreach net $candidates {
    if {[llength [$net getBTerms]] > 0 || [loads $net] >= $::max_fanout} {
      continue
    }
    set driver [driver_place $net]
    if {$driver eq {}} {
      continue
    }
    set length [distance $driver $place]
    if {$length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 971 "No net for $what has room for another load."
  }
  return $best
}

# ============================================================================
# Spares
# ============================================================================

set spares [dict create]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(.+)_\d+$} [$inst getName] -> cluster kind]} {
    continue
  }
  dict lappend clusters $cluster $inst
  if {$kind eq "tied" || $kind eq "tie"} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && [loads $net] > 0} {
      set free 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"
        && ![string match spare_*_tied_* [$net getName]]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}

set cluster_place [dict create]
set cluster_clock [dict create]
dict for {cluster members} $clusters {
  set x 0
  set y 0
  foreach inst $members {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      dict set cluster_clock $cluster [expr {[string match *apb_clk [[$clock getNet] getName]] ? "apb_clk" : "core_clk"}]
    }
  }
  dict set cluster_place $cluster [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

proc cluster_of {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  return $cluster
}

proc take_spare {master place clock what} {
  set best NULL
  set best_distance 1e18
  set pool [expr {[dict exists $::spares $master] ? [dict get $::spares $master] : {}}]
  foreach inst $pool {
    set cluster [cluster_of $inst]
    if {$clock ne {} && [dict get $::cluster_clock $cluster] ne $clock} {
      continue
    }
    set length [distance [dict get $::cluster_place $cluster] $place]
    if {$length < $best_distance} {
      set best $inst
      set best_distance $length
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 972 "No free $master spare left for $what."
  }
  set left {}
  foreach inst $pool {
    if {$inst ne $best} {
      lappend left $inst
    }
  }
  dict set ::spares $master $left
  return $best
}

proc free_inputs {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 973 "[[$inst getMaster] getName] has no pin $pin."
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc micron {place} {
  format "(%.1f, %.1f)" [expr {double([lindex $place 0]) / $::dbu}] [expr {double([lindex $place 1]) / $::dbu}]
}

# ============================================================================
# Base nets read before any change
# ============================================================================

set base_d [dict create]
foreach entry [concat $eco_gates] {
  foreach token [concat [lindex $entry 2] [lindex $entry 3]] {
    if {[regexp {^d:(.+)$} $token -> name]} {
      set inst [$block findInst [escaped $name]]
      if {$inst ne "NULL" && ![string match spare_* [$inst getName]]} {
        dict set base_d $name [[$inst findITerm D] getNet]
      }
    }
  }
}

# ============================================================================
# Flip-flops
# ============================================================================

set gate_net [dict create]
set new_flops {}
puts $report "Flip-flops"
foreach entry $eco_flops {
  lassign $entry name clock reset anchor
  set place [center [find_inst $anchor]]
  set inst [take_spare sg13g2_sdfrbpq_1 $place $clock $name]
  set cluster [cluster_of $inst]
  set spare_name [$inst getName]
  $inst setDoNotTouch 0
  free_inputs $inst
  $inst rename [escaped $name]

  set q [odb::dbNet_create $block "[escaped $name]_q"]
  attach $inst Q $q

  if {$reset eq "none"} {
    set tie [take_spare sg13g2_tiehi [dict get $cluster_place $cluster] {} "the reset of $name"]
    $tie setDoNotTouch 0
    set high [odb::dbNet_create $block eco_reset_high_[cluster_of $tie]_[llength $new_flops]]
    attach $tie L_HI $high
    $tie setDoNotTouch 1
    attach $inst RESET_B $high
    set reset_text "tie-high [$tie getName]"
  } else {
    set tree [buffered [[[find_inst $reset] findITerm RESET_B] getNet]]
    set net [nearest_net $tree [center $inst] "the reset of $name"]
    attach $inst RESET_B $net
    set reset_text "reset net [$net getName], as $reset"
  }
  lappend new_flops $inst
  puts $report [format "  %-34s %-22s cluster %s %s, %s" $name $spare_name $cluster [micron [center $inst]] $reset_text]
}

# ============================================================================
# Sources
# ============================================================================

proc source_net {token place what} {
  if {[regexp {^q:(.+)$} $token -> name]} {
    set q [[find_inst $name] findITerm Q]
    return [nearest_net [buffered [$q getNet]] $place "$what ($token)"]
  }
  if {[regexp {^d:(.+)$} $token -> name]} {
    if {![dict exists $::base_d $name]} {
      utl::error FLW 974 "$token names no register of the base."
    }
    return [dict get $::base_d $name]
  }
  if {[regexp {^g:(.+)$} $token -> name]} {
    if {![dict exists $::gate_net $name]} {
      utl::error FLW 975 "$token is used before its gate."
    }
    return [dict get $::gate_net $name]
  }
  if {[regexp {^fn:(\w+)(-?)$} $token -> name complement]} {
    if {![dict exists $::eco_functions $name]} {
      utl::error FLW 976 "No function $name was searched for."
    }
    set polarity [expr {$complement eq "-" ? "-" : "+"}]
    set candidates {}
    foreach found [dict get $::eco_functions $name] {
      lassign $found net_name net_polarity
      if {$net_polarity eq $polarity} {
        set net [[ord::get_db_block] findNet $net_name]
        if {$net ne "NULL"} {
          lappend candidates {*}[buffered $net]
        }
      }
    }
    if {$candidates eq {}} {
      utl::error FLW 977 "No base net carries $token."
    }
    return [nearest_net $candidates $place "$what ($token)"]
  }
  utl::error FLW 978 "Unknown source $token."
}

# ============================================================================
# Gates
# ============================================================================

puts $report "Gates"
set gate_cell [dict create]
foreach entry $eco_gates {
  lassign $entry name kind inputs output anchor
  if {[regexp {^g:(.+)$} $anchor -> anchor_gate]} {
    set place [center [dict get $gate_cell $anchor_gate]]
  } else {
    set place [center [find_inst $anchor]]
  }
  set inst [take_spare sg13g2_$kind $place {} $name]
  set spare_name [$inst getName]
  $inst setDoNotTouch 0
  free_inputs $inst
  set text {}
  foreach {pin token} $inputs {
    set net [source_net $token [center $inst] "$name/$pin"]
    attach $inst $pin $net
    lappend text "$pin=[$net getName]"
  }
  set out [odb::dbNet_create $block eco_$name]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output_pin [$mterm getName]
    }
  }
  attach $inst $output_pin $out
  dict set gate_net $name $out
  dict set gate_cell $name $inst
  if {[regexp {^d:(.+)$} $output -> register]} {
    attach [find_inst $register] D $out
    lappend text "drives $register/D"
  }
  $inst setDoNotTouch 1
  puts $report [format "  %-20s %-26s cluster %s %s, %s" $name $spare_name [cluster_of $inst] \
    [micron [center $inst]] [join $text ", "]]
}

# ============================================================================
# Scan
# ============================================================================

# Each new flip-flop goes into the chain of its clock after the nearest
# register whose output feeds a scan input directly, so scan stays full.
# Synchronizer stages keep their single load.
puts $report "Scan"
foreach inst $new_flops {
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [expr {[string match *apb_clk [$clock_net getName]] ? "apb_clk" : "core_clk"}]
  set best NULL
  set best_distance 1e18
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match sg13g2_sdf* [[$other getMaster] getName]]
        || [string match *sync* [$other getName]] || [string match spare_* [$other getName]]} {
      continue
    }
    set other_clock [[$other findITerm CLK] getNet]
    if {$other_clock eq "NULL" || ![string match *$domain [$other_clock getName]]} {
      continue
    }
    set next {}
    foreach iterm [[[$other findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1 || [string match *sync* [[[lindex $next 0] getInst] getName]]} {
      continue
    }
    set length [distance [center $other] [center $inst]]
    if {$length < $best_distance} {
      set best $other
      set best_distance $length
      set best_next [lindex $next 0]
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 979 "No scan neighbour for [$inst getName]."
  }
  set chain_net [[$best findITerm Q] getNet]
  set next_inst [$best_next getInst]
  attach $next_inst SCD [[$inst findITerm Q] getNet]
  attach $inst SCD $chain_net
  set enable [nearest_net [buffered [[$best findITerm SCE] getNet]] [center $inst] "scan enable of [$inst getName]"]
  attach $inst SCE $enable
  puts $report [format "  %-34s after %s, before %s, enable %s" [plain [$inst getName]] [plain [$best getName]] \
    [plain [$next_inst getName]] [$enable getName]]
}

# ============================================================================
# Revision
# ============================================================================

puts $report "Revision"
for {set bit 0} {$bit < 8} {incr bit} {
  set high [find_inst "u_regs.u_revision.gen_bit\[$bit\].u_high"]
  set low  [find_inst "u_regs.u_revision.gen_bit\[$bit\].u_low"]
  set high_net [[$high findITerm L_HI] getNet]
  set low_net  [[$low findITerm L_LO] getNet]
  set base_value [expr {$high_net ne "NULL" && [loads $high_net] > 0}]
  set value [expr {($eco_revision >> $bit) & 1}]
  if {$value == $base_value} {
    continue
  }
  set from [expr {$base_value ? $high_net : $low_net}]
  set to_inst [expr {$value ? $high : $low}]
  set to_pin [expr {$value ? "L_HI" : "L_LO"}]
  set to [[$to_inst findITerm $to_pin] getNet]
  $high setDoNotTouch 0
  $low setDoNotTouch 0
  if {$to eq "NULL"} {
    set to [odb::dbNet_create $block eco_revision_$bit]
    attach $to_inst $to_pin $to
  }
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      attach $load $pin $to
    }
  }
  touch $from
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  puts $report "  bit $bit: $base_value -> $value, loads moved to [plain [$to_inst getName]]"
}

# ============================================================================
# Spares left
# ============================================================================

puts $report "Spares left"
set masters [lsort [dict keys $spares]]
set header [format "  %-8s" cluster]
foreach master $masters {
  append header [format " %7s" [string range [regsub {_1$} [regsub {^sg13g2_} $master {}] {}] 0 6]]
}
puts $report $header
foreach cluster [lsort [dict keys $clusters]] {
  set line [format "  %-8s" $cluster]
  foreach master $masters {
    set count 0
    foreach inst [dict get $spares $master] {
      if {[cluster_of $inst] eq $cluster} {
        incr count
      }
    }
    append line [format " %7d" $count]
  }
  puts $report $line
}
set line [format "  %-8s" all]
foreach master $masters {
  append line [format " %7d" [llength [dict get $spares $master]]]
}
puts $report $line
puts $report "Nets changed: [dict size $touched]"
dict for {name net} $touched {
  puts $report "  [plain $name]"
}
close $report

set ::eco_touched [dict values $touched]
