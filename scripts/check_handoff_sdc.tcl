# ============================================================================
# check_handoff_sdc.tcl
# Endpoint slacks of the hand-off views under one SDC
# ============================================================================

# The views alone: the routed netlist, the kit's and the SRAM's Liberty of one
# corner, the block's SPEF and the stand-alone SDC. Nothing else is sourced.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design dbf
read_spef $::env(VIEW_SPEF)

set out [open $::env(SLACK_FILE) w]

proc emit {args} {
  puts $::out [join $args \t]
}

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

proc name {object} {
  if {$object in {NULL {}}} { return "" }
  sta::get_full_name $object
}

# ============================================================================
# Parasitics
# ============================================================================

# A driver without parasitics is allowed only on a net with no load, such as
# the SRAM outputs that the block leaves open
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
  error "cannot read report_parasitic_annotation"
}
set listed 0
foreach line [lrange [split $text \n] 1 end] {
  set label [string trim $line]
  if {$label eq "" || [string match "Found *" $label]} continue
  incr listed
  # A port's net carries the port's name
  set pin [get_pins -quiet $label]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [set pin [get_ports -quiet $label]]] == 1} {
    set net [get_nets -quiet $label]
  } else {
    emit unannotated $label unknown
    continue
  }
  # An open output, such as a spare cell's, has no net at all
  set loads 0
  if {[llength $net] && $net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
  emit unannotated [name $pin] $loads
}
if {$listed != $count} {
  error "report_parasitic_annotation lists $listed of $count unannotated drivers"
}

# ============================================================================
# Constraints
# ============================================================================

# The markers bound the lines that reading the SDC printed, where any warning
# fails the check
puts "constraints: begin $::env(VIEW_SDC)"
if {[catch {read_sdc $::env(VIEW_SDC)} message]} {
  puts "constraints: cannot read: $message"
  exit 1
}
puts "constraints: end"

foreach clock [all_clocks] {
  emit clock [name $clock] [ns [$clock period]] [expr {[$clock is_propagated] ? "propagated" : "ideal"}]
}

# ============================================================================
# Endpoints
# ============================================================================

# The worst path of each endpoint in each path group, as the block's
# sign-off lists them
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    emit slack $side [$end check_role] [[$end pin] is_top_level_port] [ns [$end slack]] \
      [name [$end pin]] [name [get_property $end startpoint]] \
      [name [get_property $end startpoint_clock]] [name [$end target_clk]]
  }
  emit worst $side [ns [sta::worst_slack_cmd $side]]
}

close $out
puts "endpoints: written to $::env(SLACK_FILE)"
