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

# ============================================================================
# Read capture branches
# ============================================================================

# Each bank's SRAM and its capture gate hang on one new branch buffer, so
# that the two clocks share the tree down to it and the pessimism removal
# returns its derate. A_CLK gets a driver of its own beside the pin. The
# captures trail the SRAM by the gate and the capture tree below it, set
# to the planned offset by delay cells in the clock, never by hold buffers.
set offset_min  $::env(CAPTURE_OFFSET_MIN)
set offset_max  $::env(CAPTURE_OFFSET_MAX)
lassign $::env(CAPTURE_OFFSET_AIM) aim_low aim_high
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set macros {}
set captures {}
set gates {}
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock] && [regexp {^(gen_bank\[([0-9]+)\]\.u_bank)\.} $plain -> bank index]} {
    dict set macros $index $inst
  } elseif {[regexp {^gen_bank\[([0-9]+)\]\.u_bank\.read_data\[[0-9]+\]$} $plain -> index]} {
    dict lappend captures $index [$inst getName]
  } elseif {[regexp {^gen_bank\[([0-9]+)\]\.u_bank\.u_capture_gate\.u_cell$} $plain -> index]} {
    dict set gates $index $inst
  }
}

# Arrivals at the slow corner, and the windows' own narrowing and centring
set ::capture_arrival_options {-scene slow}
source [file dirname [info script]]/capture_centre.tcl

# The first and the last capture against the SRAM
proc capture_span {sram_inst capture_names} {
  set sram [late_rise [sta::find_pin "[$sram_inst getName]/A_CLK"]]
  set arrivals [lmap name $capture_names {late_rise [sta::find_pin "$name/CLK"]}]
  return [list [expr {[tcl::mathfunc::min {*}$arrivals] - $sram}] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - $sram}]]
}

# Midway between them
proc capture_offset {sram_inst capture_names} {
  lassign [capture_span $sram_inst $capture_names] first last
  return [expr {($first + $last) / 2}]
}

proc place_beside {inst pin_box y} {
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set branch_cell $::env(CAPTURE_BRANCH_BUFFER)
set delay_cells $::env(CAPTURE_DELAY_CELLS)
foreach index [lsort -integer [dict keys $macros]] {
  set sram [dict get $macros $index]
  set gate [dict get $gates $index]
  set clock_pin [$sram findITerm A_CLK]
  set pin_box [$clock_pin getBBox]
  set keepout [expr {round($::env(SRAM_KEEPOUT_PINS) * $dbu)}]
  if {[[$sram getBBox] yMax] == [[$block getCoreArea] yMax]} {
    set near [expr {[$pin_box yMin] - $keepout - $row_height}]
    set far  [expr {$near - $row_height}]
  } else {
    set near [expr {[$pin_box yMax] + $keepout}]
    set far  [expr {$near + $row_height}]
  }

  # Branch buffer ahead of the capture gate
  set gate_pin [sta::find_pin "[$gate getName]/CLK"]
  insert_buffer -buffer_cell $branch_cell -load_pins [list $gate_pin] \
    -buffer_name bank${index}_clock -net_name bank${index}_clock
  set branch_net [[$gate findITerm CLK] getNet]
  place_beside [[$branch_net getFirstOutput] getInst] $pin_box $far

  # A_CLK moved onto the branch through its own driver
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CAPTURE_SRAM_DRIVER)] bank${index}_sram_driver]
  set net [odb::dbNet_create $block bank${index}_sram_clock]
  $net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $net
  [$driver findITerm X] connect $net
  [$driver findITerm A] connect $branch_net
  place_beside $driver $pin_box $near
}
estimate_parasitics -placement

# Delay cells set each bank's offset. Every step tries each cell ahead of
# the SRAM's driver (taking the SRAM later) and behind the capture gate
# (taking the captures later), keeps the one that lands nearest the aim,
# and stops when no cell comes nearer than the bank already is.
proc insert_delay {cell side index step} {
  set name bank${index}_${side}_delay$step
  if {$side eq "sram"} {
    insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin bank${index}_sram_driver/A]] \
      -buffer_name $name -net_name $name
  } else {
    set gate_output [sta::find_pin "[[dict get $::capture_gates $index] getName]/GCLK"]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $gate_output] -buffer_name $name -net_name $name
  }
  estimate_parasitics -placement
}

