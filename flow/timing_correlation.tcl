# ============================================================================
# timing_correlation.tcl
# Routed endpoint slacks of one corner and mode
# ============================================================================

set corner $::env(CORRELATION_CORNER)
set mode   $::env(CORRELATION_MODE)
set sdc    $::env(CORRELATION_SDC)

# The flow's own extraction, unless a test names another SPEF
set spef $::env(RESULTS_DIR)/6_final.spef
if {[info exists ::env(CORRELATION_SPEF)] && $::env(CORRELATION_SPEF) ne ""} {
  set spef $::env(CORRELATION_SPEF)
}
source [file dirname [info script]]/routed_session.tcl

# ============================================================================
# Endpoint slacks
# ============================================================================

proc pin_name {pin} {
  return [string map {\\ {}} [get_full_name $pin]]
}

# Written under a temporary name, so that a session that stops early leaves
# no file that looks whole
set output_file $::env(CORRELATION_OUTPUT)
set output [open $output_file.part w]
puts $output [join [list corner $corner mode $mode spef $spef loaded $loaded] \t]

foreach delay {max min} {
  set count 0
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $delay {*}$scene -group_path_count 100000000 \
      -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e9}]
    set clock [get_property $path_end endpoint_clock]
    set clock [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
    puts $output [join [list slack $delay [$path_end check_role] [pin_name [$path_end pin]] \
      [format %.6f $slack] [pin_name [get_property $path_end startpoint]] $clock] \t]
    set worst [expr {min($worst, $slack)}]
    incr count
  }
  puts $output [join [list worst $delay [format %.6f $worst]] \t]
  puts [format "%s %s %s: %d endpoints, worst %.3f ns" $corner $mode $delay $count $worst]
}

puts $output end
close $output
file rename -force $output_file.part $output_file
