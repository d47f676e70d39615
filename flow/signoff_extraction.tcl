# ============================================================================
# signoff_extraction.tcl
# Routed DEF extracted as the sign-off extracts it
# ============================================================================

foreach lef $::env(EXTRACTION_LEF_FILES) {
  read_lef $lef
}
read_def $::env(EXTRACTION_DEF)

# Cut resistances as the sign-off sets them, in ohm a cut. On the release
# 5.0 layout of dbfc the SPEF came out the same without them.
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set tech [ord::get_db_tech]
dict for {layer ohms} $cuts {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(EXTRACTION_SPEF)
