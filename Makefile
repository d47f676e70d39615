# ============================================================================
# Makefile
# Build, test and layout targets of the beamformer
# ============================================================================

PYTHON ?= /usr/bin/python3
BUILD  ?= build
SIGNOFF_CONFIG ?= signoff/dbf.toml

.PHONY: all ci test unit signoff-function signoff-early signoff lock

all: model unit bench synth place floorplan-check layout-picture

# ============================================================================
# Fragments
# ============================================================================

include mk/stamp.mk
include mk/model.mk
include mk/rtl_tables.mk
include mk/unit_arith.mk
include mk/unit_regs.mk
include mk/unit_core.mk
include tools/tools.mk
include mk/xprop.mk
include mk/latency.mk

unit: unit-arith unit-regs unit-core tables-check

# ============================================================================
# Sign-off
# ============================================================================

lock:
	signoff lock

# Each partial run gets its own folder, because a run empties its folder
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

signoff-early: place-global
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DEF) --out $(BUILD)/signoff/early

# ============================================================================
# Continuous integration
# ============================================================================

CI_STEPS = signoff-function model unit synth place-global eqcheck-placed signoff-early floorplan-check

ci test:
	scripts/run_steps.sh $(CI_STEPS)
