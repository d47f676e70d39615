# ============================================================================
# compare_timing_models.tcl
# Port slacks of the flat block or its timing model
# ============================================================================

# MODEL_VIEW is flat for the routed netlist with its SPEF, or model for the
# Liberty model in a wrapper that only connects its pins to ports
set view $::env(MODEL_VIEW)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
if {$view eq "flat"} {
  read_spef $::env(VIEW_SPEF)
} elseif {$view ne "model"} {
  error "MODEL_VIEW is flat or model, not $view"
}

set out [open $::env(SLACK_FILE) w]

proc emit {args} {
  puts $::out [join $args \t]
}

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

proc name {object} {
  if {$object in {NULL {}}} { return "" }
  get_full_name $object
}

# ============================================================================
# Constraints
# ============================================================================

# The model's arcs count from the clock port with no port delay and an ideal
# input edge, so the port budgets and drivers are set aside while the SDC is
# read, and each budgeted port then gets a delay of 0 against its own clock
set set_aside {set_input_delay set_output_delay set_driving_cell}
set budgets {}
foreach command $set_aside {
  rename ::sta::$command ::sta::${command}_set_aside
  rename ::$command {}
  proc ::$command {args} "lappend ::budgets \[list $command {*}\$args\]"
}
puts "constraints: begin $::env(VIEW_SDC)"
if {[catch {read_sdc $::env(VIEW_SDC)} message]} {
  puts "constraints: cannot read: $message"
  exit 1
}
puts "constraints: end"

foreach command $set_aside {
  rename ::$command {}
  rename ::sta::${command}_set_aside ::sta::$command
  namespace eval :: [list namespace import ::sta::$command]
}

# Zero delays against each budget's clock
set ports_of {}
foreach call $budgets {
  set args [lassign $call command]
  if {$command eq "set_driving_cell"} continue
  set at [lsearch -exact $args -clock]
  if {$at < 0} {
    error "$command without -clock: $args"
  }
  set clock [lindex $args $at+1]
  foreach port [lindex $args end] {
    dict set ports_of $command [get_full_name $port] $clock
  }
}
if {![dict size $ports_of]} {
  error "the SDC sets no port delay"
}
dict for {command ports} $ports_of {
  dict for {port clock} $ports {
    $command 0.0 -clock $clock [get_ports $port]
    emit budget $command $port $clock
  }
}

# ============================================================================
# Port paths
# ============================================================================

proc path_ends {side args} {
  sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args
}

# The arc that each worst path stands for, without uncertainty: the setup or
# hold time at an input, or the clock-to-output delay at an output
proc emit_arcs {kind port side ends} {
  foreach end $ends {
    set arrival [$end data_arrival_time]
    if {$kind eq "output"} {
      set arc $arrival
    } elseif {$side eq "max"} {
      set arc [expr {$arrival - [$end target_clk_delay] + [$end margin]}]
    } else {
      set arc [expr {[$end target_clk_delay] + [$end margin] - $arrival}]
    }
    emit $kind $port $side [$end check_role] [ns [$end slack]] [ns $arc] [name [$end pin]] \
      [name [get_property $end startpoint_clock]] [name [$end target_clk]]
  }
}

dict for {port clock} [dict get $ports_of set_input_delay] {
  foreach side {max min} {
    emit_arcs input $port $side [path_ends $side -from [get_ports $port]]
  }
}
dict for {port clock} [dict get $ports_of set_output_delay] {
  foreach side {max min} {
    emit_arcs output $port $side [path_ends $side -to [get_ports $port]]
  }
}

# ============================================================================
# Register paths
# ============================================================================

# With the port delays taken off again, the worst path at each endpoint
# starts at a register, and those within one clock give the flat minimum
# period. OpenSTA can crash after an input delay with a reference pin is
# removed, and these delays have none.
if {$view eq "flat"} {
  dict for {port clock} [dict get $ports_of set_input_delay] {
    unset_input_delay -clock $clock [get_ports $port]
  }
  dict for {port clock} [dict get $ports_of set_output_delay] {
    unset_output_delay -clock $clock [get_ports $port]
  }
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {
    set start [get_property $end startpoint]
    emit register [$end check_role] [ns [$end slack]] [$start is_top_level_port] \
      [name [get_property $end startpoint_clock]] [name [$end target_clk]] [name [$end pin]] [name $start]
  }
}
foreach clock [all_clocks] {
  emit clock [name $clock] [ns [$clock period]]
}

close $out
puts "paths: written to $::env(SLACK_FILE)"
