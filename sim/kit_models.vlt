// ============================================================================
// kit_models.vlt
// Lint waivers for the kit's cell models
// ============================================================================

`verilator_config

// The latch primitive is built from blocking assignments in lint, and the
// timing-check notifier is driven only by a timing simulator
lint_off -rule BLKSEQ   -file "*/sg13g2_udp.v"
lint_off -rule UNDRIVEN -file "*/sg13g2_stdcell.v" -match "*notifier*"
