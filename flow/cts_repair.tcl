# ============================================================================
# cts_repair.tcl
# Constraints behind the tree, then timing repair
# ============================================================================

# Port budgets count from the mean clock arrival, which only exists now
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC_FILE)

# The functional constraints hold scan_en low, which leaves its own paths to
# every SE pin and to the lane's clock gate untimed. It is released here so
# that shift gets hold and setup repair too, and the constraints written for
# the later stages keep it free. The flops check SCD in either state.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement

# A read capture clocked ahead of its SRAM eats into the read path, which
# binds, so a bank whose earliest capture flop leads the SRAM's clock, or
# trails it by less than the margin, gets a buffer ahead of its capture gate
set capture_margin 0.05
set block [ord::get_db_block]
set macros {}
set captures {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[[$inst getMaster] isBlock] && [regexp {^(gen_bank\[[0-9]+\]\.u_bank)\.} $plain -> bank]} {
    dict set macros $bank $name
  } elseif {[regexp {^(gen_bank\[[0-9]+\]\.u_bank)\.read_data\[[0-9]+\]$} $plain -> bank]} {
    dict lappend captures $bank $name
  }
}

proc late_rise {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "No rising arrival of core_clk at [get_full_name $pin]."
  }
  return $late
}

foreach bank [lsort -dictionary [dict keys $macros]] {
  set sram [late_rise [sta::find_pin "[dict get $macros $bank]/A_CLK"]]
  set first [tcl::mathfunc::min {*}[lmap name [dict get $captures $bank] {late_rise [sta::find_pin "$name/CLK"]}]]
  set gate_pin [sta::find_pin "[string map {[ \\[ ] \\]} $bank].u_capture_gate.u_cell/CLK"]
  if {$gate_pin eq "NULL" || $gate_pin eq ""} {
    error "No capture gate clock pin for $bank."
  }
  if {$first - $sram < $capture_margin} {
    set index [string map {[ _ ] {}} [lindex [split $bank .] 0]]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $gate_pin] \
      -buffer_name ${index}_capture_delay -net_name ${index}_capture_delay
    puts [format "Read capture of %s: %.3f ns after its SRAM, buffer added" $bank [expr {$first - $sram}]]
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
