# ============================================================================
# failing_paths.tcl
# Worst path of every failing endpoint at one corner and mode
# ============================================================================

set mode     $::env(SPEED_MODE)
set corner   $::env(SPEED_CORNER)
set out_file $::env(SPEED_OUT)
set work_dir [file dirname $out_file]

set watch_ends   [expr {[info exists ::env(SPEED_WATCH_ENDS)] ? $::env(SPEED_WATCH_ENDS) : ""}]
set watch_starts [expr {[info exists ::env(SPEED_WATCH_STARTS)] ? $::env(SPEED_WATCH_STARTS) : ""}]

# Reports carry five decimals, so the sums of a path may stray from its
# printed slack by rounding only
set digits    5
set tolerance 0.0005
set all_paths 1000000

# ============================================================================
# Design
# ============================================================================

proc fail {message} {
  puts "failing_paths: FAIL, $message"
  exit 1
}

foreach lib $::env(SPEED_LIBS) {
  if {[catch {read_liberty $lib} message]} { fail "cannot read $lib: $message" }
}
if {[catch {read_verilog $::env(SPEED_NETLIST)} message]} { fail "cannot read the netlist: $message" }
if {[catch {link_design $::env(SPEED_TOP)} message]} { fail "cannot link: $message" }
if {[catch {read_spef $::env(SPEED_SPEF)} message]} { fail "cannot read the SPEF: $message" }

# Only drivers without loads (spare cells, unused SRAM outputs) may lack
# parasitics, so a SPEF of another layout fails here
set name [file join $work_dir "annotation-$mode-$corner.tmp"]
report_parasitic_annotation -report_unannotated > $name
set channel [open $name]
set unannotated {}
foreach line [split [read $channel] \n] {
  if {[regexp {^Found \d+ partially} $line]} break
  if {[regexp {^\s+(\S+)} $line -> object]} { lappend unannotated $object }
}
close $channel
file delete $name
set loaded {}
foreach object $unannotated {
  set driver [get_pins -quiet $object]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $object]]} {
    set net [get_nets -quiet $object]
  } else {
    fail "unknown unannotated driver $object"
  }
  if {$net in {"" NULL}} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] || [llength $ports]} { lappend loaded $object }
}
if {[llength $loaded]} {
  fail "[llength $loaded] loaded drivers without parasitics, such as [lindex $loaded 0]"
}
puts "failing_paths: parasitics on every loaded driver, [llength $unannotated] unloaded drivers without"

# The constraints are read from the repository root, as the sign-off reads them
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SPEED_SDC)} message]} { fail "cannot read $::env(SPEED_SDC): $message" }

# ============================================================================
# Report parsing
# ============================================================================

proc pin_kind {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return [expr {[get_property [lindex $pins 0] direction] eq "output" ? "cell" : "wire"}]
  }
  set ports [get_ports -quiet $name]
  if {[llength $ports]} {
    return [expr {[get_property [lindex $ports 0] direction] eq "input" ? "cell" : "wire"}]
  }
  fail "no pin or port $name in the design"
}

# One line of the path table: a point {pin cell fanout cap slew incr time edge}
# or a label {label incr time}
proc parse_line {line} {
  set number {-?[0-9]+\.[0-9]+|-?[0-9]+}
  if {[regexp "^\\s*((?:(?:$number)\\s+)*)($number)\\s+($number)\\s+(\[\\^v\])\\s+(\\S+)\\s+\\((\\S+)\\)\\s*\$" \
         $line -> columns incr time edge pin cell]} {
    set columns [lreverse $columns]
    lassign $columns slew cap fanout
    return [list point $pin $cell $fanout $cap $slew $incr $time $edge]
  }
  if {[regexp "^\\s*(?:($number)\\s+)?($number)\\s+(?:\[\\^v\]\\s+)?(\\S.*?)\\s*\$" $line -> incr time label]} {
    return [list label $label $incr $time]
  }
  return {}
}

