# =============================================================================
# unit_regs.mk
# Lint and unit test of the register file and crossings
# =============================================================================

REGS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
REGS_BUILD   ?= $(REGS_ROOT)/build/regs
REGS_SEEDS   ?= 1 2 3 4
REGS_THREADS ?= 2
VERILATOR    ?= verilator

REGS_RTL     := $(addprefix $(REGS_ROOT)/,rtl/dbf_sync.sv rtl/dbf_reset_sync.sv rtl/dbf_clock_gate.sv rtl/dbf_revision.sv rtl/dbf_regs.sv)
REGS_BENCH   := $(REGS_ROOT)/tb/unit/dbf_regs_tb.sv
REGS_SOURCES := $(REGS_RTL) $(REGS_BENCH)

# The revision field is built from the kit's tie cells, and the clock gates
# are the kit's gate cell
REGS_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
REGS_MODELS  := $(REGS_CELLS)/sg13g2_udp.v $(REGS_CELLS)/sg13g2_stdcell.v

# The cell models carry specify blocks and a timescale, which lint would
# report against the RTL. The waivers file covers the warnings raised inside
# the models themselves.
REGS_LINT    := --lint-only --quiet -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
                $(REGS_ROOT)/sim/kit_models.vlt $(addprefix -v ,$(REGS_MODELS))

# A run passes only if its last verdict line is UNIT PASS and no UNIT FAIL
# was printed, so a bench that stops early or crashes fails
define regs_verdict
grep -xE 'UNIT (PASS|FAIL)' $(1) | tail -n 1 | grep -qx 'UNIT PASS' \
  && ! grep -qx 'UNIT FAIL' $(1) \
  || { cat $(1); echo "unit-regs: FAIL, log in $(1)"; exit 1; }
endef

.PHONY: unit-regs lint-regs unit-regs-verilator unit-regs-simulator

unit-regs: lint-regs unit-regs-verilator unit-regs-simulator
	@echo "unit-regs: seeds $(REGS_SEEDS) passed"

# =============================================================================
# Lint
# =============================================================================

lint-regs:
	$(VERILATOR) $(REGS_LINT) --top-module dbf_regs $(filter-out %reset_sync.sv,$(REGS_RTL))
	$(VERILATOR) $(REGS_LINT) -GLANES=1 --top-module dbf_regs $(filter-out %reset_sync.sv,$(REGS_RTL))

# =============================================================================
# Verilator
# =============================================================================

$(REGS_BUILD)/verilator/Vdbf_regs_tb: $(REGS_SOURCES)
	mkdir -p $(REGS_BUILD)/verilator
	$(VERILATOR) --binary --timing --quiet -j $(REGS_THREADS) --timescale 1ns/1ps -Wno-ZERODLY -Wno-SPECIFYIGN \
	  --top-module dbf_regs_tb -Mdir $(REGS_BUILD)/verilator $(REGS_SOURCES) $(addprefix -v ,$(REGS_MODELS))

unit-regs-verilator: $(REGS_BUILD)/verilator/Vdbf_regs_tb
	@for seed in $(REGS_SEEDS); do \
	  log=$(REGS_BUILD)/verilator_seed$$seed.log; \
	  $< +seed=$$seed > $$log 2>&1 || { cat $$log; echo "unit-regs: FAIL, log in $$log"; exit 1; }; \
	  $(call regs_verdict,$$log); \
	  echo "unit-regs: Verilator, seed $$seed: $$(grep -x 'UNIT PASS' $$log)"; \
	done

# =============================================================================
# Team simulator
# =============================================================================

# SIM_RUN comes from the tools include and is called with the source files,
# the top module, the seed and the plusargs. Without it the run fails.
unit-regs-simulator: $(REGS_SOURCES)
	@test -n '$(value SIM_RUN)' \
	  || { echo "unit-regs: SIM_RUN is not defined, see tools/README.rst"; exit 1; }
	@mkdir -p $(REGS_BUILD)
	@for seed in $(REGS_SEEDS); do \
	  log=$(REGS_BUILD)/simulator_seed$$seed.log; \
	  $(call SIM_RUN,$(REGS_MODELS) $(REGS_SOURCES),dbf_regs_tb,$$seed,+seed=$$seed) > $$log 2>&1 \
	    || { cat $$log; echo "unit-regs: FAIL, log in $$log"; exit 1; }; \
	  $(call regs_verdict,$$log); \
	  echo "unit-regs: simulator, seed $$seed: $$(grep -x 'UNIT PASS' $$log)"; \
	done
