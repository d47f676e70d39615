# ============================================================================
# model_period_probe.tcl
# laypnr model minimum period against flat clock edges
# ============================================================================

set platform $::env(PLATFORM_DIR)
set work     $::env(PROBE_DIR)
file mkdir $work

# ============================================================================
# Netlist
# ============================================================================

# The gate of port_clk hangs on the port net, as the register file's gates
# do at both levels. The gate of tree_clk sits behind the same four buffers
# as its launching register.
proc clock_gate_copy {name gate_on_port} {
  set lines {}
  set net ${name}_clk
  foreach stage {0 1 2 3} {
    lappend lines "  wire ${name}_ck$stage;"
    lappend lines "  sg13g2_buf_4 ${name}_clock_buffer$stage (.A($net), .X(${name}_ck$stage));"
    set net ${name}_ck$stage
  }
  set gate_clock [expr {$gate_on_port ? "${name}_clk" : $net}]
  lappend lines "  wire ${name}_q, ${name}_d, ${name}_en0, ${name}_en1, ${name}_gclk, ${name}_q2, ${name}_d2;"
  lappend lines "  sg13g2_dfrbpq_1 ${name}_launch (.CLK($net), .D(${name}_d), .RESET_B(high), .Q(${name}_q));"
  lappend lines "  sg13g2_inv_1 ${name}_launch_toggle (.A(${name}_q), .Y(${name}_d));"
  lappend lines "  sg13g2_buf_1 ${name}_enable0 (.A(${name}_q), .X(${name}_en0));"
  lappend lines "  sg13g2_buf_1 ${name}_enable1 (.A(${name}_en0), .X(${name}_en1));"
  lappend lines "  sg13g2_slgcp_1 ${name}_gate (.CLK($gate_clock), .GATE(${name}_en1), .SCE(low), .GCLK(${name}_gclk));"
  lappend lines "  sg13g2_dfrbpq_1 ${name}_capture (.CLK(${name}_gclk), .D(${name}_d2), .RESET_B(high), .Q(${name}_q2));"
  lappend lines "  sg13g2_inv_1 ${name}_capture_toggle (.A(${name}_q2), .Y(${name}_d2));"
  lappend lines "  sg13g2_buf_1 ${name}_output (.A(${name}_q2), .X(${name}_out));"
  return $lines
}

set netlist [file join $work period_probe.v]
set stream [open $netlist w]
puts $stream "module period_probe (port_clk, tree_clk, port_out, tree_out);"
puts $stream "  input port_clk, tree_clk;"
puts $stream "  output port_out, tree_out;"
puts $stream "  wire high, low;"
puts $stream "  sg13g2_tiehi tie_high (.L_HI(high));"
puts $stream "  sg13g2_tielo tie_low (.L_LO(low));"
puts $stream [join [concat [clock_gate_copy port 1] [clock_gate_copy tree 0]] \n]
puts $stream "endmodule"
close $stream

# ============================================================================
# Design and constraints
# ============================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_verilog $netlist
link_design period_probe

create_clock -name port_clk -period 40 [get_ports port_clk]
create_clock -name tree_clk -period 40 [get_ports tree_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.30 [all_clocks]
set_joint_inputs 0

# ============================================================================
# Flat and model periods
# ============================================================================

proc flat_period {clock} {
  set worst ""
  foreach end [sta::find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100 -endpoint_path_count 1] {
    if {[[$end pin] is_top_level_port]} continue
    set period [expr {40.0 - [$end slack] * 1e9}]
    if {$worst eq "" || $period > [lindex $worst 0]} {
      set worst [list $period [get_full_name [$end pin]]]
    }
  }
  if {$worst eq ""} { error "no register path on $clock" }
  return $worst
}

set model [file join $work period_probe.lib]
write_timing_model -library_name period_probe -cell_name period_probe $model
set stream [open $model]
set text [read $stream]
close $stream

proc model_pin {text clock} {
  set start [string first "pin(\"$clock\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  if {$start < 0
      || ![regexp {max_transition : ([0-9.]+)} $body -> limit]
      || ![regexp {minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"} $body -> period]} {
    error "the model has no minimum period or max_transition on $clock"
  }
  list $period $limit
}

puts [format "%-9s  %-22s  %-16s  %-20s  %s" Clock "Flat, ideal edge (ns)" "Model (ns)" "Pin max_transition" "Flat at that edge (ns)"]
foreach clock {port_clk tree_clk} {
  lassign [model_pin $text $clock] period limit
  lassign [flat_period $clock] ideal ideal_at
  set_input_transition $limit [get_ports $clock]
  lassign [flat_period $clock] slow slow_at
  set_input_transition 0 [get_ports $clock]
  puts [format "%-9s  %-22.5f  %-16.5f  %-20.5f  %.5f" $clock $ideal $period $limit $slow]
  puts [format "%-9s  at %s, and at that edge %s" "" $ideal_at $slow_at]
}
