# ============================================================================
# supplies.tcl
# Supply pins of cells added by the step
# ============================================================================

# Port and repair buffers come without supply connections, so the grid's
# rules are applied again before the step's database is written
global_connect