proc parse_path {text check} {
  if {![regexp {Startpoint: (\S+)} $text -> start_name]} { fail "no startpoint in a path" }
  if {![regexp {Endpoint: (\S+)} $text -> end_name]} { fail "no endpoint in a path" }
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} { fail "no slack for $end_name" }

  # Clocks named in the header, also for paths whose clock latency is ignored
  set start_clock ""
  set end_clock ""
  regexp {Startpoint: \S+\s*\([^)]*clocked by (\S+)\)} $text -> start_clock
  regexp {Endpoint: \S+\s*\([^)]*clocked by (\S+)\)} $text -> end_clock

  set path [dict create start_name $start_name launch_clock $start_clock capture_clock $end_clock \
              launch_edge 0 capture_edge 0 launch_latency 0 capture_latency 0 \
              input_delay 0 output_delay 0 uncertainty 0 crpr 0 margin 0 \
              launch_stage 0 capture_slew "" cell 0 wire 0 arrival "" required "" points {}]
  dict set path slack $slack
  set section launch
  set started 0
  set clock_time ""
  set previous_incr 0
  foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {$trimmed eq "" || [regexp {^-+$} $trimmed]} continue
    if {[regexp {^(Startpoint|Endpoint|Path Group|Path Type|Fanout|\()} $trimmed]} continue
    if {[regexp {slack \((MET|VIOLATED)\)} $line]} break
    set item [parse_line $line]
    if {$item eq ""} { fail "cannot parse '$line' in the path to $end_name" }

    if {[lindex $item 0] eq "label"} {
      lassign $item - label incr time
      switch -regexp -matchvar match -- $label {
        {^clock (\S+) \((rise|fall) edge\)$} {
          dict set path ${section}_edge $time
          dict set path ${section}_clock [lindex $match 1]
        }
        {^clock source latency$} {}
        {^(max|min)_delay$} { dict set path ${section}_edge $incr }
        {^input external delay$} {
          if {$clock_time ne ""} { dict set path launch_latency [expr {$clock_time - [dict get $path launch_edge]}] }
          dict set path input_delay $incr
        }
        {^data arrival time$} { dict set path arrival $time; set section capture; set clock_time "" }
        {^clock uncertainty$} { dict set path uncertainty $incr }
        {^clock reconvergence pessimism$} { dict set path crpr $incr }
        {^library .* time$} { dict set path margin $incr }
        {^output external delay$} { dict set path output_delay $incr }
        {^data required time$} {
          dict set path required $time
          if {$clock_time ne ""} { dict set path capture_latency [expr {$clock_time - [dict get $path capture_edge]}] }
          break
        }
        default { fail "unknown line '$label' in the path to $end_name" }
      }
      continue
    }

    lassign $item - pin cell fanout cap slew incr time edge
    set edge [expr {$edge eq "^" ? "rise" : "fall"}]
    if {$section eq "capture"} {
      # Capture clock, up to the endpoint's clock pin or the reference pin
      set clock_time $time
      dict set path capture_slew $slew
      continue
    }
    # The launch clock runs to the start instance's clock pin, and the data
    # path begins at that instance's first output (or at the input port)
    set on_start [expr {$pin eq $start_name || [string first "$start_name/" $pin] == 0}]
    if {!$started && $on_start && ($pin eq $start_name || [pin_kind $pin] eq "cell")} {
      set started 1
      if {$clock_time ne ""} {
        dict set path launch_latency [expr {$clock_time - [dict get $path launch_edge]}]
        dict lappend path points [dict get $path clock_point]
      }
    }
    if {!$started} {
      set clock_time $time
      dict set path clock_point [join [list $pin $cell $edge $fanout $cap $slew $incr] ,]
      dict set path launch_stage [expr {$incr + $previous_incr}]
      set previous_incr $incr
      continue
    }
    dict set path end_pin $pin
    if {![dict exists $path start_pin]} { dict set path start_pin $pin }
    set kind [pin_kind $pin]
    dict set path $kind [expr {[dict get $path $kind] + $incr}]
    dict lappend path points [join [list $pin $cell $edge $fanout $cap $slew $incr] ,]
  }
  if {!$started} { fail "no start pin of $start_name in the path to $end_name" }
  if {[dict get $path required] eq ""} { fail "no required time in the path to $end_name" }

  # The parts must add up to the printed slack
  set arrival [expr {[dict get $path launch_edge] + [dict get $path launch_latency] + [dict get $path input_delay] \
                     + [dict get $path cell] + [dict get $path wire]}]
  set required [expr {[dict get $path capture_edge] + [dict get $path capture_latency] + [dict get $path uncertainty] \
                      + [dict get $path crpr] + [dict get $path margin] + [dict get $path output_delay]}]
  set sum [expr {$check eq "setup" ? $required - $arrival : $arrival - $required}]
  if {abs($sum - $slack) > $::tolerance} {
    fail "the parts of the path to $end_name give [format %.5f $sum], not its slack $slack"
  }
  return $path
}

