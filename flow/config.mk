# ============================================================================
# config.mk
# Layout settings for dbf on IHP SG13G2
# ============================================================================

export DESIGN_NAME     = dbf
export DESIGN_NICKNAME = dbf
export PLATFORM        = ihp-sg13g2

LAYOUT_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
SRAM       := RM_IHPSG13_1P_1024x64_c2_bm_bist

# ============================================================================
# Libraries and corners
# ============================================================================

export CORNERS              = slow fast
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# ============================================================================
# Floorplan
# ============================================================================

# Outline, derived from the netlist's cell area at the start of the stage
export OUTLINE_UTILIZATION = 54
export OUTLINE_ASPECT      = 4
export OUTLINE_MARGIN      = 10

# Core fixed at RTL freeze (commit a637b50), from the derivation above
export OUTLINE_CORE        = 4294.56 1073.52
export PRE_FLOORPLAN_TCL   = $(LAYOUT_DIR)/floorplan_hooks.tcl

# Scan flops replace the plain ones before the grid, whose global_connect
# then gives them their supplies
export POST_FLOORPLAN_TCL  = $(LAYOUT_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(LAYOUT_DIR)/pins.tcl
export MAKE_TRACKS         = $(LAYOUT_DIR)/tracks.tcl

# SRAM rows and keep-outs
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/macros.tcl
export SRAM_KEEPOUT_PINS   = 40
export SRAM_KEEPOUT_SIDES  = 10
export SRAM_COLUMN_GAP     = 20

# Power grid
export PDN_TCL             = $(LAYOUT_DIR)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================

# The lane's logic gathers in the centre gap, which crowds the router at a
# density of 0.6, so the cluster is spread further
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Capture registers at their SRAM's pins, APB domain beside its west pins
export CAPTURE_REGION_DEPTH   = 30
export APB_REGION_WIDTH       = 150
export PRE_GLOBAL_PLACE_TCL   = $(LAYOUT_DIR)/regions.tcl

# Register copies and scan chains after global placement
export DUPLICATE_REGISTERS    = u_seq.freeze
export DUPLICATE_MIN_FANOUT   = 32
export DUPLICATE_MIN_SPAN     = 1000
export DUPLICATE_SLACK        = 1.0
export DUPLICATE_GROUP_SPAN   = 800
export DUPLICATE_MAX_GROUPS   = 4
export SCAN_CHAINS            = 8
export SCAN_SHARED_CLOCK      = apb_clk
export SCAN_CORE_CLOCK        = core_clk

# Spare clusters after the copies and chains: a column every SPARE_PITCH_X,
# each free stretch of it split near SPARE_PITCH_Y, and half that pitch over
# the control logic. The mix and its reasons are in the plan.
export SPARE_PITCH_X       = 440
export SPARE_PITCH_Y       = 270
export SPARE_CLUSTER_WIDTH = 24
export SPARE_CONTROL       = u_regs.* u_seq.* u_sample_in.* u_beam_out.*
export SPARE_MIX           = sg13g2_sdfrbpq_1:2 sg13g2_nand2_1:2 sg13g2_nor2_1:2 sg13g2_nand3_1:1 \
                             sg13g2_xor2_1:1 sg13g2_a21oi_1:1 sg13g2_o21ai_1:1 sg13g2_mux2_1:1 \
                             sg13g2_inv_2:2 sg13g2_buf_2:1 sg13g2_buf_4:1 sg13g2_dlygate4sd3_1:1 \
                             sg13g2_tiehi:1
export SPARE_TIE_CELL      = sg13g2_tielo
export SPARE_TIE_LOADS     = 8

# Port and repair buffers get their supplies at the end of each step
export POST_GLOBAL_PLACE_TCL  = $(LAYOUT_DIR)/global_place_hooks.tcl
export POST_RESIZE_TCL        = $(LAYOUT_DIR)/supplies.tcl
export POST_DETAIL_PLACE_TCL  = $(LAYOUT_DIR)/supplies.tcl

# ============================================================================
# Clock tree
# ============================================================================

# The cells' fanout limit of 8 holds on the clock nets too
export CTS_CLUSTER_SIZE       = 8

# Inverters as well as buffers, so that the tree needs fewer stages. With
# buffers alone the tree builder reports 13 to 17% more latency, and the
# registers were clocked 2.07 ns after the edge against 1.60 ns with both.
export CTS_BUF_LIST           = sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_2 sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2

# Repair runs in the hook, behind the tree, with the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export FUNCTIONAL_SDC_FILE    = $(SDC_FILE)
export POST_CTS_TCL           = $(LAYOUT_DIR)/cts_repair.tcl

# Each bank's captures are clocked this long after its SRAM at the slow
# corner. The tree aims the middle of a bank's captures inside the range,
# since they spread by up to 0.06 ns, and repair and extraction move them
# by up to 0.03 ns.
export CAPTURE_OFFSET_MIN     = 0.25
export CAPTURE_OFFSET_MAX     = 0.35
export CAPTURE_OFFSET_AIM     = 0.28 0.32
export CAPTURE_BRANCH_BUFFER  = sg13g2_buf_8
export CAPTURE_SRAM_DRIVER    = sg13g2_buf_16
export CAPTURE_DELAY_CELLS    = sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export CAPTURE_SRAM_FASTER_CELLS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# The cell that each clock port drives alone
export CLOCK_PORT_BUFFER      = sg13g2_buf_16

# SRAM inputs ask up to 1.05 ns of hold at the slow corner. The worst fast
# hold lost up to 0.08 ns from the last repair at global route to the
# sign-off's extraction, whose fast corner has 12% less wire capacitance, so
# the repair aims that far above the plan's margin of 0.05 ns.
export HOLD_SLACK_MARGIN      = 0.13

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Capacity kept back by layer, read before the global route only, so that
# placement is not changed by it
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15
export PRE_GLOBAL_ROUTE_TCL    = $(LAYOUT_DIR)/route_layers.tcl

# Repair rounds on the routed layout, each session timed again by the
# sign-off on its own extraction. The repair at global route leaves the worst
# fast hold, at an SRAM data input, up to 0.09 ns lower there, so the rounds
# take hold to the plan's 0.05 ns plus 0.01 ns for the reroute of the changed
# nets, and setup to 0.20 ns where it is lower.
export ROUTED_ROUNDS         = 1
export ROUTED_SETUP_MARGIN   = 0.20
export ROUTED_HOLD_MARGIN    = 0.06
export ROUTED_CAPTURE_MARGIN = 0.0

# Antenna diodes with a margin below the rule, in place of the stock repair
export SKIP_ANTENNA_REPAIR     = 1
export ANTENNA_RATIO_MARGIN    = 30
export POST_GLOBAL_ROUTE_TCL   = $(LAYOUT_DIR)/antennas.tcl

# ============================================================================
# Fill and GDS
# ============================================================================

# Plain fill only, because the decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
