# ============================================================================
# duplicate.tcl
# Copies of registers whose loads span the strip
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set min_fanout  $::env(DUPLICATE_MIN_FANOUT)
set min_span    [expr {$::env(DUPLICATE_MIN_SPAN) * $dbu}]
set slack_limit $::env(DUPLICATE_SLACK)
set group_span  [expr {$::env(DUPLICATE_GROUP_SPAN) * $dbu}]
set max_groups  $::env(DUPLICATE_MAX_GROUPS)
set required    $::env(DUPLICATE_REGISTERS)

# Loads behind a net's buffers and inverters, each with its polarity, and the
# cells of that tree
proc tree_loads {net polarity} {
  set loads {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
      set next [expr {$kind eq "inv" ? 1 - $polarity : $polarity}]
      lassign [tree_loads [[$inst getFirstOutput] getNet] $next] inner_loads inner_cells
      lappend loads {*}$inner_loads
      lappend cells $inst {*}$inner_cells
    } elseif {[[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads [list $iterm $polarity]
    }
  }
  return [list $loads $cells]
}

proc load_box {loads} {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach load $loads {
    lassign [[lindex $load 0] getAvgXY] ok x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Register name as in the RTL, without the suffix that synthesis appends
proc required_register {name patterns} {
  regsub {\$.*$} [string map {\\ {}} $name] {} base
  foreach pattern $patterns {
    if {[string match $pattern $base]} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Candidates
# ============================================================================

# A register is a candidate when its loads are many and spread wide. It is
# copied when its placed slack is short, or when it is named in the settings.
set candidates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set forced [required_register $name $required]
  lassign [tree_loads [$q getNet] 0] loads cells
  lassign [load_box $loads] x0 y0 x1 y1
  set span [expr {[llength $loads] > 0 ? ($x1 - $x0) + ($y1 - $y0) : 0}]
  if {!$forced && ([llength $loads] < $min_fanout || $span < $min_span)} {
    continue
  }
  set slack [get_property [get_pins $name/Q] slack_max]
  set copy [expr {$forced || $slack < $slack_limit}]

  # A tree that also drives a port stays as it is
  set nets [list [$q getNet]]
  foreach cell $cells {
    lappend nets [[$cell getFirstOutput] getNet]
  }
  foreach net $nets {
    if {[llength [$net getBTerms]] > 0} {
      set copy 0
    }
  }
  lappend candidates [list $inst $loads $cells $span $slack $copy]
}

foreach pattern $required {
  set found 0
  foreach candidate $candidates {
    if {[required_register [[lindex $candidate 0] getName] [list $pattern]]} {
      set found 1
    }
  }
  if {!$found} {
    utl::error FLW 961 "No register matches $pattern for duplication."
  }
}

# ============================================================================
# Copies
# ============================================================================

# Loads are grouped around centres spread along the strip, and each group
# gets its own register. The original keeps the group nearest to it.
proc group_loads {loads count} {
  set points {}
  foreach load $loads {
    lassign [[lindex $load 0] getAvgXY] ok x y
    lappend points [list $x $y $load]
  }
  set points  [lsort -real -index 0 $points]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    set middle [lindex $points [expr {(2 * $group + 1) * [llength $points] / (2 * $count)}]]
    lappend centres [lrange $middle 0 1]
  }

  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      for {set group 0} {$group < $count} {incr group} {
        lassign [lindex $centres $group] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set moved {}
    foreach group_points $members centre $centres {
      if {[llength $group_points] == 0} {
        lappend moved $centre
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach point $group_points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
      }
      lappend moved [list [expr {round($sx / [llength $group_points])}] \
        [expr {round($sy / [llength $group_points])}]]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }

  set groups {}
  foreach group_points $members centre $centres {
    if {[llength $group_points] > 0} {
      set group_loads {}
      foreach point $group_points {
        lappend group_loads [lindex $point 2]
      }
      lappend groups [list $centre $group_loads]
    }
  }
  return $groups
}

proc connect_group {block register q_net centre loads} {
  set inverted {}
  foreach load $loads {
    lassign $load iterm polarity
    $iterm disconnect
    if {$polarity == 0} {
      $iterm connect $q_net
    } else {
      lappend inverted $iterm
    }
  }
  if {[llength $inverted] == 0} {
    return
  }
  set name     [$register getName]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] ${name}_inv]
  set net      [odb::dbNet_create $block ${name}_n]
  [$inverter findITerm A] connect $q_net
  [$inverter findITerm Y] connect $net
  foreach iterm $inverted {
    $iterm connect $net
  }
  $inverter setLocation {*}$centre
  $inverter setPlacementStatus PLACED
}

set report_file [file join $::env(REPORTS_DIR) 3_3_duplication.tsv]
set report [open $report_file w]
puts $report "register\tfanout\tspan_um\tslack_ns\tcopies"

set made 0
foreach candidate $candidates {
  lassign $candidate inst loads cells span slack copy
  set name  [$inst getName]
  set count [expr {$copy ? min($max_groups, max(2, int(ceil(double($span) / $group_span)))) : 1}]
  set groups [expr {$copy ? [group_loads $loads $count] : {}}]

  set copies 0
  if {[llength $groups] > 1} {
    lassign [$inst getLocation] ox oy
    set home 0
    set home_distance inf
    set index 0
    foreach group $groups {
      lassign [lindex $group 0] cx cy
      set distance [expr {abs($ox - $cx) + abs($oy - $cy)}]
      if {$distance < $home_distance} {
        set home $index
        set home_distance $distance
      }
      incr index
    }

    set tree_nets {}
    foreach cell $cells {
      lappend tree_nets [[$cell getFirstOutput] getNet]
    }

    set index -1
    foreach group $groups {
      lassign $group centre group_loads
      if {[incr index] == $home} {
        connect_group $block $inst [[$inst findITerm Q] getNet] $centre $group_loads
        continue
      }
      incr copies
      set copy_inst [odb::dbInst_create $block [$inst getMaster] ${name}_copy$copies]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ne "SCD" && [$iterm getNet] ne "NULL"} {
          [$copy_inst findITerm $pin] connect [$iterm getNet]
        }
      }
      set q_net [odb::dbNet_create $block ${name}_copy${copies}_q]
      [$copy_inst findITerm Q] connect $q_net
      [$copy_inst findITerm SCD] connect $q_net
      $copy_inst setLocation {*}$centre
      $copy_inst setPlacementStatus PLACED
      set region [$inst getRegion]
      if {$region ne "NULL"} {
        $region addInst $copy_inst
      }
      connect_group $block $copy_inst $q_net $centre $group_loads
    }

    # The old tree now drives nothing and is removed, so that the repair
    # buffers each copy's own net afresh
    foreach cell $cells {
      odb::dbInst_destroy $cell
    }
    foreach net $tree_nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  incr made $copies
  puts $report [format "%s\t%d\t%.0f\t%.3f\t%d" [string map {\\ {}} $name] [llength $loads] \
    [expr {double($span) / $dbu}] $slack $copies]
  puts [format "Duplicate: %s, fanout %d over %.0f um, slack %.3f ns, %d copies" \
    [string map {\\ {}} $name] [llength $loads] [expr {double($span) / $dbu}] $slack $copies]
}
close $report
puts "Duplicate: [llength $candidates] candidates, $made copies made"
