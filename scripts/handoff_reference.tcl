# ============================================================================
# handoff_reference.tcl
# Clock arrival at every register of one corner
# ============================================================================

foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design dbf
read_spef $::env(VIEW_SPEF)

create_clock -name core_clk -period 8.33 [get_ports core_clk]
create_clock -name apb_clk  -period 20.0 [get_ports apb_clk]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# The clock ports are driven as in the stand-alone SDC
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Scan shift is off, as in the functional mode of the budgets
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set out [open $::env(ARRIVAL_FILE) w]
foreach clock {core_clk apb_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    puts $out [format "%s\t%s\t%.6f" $clock $name $arrival]
  }

  # Outputs of the clock tree's buffers, for a clock whose registers spread
  # round the budget reference
  foreach cell [get_fanout -from [get_ports $clock] -only_cells] {
    if {![regexp {_buf_} [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} {
        continue
      }
      puts $out [format "%s\t%s\t%.6f" $clock [get_full_name $pin] $arrival]
    }
  }
}
close $out
