# ============================================================================
# route.tcl
# Metal-only change on the routed base database
# ============================================================================

set eco_dir [file dirname [file normalize [info script]]]

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_BASE_ODB)

# The base's own global-route settings, so the changed nets see the same
# layer capacities as the rest
source $::env(FASTROUTE_TCL)
source [file join $eco_dir .. route_layers.tcl]

global_route -start_incremental
source [file join $eco_dir apply.tcl]

# Changed nets lose their wires and are routed again. Fillers, cells and
# the base's other wires stay, so the change is in metal only.
foreach net $::eco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

if {![design_is_routed]} {
  utl::error FLW 980 "The change left unrouted nets."
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
