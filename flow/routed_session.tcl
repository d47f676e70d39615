# ============================================================================
# routed_session.tcl
# Finished layout of one corner for timing
# ============================================================================

# The caller sets corner, sdc and spef. CORRELATION_LOADED names the corners
# of a session that loads several, as the flow's routed report does, and
# scene then selects the caller's corner in each search. The parasitics are
# read again behind the constraints, since a load set after them is timed
# wrongly.
set loaded $corner
if {[info exists ::env(CORRELATION_LOADED)] && $::env(CORRELATION_LOADED) ne ""} {
  set loaded $::env(CORRELATION_LOADED)
}
if {$corner ni $loaded} {
  error "corner $corner is not among the loaded corners $loaded"
}

if {[llength $loaded] > 1} {
  define_corners {*}$loaded
  foreach name $loaded {
    foreach lib $::env([string toupper $name]_LIB_FILES) {
      read_liberty -corner $name $lib
    }
  }
  set scene [list -scenes $corner]
} else {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  set scene {}
}

# The flow's database, or another one that this timer reads
set database $::env(RESULTS_DIR)/6_final.odb
if {[info exists ::env(CORRELATION_ODB)] && $::env(CORRELATION_ODB) ne ""} {
  set database $::env(CORRELATION_ODB)
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
