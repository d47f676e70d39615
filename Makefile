# ============================================================================
# Makefile
# Build, test and layout targets of the beamformer
# ============================================================================

PYTHON ?= /usr/bin/python3

# ============================================================================
# Level
# ============================================================================

# dbf is the released one-lane block, dbf2 the two-lane derivative and dbfc
# the compact one-lane derivative. All build the top module dbf from the same
# RTL. Each level has its own design description, whose define sets the lane
# count, and its own layout settings, sign-off configuration and build folder.
LEVEL ?= dbf

ifeq ($(LEVEL),dbf)
DESIGN_DESCRIPTION ?= design.json
BUILD              ?= build
FLOW_CONFIG        ?= flow/config.mk
POWER_SOURCES      ?= signoff/power_sources.toml
LAYOUT_PICTURE     ?= runs/placed.png
ROUTE_PICTURE      ?= runs/routed.png
else ifeq ($(LEVEL),dbf2)
DESIGN_DESCRIPTION ?= designs/dbf2.json
BUILD              ?= build/dbf2
FLOW_CONFIG        ?= flow/dbf2.mk
POWER_SOURCES      ?= signoff/dbf2_power_sources.toml
LAYOUT_PICTURE     ?= runs/dbf2-placed.png
ROUTE_PICTURE      ?= runs/dbf2-routed.png
else ifeq ($(LEVEL),dbfc)
DESIGN_DESCRIPTION ?= designs/dbfc.json
BUILD              ?= build/dbfc
FLOW_CONFIG        ?= flow/dbfc.mk
POWER_SOURCES      ?= signoff/dbfc_power_sources.toml
LAYOUT_PICTURE     ?= runs/dbfc-placed.png
ROUTE_PICTURE      ?= runs/dbfc-routed.png
HANDOFF_SPEF_FROM_SIGNOFF = 1
UNIT_REGIONS_TCL   ?= flow/dbfc_units.tcl

# Frozen outline of trial A in um, and its synthesized cell and SRAM area
# over the core area in percent
export FLOORPLAN_DIE         ?= 0 0 3894.72 971.46
export FLOORPLAN_CORE        ?= 10.08 11.34 3884.64 960.12
export FLOORPLAN_UTILIZATION ?= 67.9
else
$(error LEVEL is dbf, dbf2 or dbfc, not $(LEVEL))
endif

SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml

# The lane count is the one that the design description's define gives
LANES := $(shell $(PYTHON) scripts/design_lanes.py $(DESIGN_DESCRIPTION))
ifeq ($(LANES),)
$(error no lane count in $(DESIGN_DESCRIPTION))
endif
RTL_DEFINE = +define+DBF_LANES=$(LANES)

export LEVEL

.PHONY: all ci test unit signoff-function signoff-early signoff-full signoff-timing signoff lock

all: model unit bench synth place floorplan-check layout-picture final handoff handoff-checks \
     duplication-report-routed duplication-reference shared-nets-report spare-report floorplan-picture

# ============================================================================
# Fragments
# ============================================================================

include mk/stamp.mk
include mk/model.mk
include mk/rtl_tables.mk
include mk/unit_arith.mk
include mk/unit_regs.mk
include mk/unit_core.mk
include mk/bench.mk
include mk/extra_bench.mk
include mk/gating_bench.mk
include mk/formal.mk
include mk/mutant_compare.mk
include tools/tools.mk
include mk/xprop.mk
include mk/latency.mk
include mk/lanes.mk
include mk/handoff_checks.mk
include mk/doc.mk
include mk/correlation.mk
include mk/pictures.mk
include mk/base.mk
include mk/power.mk
include mk/speed.mk
include mk/scan_order.mk
include mk/area.mk
include mk/frame.mk

unit: unit-arith unit-regs unit-core tables-check

# ============================================================================
# Sign-off
# ============================================================================

lock:
	signoff lock

# Each partial run gets its own folder, because a run empties its folder
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

signoff-early: place-global
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DEF) --out $(BUILD)/signoff/early

# The supply feed points follow the routed straps
$(POWER_SOURCES): $(LAYOUT_FINAL).def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $< $@

