# ============================================================================
# report.tcl
# Wire length and slack of the nets a change made
# ============================================================================

set corner $::env(ECO_TIMING_CORNER)
set sdc    $::env(ECO_TIMING_SDC)
set spef   $::env(RESULTS_DIR)/6_final.spef
source [file join [file dirname [info script]] .. routed_session.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set delay [expr {$corner eq "fast" ? "min" : "max"}]

# Nets that the change made, and the new registers' outputs
set output [open $::env(ECO_TIMING_OUTPUT).part w]
puts $output [join [list net length_um driver slack_$delay] \t]
foreach net [$block getNets] {
  set name [$net getName]
  set new_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"
        && [lsearch -exact $::env(ECO_REGISTERS) [string map {\\ {}} [[$iterm getInst] getName]]] >= 0} {
      set new_register 1
    }
  }
  if {![string match eco_* $name] && !$new_register} {
    continue
  }
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [$wire getLength]
  }
  set driver "-"
  set slack "-"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      set paths [find_timing_paths -through [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] > 0} {
        set slack [format %.3f [get_property [lindex $paths 0] slack]]
      }
    }
  }
  puts $output [join [list [string map {\\ {}} $name] [format %.1f [expr {double($length) / $dbu}]] $driver $slack] \t]
}
close $output
file rename -force $::env(ECO_TIMING_OUTPUT).part $::env(ECO_TIMING_OUTPUT)
