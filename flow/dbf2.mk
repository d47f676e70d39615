# ============================================================================
# dbf2.mk
# Layout settings for the two-lane derivative dbf2
# ============================================================================

include $(dir $(DESIGN_CONFIG))config.mk

# ============================================================================
# Floorplan
# ============================================================================

# The strip keeps the released block's core height and grows in length to
# the target utilization of the two-lane netlist. The derivation is logged on
# every run.
export OUTLINE_HEIGHT = 1073.52

# Core fixed at the first floorplan of the two-lane netlist (539,203 um2 of
# cells and 2,111,569 um2 of SRAM at 54%), because its RTL was already frozen
export OUTLINE_CORE   = 4572.48 1073.52
