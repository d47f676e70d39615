# ============================================================================
# path_arcs.tcl
# One routed path, arc by arc, as JSON
# ============================================================================

set corner $::env(CORRELATION_CORNER)
set sdc    $::env(CORRELATION_SDC)

set spef $::env(RESULTS_DIR)/6_final.spef
if {[info exists ::env(CORRELATION_SPEF)] && $::env(CORRELATION_SPEF) ne ""} {
  set spef $::env(CORRELATION_SPEF)
}
source [file dirname [info script]]/routed_session.tcl

set delay max
if {[info exists ::env(PATH_DELAY)] && $::env(PATH_DELAY) ne ""} {
  set delay $::env(PATH_DELAY)
}
set endpoint [get_pins $::env(PATH_ENDPOINT)]
if {[llength $endpoint] != 1} {
  error "endpoint $::env(PATH_ENDPOINT) names [llength $endpoint] pins"
}

# Another reading's pins, so that each reading reports the same path
set through {}
if {[info exists ::env(PATH_PINS)] && $::env(PATH_PINS) ne ""} {
  set stream [open $::env(PATH_PINS)]
  set pins [split [string trim [read $stream]] \n]
  close $stream
  if {[lindex $pins end] ne [get_full_name $endpoint]} {
    error "$::env(PATH_PINS) does not end at $::env(PATH_ENDPOINT)"
  }
  set through [list -from [get_pins [lindex $pins 0]]]
  foreach pin [lrange $pins 1 end-1] {
    lappend through -through [get_pins $pin]
  }
}

# Written under a temporary name, so that a session that stops early leaves
# no file that looks whole
set output_file $::env(PATH_OUTPUT)
report_checks {*}$through -to $endpoint -path_delay $delay {*}$scene -format json \
  -fields {slew capacitance input_pin fanout} > $output_file.part
file rename -force $output_file.part $output_file
puts "path to $::env(PATH_ENDPOINT) at $corner ($loaded loaded): $output_file"