# ============================================================================
# Reports
# ============================================================================

set columns {kind group check mode corner slack start_pin end_pin launch_clock capture_clock
             launch_edge capture_edge launch_latency capture_latency launch_stage capture_slew crpr
             uncertainty margin input_delay output_delay cell wire arrival required points}

set rows {}

# report KIND GROUP CHECK ARGS: every path that report_checks gives for ARGS
proc report {kind group check args} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set name [file join $::work_dir "$::mode-$::corner-$kind-$check.rpt"]
  set channel [open $name a]
  set text [with_report {*}$args -path_delay $delay]
  puts $channel $text
  close $channel

  set count 0
  set starts [regexp -all -indices -inline {Startpoint: } $text]
  set edges [concat [lmap range $starts { lindex $range 0 }] [string length $text]]
  for {set i 0} {$i < [llength $starts]} {incr i} {
    set body [string range $text [lindex $edges $i] [expr {[lindex $edges $i+1] - 1}]]
    set path [parse_path $body $check]
    set row [list $kind $group $check $::mode $::corner]
    foreach column [lrange $::columns 5 end] {
      set value [expr {[dict exists $path $column] ? [dict get $path $column] : ""}]
      if {$column eq "points"} {
        set value [join $value ";"]
      } elseif {[string is double -strict $value]} {
        set value [format %.5f $value]
      }
      lappend row $value
    }
    lappend ::rows $row
    incr count
  }
  return $count
}

proc with_report {args} {
  set name [file join $::work_dir "report-$::mode-$::corner.tmp"]
  report_checks {*}$args -format full_clock_expanded -fields {input_pins fanout cap slew} -digits $::digits > $name
  set channel [open $name]
  set text [read $channel]
  close $channel
  file delete $name
  return $text
}

foreach name [glob -nocomplain -directory $work_dir "$mode-$corner-*.rpt"] { file delete $name }

# Failing endpoints, each with its worst path
foreach check {setup hold} {
  set count [report fail "" $check -group_path_count $all_paths -endpoint_path_count 1 -slack_max 0]
  puts "failing_paths: $mode $corner $check: $count paths at or below 0 ns"
}

# Worst path of each path group, for comparison with the sign-off's figures
foreach check {setup hold} {
  report worst "" $check -group_path_count 1 -endpoint_path_count 1
}

# Watched endpoints, met or not
if {[llength $watch_ends]} {
  set pins [get_pins -quiet $watch_ends]
  if {![llength $pins]} { fail "no pin matches $watch_ends" }
  foreach check {setup hold} {
    set count [report end "" $check -to $pins -group_path_count $all_paths -endpoint_path_count 1]
    puts "failing_paths: $mode $corner $check: $count watched endpoints of [llength $pins] pins"
  }
}

# Worst setup path from each watched group of start pins
foreach pattern $watch_starts {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} { fail "no pin matches $pattern" }
  report from $pattern setup -from $pins -group_path_count 1 -endpoint_path_count 1
}

set channel [open $out_file w]
puts $channel [join $columns \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
puts "failing_paths: [llength $rows] paths in $out_file"