signoff-full: final $(POWER_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(LEVEL)

# The sign-off's timing alone, for the hand-off checks, which compare with its
# slacks. They run ahead of the full sign-off, whose faults damage the checked
# views.
signoff-timing: final
	signoff run $(SIGNOFF_CONFIG) --only slack --out $(BUILD)/signoff/timing

# ============================================================================
# Own checks on the placed and the routed netlists
# ============================================================================

.PHONY: checks-placed checks-routed scan-sim-routed xprop-routed latency-routed

checks-placed: place
	$(MAKE) --no-print-directory scan-sim xprop-netlist latency-netlist scan-order-check scan-order-fault

scan-sim-routed: final
	$(MAKE) --no-print-directory scan-sim SCAN_SIM_ODB=$(LAYOUT_FINAL).odb SCAN_SIM_DIR=$(LAYOUT_WORK)/scan-sim-routed

xprop-routed: final
	$(MAKE) --no-print-directory routed-netlist
	$(MAKE) --no-print-directory xprop-netlist XPROP_NETLIST=$(ROUTED_NETLIST)

latency-routed: final
	$(MAKE) --no-print-directory routed-netlist
	$(MAKE) --no-print-directory latency-netlist LATENCY_NETLIST=$(ROUTED_NETLIST)

# ============================================================================
# Sign-off from a clean checkout
# ============================================================================

# The RTL checks and synthesis with the comparison against release 4.0, the
# layout from the RTL, then the sign-off and the project's own checks of what
# it does not measure. The base of metal-only changes (release 5.2) is
# rebuilt and checked against its sums, and the frame (release 4.0) for the
# sign-off's frame check and the abstract check, which compare against it.
# make signoff builds the level dbf, and make signoff LEVEL=dbf2 the
# derivative.
SIGNOFF_STEPS = disk-check model unit mutant-proofs gating-bench synth lane-check revision-check equiv-disable \
                base frame final gds-check clock-report spare-report revision-check-routed equiv-routed \
                scan-sim-routed scan-order-check-routed xprop-routed latency-routed signoff-timing handoff handoff-checks handoff-lef-check \
                signoff-full timing-correlation

# dbfc has no base of its own before its first release: its frame is that of
# dbf's released layout, whose base make base builds at the level dbf. It is
# compared with release 4.0's RTL as dbf is, and its own checks hold its
# outline, the pins' edges and order, and its abstract against its layout.
SIGNOFF_STEPS_dbfc = disk-check model unit mutant-proofs gating-bench synth lane-check revision-check equiv-disable \
                     base@dbf final floorplan-check pin-order-check-routed gds-check clock-report spare-report \
                     revision-check-routed equiv-routed scan-sim-routed scan-order-check-routed xprop-routed latency-routed \
                     signoff-timing handoff handoff-checks handoff-lef-check signoff-full timing-correlation

signoff:
	scripts/run_steps.sh --stop-on disk-check $(or $(SIGNOFF_STEPS_$(LEVEL)),$(SIGNOFF_STEPS))

# Free space that make signoff needs on the build's file system, in GB: the
# sign-off's 13 fault copies of the project and its build at once, the build
# itself and a margin (README, running the sign-off)
SIGNOFF_DISK_GB ?= 35

.PHONY: disk-check

disk-check:
	@mkdir -p $(BUILD)
	@free=$$(df -Pk $(BUILD)/ | awk 'NR == 2 { printf "%.1f", $$4 * 1024 / 1e9 }'); \
	if awk "BEGIN { exit !($$free < $(SIGNOFF_DISK_GB)) }"; then \
	  echo "disk-check: FAIL, make signoff needs $(SIGNOFF_DISK_GB) GB free on the file system of $(BUILD)/, it has $$free GB"; exit 1; \
	fi; \
	echo "disk-check: PASS, $$free GB free on the file system of $(BUILD)/, $(SIGNOFF_DISK_GB) GB needed"

# ============================================================================
# Continuous integration
# ============================================================================

# The early stages of the three levels
CI_STEPS = signoff-function model unit mutant-proofs gating-bench synth lane-check revision-check equiv-disable place-global equiv-placed \
           signoff-early floorplan-check checks-placed \
           signoff-function@dbf2 gating-bench@dbf2 synth@dbf2 lane-check@dbf2 revision-check@dbf2 equiv-disable@dbf2 place-global@dbf2 equiv-placed@dbf2 \
           signoff-early@dbf2 floorplan-check@dbf2 checks-placed@dbf2 \
           signoff-function@dbfc gating-bench@dbfc synth@dbfc lane-check@dbfc revision-check@dbfc equiv-disable@dbfc \
           place-global@dbfc equiv-placed@dbfc signoff-early@dbfc floorplan-check@dbfc pin-order-check@dbfc checks-placed@dbfc

ci test:
	scripts/run_steps.sh $(CI_STEPS)
