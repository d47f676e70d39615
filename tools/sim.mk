# ============================================================================
# sim.mk
# Simulator command for the unit and netlist runs
# ============================================================================

# SIM_RUN FILES, TOP, SEED, PLUSARGS
SIM_RUN = poppy sim --timescale 1ns/1ps $(1) --top $(2) --seed $(3) $(4)
