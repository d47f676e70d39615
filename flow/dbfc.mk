# ============================================================================
# dbfc.mk
# Layout settings for the compact one-lane derivative dbfc
# ============================================================================

include $(dir $(DESIGN_CONFIG))config.mk

# ============================================================================
# Outline
# ============================================================================

# The die is at most 3,783,800 um2 with an aspect ratio of 3.6:1 to 4.4:1.
# The core's height is the two SRAM rows (2 x 336.46 um), their pin keep-outs
# (2 x 40 um) and the channel, in whole 3.78 um rows; its length is the four
# SRAM columns (4 x 784.48 um), their two 20 um gaps and the centre gap, in
# whole 0.48 um sites. The die adds 10.08 um on each side and 11.34 um at the
# top and bottom. The trial outlines, each laid out to global route and
# compared in the record of the area trials:
#
#   trial  channel  core (um)           die (um)            die area   aspect  centre gap
#   A      195.86   3874.56 x 948.78    3894.72 x 971.46    3,783,565  4.01    696.64
#   B      165.62   3999.84 x 918.54    4020.00 x 941.22    3,783,704  4.27    821.92
#   C      139.16   4004.64 x 892.08    4024.80 x 914.76    3,681,706  4.40    826.72
#
# A and B fill the area goal; C is held by the aspect limit. C one row lower
# (channel 135.38 um) stopped global placement: the placer found no free row
# area for the capture region of bank 0 (GPL-0303). Outline A is the frozen
# outline: its channel carries the APB domain's wires, the busiest place in
# every trial, with the most tracks.
DBFC_TRIAL ?= A

ifeq ($(DBFC_TRIAL),A)
export OUTLINE_CORE    = 3874.56 948.78
export PIN_WEST_TRACKS = 6
export PDN_TOP_PITCH   = 37.62
else ifeq ($(DBFC_TRIAL),B)
export OUTLINE_CORE    = 3999.84 918.54
export PIN_WEST_TRACKS = 5
export PDN_TOP_PITCH   = 37.73
else ifeq ($(DBFC_TRIAL),C)
export OUTLINE_CORE    = 4004.64 892.08
export PIN_WEST_TRACKS = 5
export PDN_TOP_PITCH   = 37.78
else
$(error DBFC_TRIAL is A, B or C, not $(DBFC_TRIAL))
endif

# The TopMetal1 straps are re-pitched so that a whole number of pairs spans
# the core (103, 106 and 106 in the trials), and start at the same share of a
# pitch as dbf's 13.60 of 37.80 um.
export PDN_TOP_OFFSET = $(shell echo "$(PDN_TOP_PITCH)" | awk '{ printf "%.2f", $$1 * 13.60 / 37.80 }')

# West pins: 103 of them span 257 um at six tracks (2.52 um), 214 um at five
# and 171 um at four; the opening between the SRAM rows is the channel and
# both 40 um keep-outs (275.9, 245.6 and 219.2 um in the trials).

# ============================================================================
# Placement
# ============================================================================

# The APB domain is sized by its area: 258 apb_clk flip-flops with the
# crossings' APB side and their logic took 39,150 um2 (150 x 261 um) in dbf,
# where they placed legally and timed. Its width follows from the channel
# between the capture bands.
export APB_REGION_AREA = 39150

# The multiplier, its product registers and its input stage are held in one
# box in the centre gap (dbfc_units.tcl), so that the update loop's nets stay
# short. The rest of the lane, the steering unit and the window are placed
# freely around it.
export UNIT_REGIONS_TCL = $(LAYOUT_DIR)/dbfc_units.tcl

# Spare grid: fourteen columns across the core, so that two of them stand in
# outline A's centre gap, at the gap's middle plus and minus half a pitch
export SPARE_PITCH_X = $(shell echo "$(OUTLINE_CORE)" | awk '{ printf "%.2f", $$1 / 14 }')

# The APB pins lie about 500 um from the register block in this outline. Their
# input buffers stand at the pins and drive that wire, so a pin carries only
# a buffer's input. Left beside the logic, the wire of up to 0.1 pF on the pin
# made the timing model's hold at apb_paddr[5] 0.011 ns optimistic at the slow
# corner.
export PORT_BUFFERS_AT_PINS = apb_*

# ============================================================================
# Parasitics
# ============================================================================

# Estimates take the sign-off's capacitance scale of each corner, which
# accounts for 0.28 of the 0.31 ns by which the flow read the lane's worst
# path of release 5.0 better than the sign-off (correlation record 5.1)
export LAYER_PARASITICS_FILE = $(LAYOUT_DIR)/corner_rc.tcl
export CORNER_CAP_SCALE      = slow 1.12 fast 0.88

# ============================================================================
# Clock tree and repair
# ============================================================================

# The repair after the tree keeps release 5.0's setup margin of 0.3 ns. With
# the corner scale in the estimates it left +0.23 to +0.28 ns at the sign-off
# in the routed trials, so the rounds needed no setup session.
export SETUP_SLACK_MARGIN = 0.3

# Tree cells of drive 4 and up. The x2 cells that the tree builder put in
# as delay on a few branches (0.20 ns into 10 fF) ran 0.1 ns late on the
# sign-off's parasitics, where clock nets carry about twice the resistance
# of the flow's extraction, and set the register skew.
export CTS_BUF_LIST = sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_4 sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4

# Each bank's captures are set midway 0.285 to 0.315 ns after the SRAM. With
# a spread of up to 0.05 ns and the 0.01 ns that repair and legalizing take
# off before the check after the tree, the first capture then stays at
# 0.25 ns or later and the last within 0.35 ns. The routed rounds centre any
# bank that routing moves out of the window.
export CAPTURE_OFFSET_AIM = 0.285 0.315

# Repair rounds on the routed layout, timed on the sign-off's own extraction.
# Setup aims at the target of 0.15 ns plus the flow's residual against the
# sign-off and the scatter of rerouting the changed nets, hold at 0.05 ns
# plus the same allowance, and every bank's captures inside their window.
export ROUTED_ROUNDS         = 1
export ROUTED_SETUP_MARGIN   = 0.20
export ROUTED_HOLD_MARGIN    = 0.06
export ROUTED_CAPTURE_MARGIN = 0.0

# The plan allows 0.20 ns of register skew at the slow corner. Routed clock
# nets read up to 0.1 ns more skew on the sign-off's parasitics than the
# tree's estimate, so a skew session resizes the tree's cells on those
# parasitics until the skew is 0.01 ns inside the limit.
export ROUTED_SKEW_LIMIT  = 0.20
export ROUTED_SKEW_MARGIN = 0.01

# ============================================================================
# Routing
# ============================================================================

# The clock nets above the registers' leaves run on Metal4 and Metal5, whose
# resistance is a quarter to a third of Metal2's, so that the routed trunk
# keeps the balance of the tree
export CLOCK_ROUTING_LAYERS = Metal4-Metal5

# The channel carries about 920 nets past the APB region on some 930
# horizontal tracks, so the router keeps back less capacity than dbf's
# 0.65, 0.50, 0.15 and 0.15; every edge over it still had free tracks.
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.50 Metal3 0.20 Metal4 0.10 Metal5 0.05
