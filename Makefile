# ============================================================================
# Makefile
# Build, test and layout targets of the beamformer
# ============================================================================

PYTHON ?= /usr/bin/python3
BUILD  ?= build
SIGNOFF_CONFIG ?= signoff/dbf.toml

.PHONY: all ci test unit signoff-function signoff-early signoff-full signoff lock

all: model unit bench synth place floorplan-check layout-picture final handoff \
     duplication-report-routed duplication-reference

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
include tools/tools.mk
include mk/xprop.mk
include mk/latency.mk
include mk/doc.mk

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
signoff/power_sources.toml: $(LAYOUT_FINAL).def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $< $@

signoff-full: final signoff/power_sources.toml
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/dbf

# ============================================================================
# Own checks on the placed and the routed netlists
# ============================================================================

.PHONY: checks-placed checks-routed scan-sim-routed xprop-routed latency-routed

checks-placed: place
	$(MAKE) --no-print-directory scan-sim xprop-netlist latency-netlist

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

# Every stage from the RTL to the GDS, then the sign-off and the project's own
# checks of what it does not measure
SIGNOFF_STEPS = model unit synth final gds-check clock-report equiv-routed scan-sim-routed xprop-routed \
                latency-routed signoff-full

signoff:
	scripts/run_steps.sh $(SIGNOFF_STEPS)

# ============================================================================
# Continuous integration
# ============================================================================

CI_STEPS = signoff-function model unit synth place-global equiv-placed signoff-early floorplan-check checks-placed

ci test:
	scripts/run_steps.sh $(CI_STEPS)