proc remove_delay {side index} {
  set block [ord::get_db_block]
  if {$side eq "sram"} {
    set load [[$block findInst bank${index}_sram_driver] findITerm A]
    set inserted [$load getNet]
    set delay [[$inserted getFirstOutput] getInst]
    set loads [list $load]
  } else {
    set delay [[[[dict get $::capture_gates $index] findITerm GCLK] getNet] getITerms]
    set delay [lindex [lmap iterm $delay {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
    set inserted [[$delay getFirstOutput] getNet]
    set loads [lmap iterm [$inserted getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  set before [[$delay findITerm A] getNet]
  foreach load $loads {
    $load disconnect
    $load connect $before
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $inserted
  estimate_parasitics -placement
}

set ::capture_gates $gates
set aim [expr {($aim_low + $aim_high) / 2}]
foreach index [lsort -integer [dict keys $macros]] {
  set sram [dict get $macros $index]
  set names [dict get $captures $index]
  set offset [capture_offset $sram $names]
  set added {}
  for {set step 0} {$step < 3 && ($offset < $aim_low || $offset > $aim_high)} {incr step} {
    set best {}
    set best_offset $offset
    foreach side {sram capture} {
      foreach cell $delay_cells {
        insert_delay $cell $side $index $step
        set trial [capture_offset $sram $names]
        remove_delay $side $index
        if {abs($trial - $aim) < abs($best_offset - $aim)} {
          set best [list $cell $side]
          set best_offset $trial
        }
      }
    }
    if {$best eq {}} {
      break
    }
    insert_delay {*}$best $index $step
    lappend added [join $best " ahead of "]
    set offset [capture_offset $sram $names]
  }
  puts [format "Read captures of bank %d: %.3f ns after its SRAM at the slow corner, midway%s" $index $offset \
    [expr {[llength $added] ? ", delay cells: [join $added {, }]" : ""}]]
  if {$offset < $offset_min || $offset > $offset_max} {
    utl::warn FLW 961 [format "Bank %d captures %.3f ns after its SRAM, outside %.2f to %.2f ns." \
      $index $offset $offset_min $offset_max]
  }
}

# ============================================================================
# Clock ports
# ============================================================================

# The tree builder can hang a clock gate on a clock port's own net, beside
# the root buffer. Its timing then follows the edge rate at the port, which
# the block's timing views take at the pin's slowest edge. Each clock port
# drives one buffer, and everything else hangs below it.
foreach port [get_ports {core_clk apb_clk}] {
  set port_net [get_nets -of_objects $port]
  set loads [get_pins -of_objects $port_net -filter "direction==input"]
  if {[llength $loads] > 1} {
    set name [get_name $port]_port
    insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) -load_pins $loads -buffer_name $name -net_name $name
    puts "Clock port [get_name $port]: [llength $loads] loads moved behind one buffer"
  }
}
estimate_parasitics -placement

# The port budgets' reference moves with the new branches
read_sdc $::env(FUNCTIONAL_SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

repair_timing_helper
detailed_placement

# Repair and legalizing take up to 0.03 ns off an offset. A bank whose
# first capture has come within 0.02 ns of the floor is narrowed and then
# centred in its window by cell sizes alone, as the routed rounds do.
set floor [expr {$offset_min + 0.02}]
estimate_parasitics -placement
foreach index [lsort -integer [dict keys $macros]] {
  lassign [capture_window $index] first last
  if {$first >= $floor} {
    continue
  }
  capture_narrow $block $index
  if {[capture_margin $index] < 0.02} {
    capture_centre $block $index
  }
  lassign [capture_window $index] first last
  puts [format "Read captures of bank %d after repair: %.3f to %.3f ns after its SRAM" $index $first $last]
}
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
