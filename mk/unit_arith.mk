# =============================================================================
# unit_arith.mk
# Lint and unit tests of the arithmetic units
# =============================================================================

ARITH_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ARITH_BUILD   ?= $(ARITH_ROOT)/build/arith
ARITH_SEED    ?= 1
ARITH_THREADS ?= 3
PYTHON        ?= /usr/bin/python3
VERILATOR     ?= verilator

ARITH_UNITS := dbf_sincos dbf_twiddle dbf_secded_enc dbf_secded_dec dbf_cmul dbf_steer

ARITH_RTL_dbf_sincos     := rtl/dbf_sincos.sv
ARITH_RTL_dbf_twiddle    := rtl/dbf_twiddle.sv
ARITH_RTL_dbf_secded_enc := rtl/dbf_secded_enc.sv
ARITH_RTL_dbf_secded_dec := rtl/dbf_secded_enc.sv rtl/dbf_secded_dec.sv
ARITH_RTL_dbf_cmul       := rtl/dbf_cmul.sv
ARITH_RTL_dbf_steer      := rtl/dbf_sincos.sv rtl/dbf_clock_gate.sv rtl/dbf_steer.sv

# The steering unit's clock gates are the kit's cell, read from its models.
# These carry specify blocks and a timescale, which lint would report against
# the RTL. The waivers file covers the warnings raised inside the models.
ARITH_CELLS              := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ARITH_MODELS_dbf_steer   := $(ARITH_CELLS)/sg13g2_udp.v $(ARITH_CELLS)/sg13g2_stdcell.v
ARITH_WAIVERS            := -Wno-SPECIFYIGN -Wno-TIMESCALEMOD $(ARITH_ROOT)/sim/kit_models.vlt

.PHONY: unit-arith lint-arith arith-vectors

unit-arith: $(ARITH_UNITS:%=unit-arith-%)
	@echo "unit-arith: $(words $(ARITH_UNITS)) units passed"

lint-arith: $(ARITH_UNITS:%=lint-arith-%)

# =============================================================================
# Expected values
# =============================================================================

# Written afresh on every run, so a change of seed always takes effect
arith-vectors:
	$(PYTHON) $(ARITH_ROOT)/scripts/arith_vectors.py --out $(ARITH_BUILD)/vectors --seed $(ARITH_SEED)

# =============================================================================
# One unit: lint, bench build and run
# =============================================================================

# A run passes only if the simulator exits cleanly, the last verdict line of
# the bench is UNIT PASS and no UNIT FAIL was printed, so a bench that stops
# early fails
define ARITH_UNIT
ARITH_SOURCES_$(1) := $$(addprefix $(ARITH_ROOT)/,$$(ARITH_RTL_$(1)))
ARITH_LIBRARY_$(1) := $$(if $$(ARITH_MODELS_$(1)),$(ARITH_WAIVERS) $$(addprefix -v ,$$(ARITH_MODELS_$(1))))

.PHONY: lint-arith-$(1) unit-arith-$(1)

lint-arith-$(1):
	$(VERILATOR) --lint-only -Wall --top-module $(1) $$(ARITH_SOURCES_$(1)) $$(ARITH_LIBRARY_$(1))

$(ARITH_BUILD)/$(1)/V$(1)_tb: $(ARITH_ROOT)/tb/unit/$(1)_tb.sv $$(ARITH_SOURCES_$(1))
	mkdir -p $(ARITH_BUILD)/$(1)
	$(VERILATOR) --binary --timing -Wall --quiet -j $(ARITH_THREADS) \
	  --top-module $(1)_tb -Mdir $(ARITH_BUILD)/$(1) $$^ $$(ARITH_LIBRARY_$(1))

unit-arith-$(1): $(ARITH_BUILD)/$(1)/V$(1)_tb arith-vectors
	$(ARITH_BUILD)/$(1)/V$(1)_tb +vectors=$(ARITH_BUILD)/vectors/$(1).txt \
	  +verilator+seed+$(ARITH_SEED) > $(ARITH_BUILD)/$(1).log 2>&1 || { cat $(ARITH_BUILD)/$(1).log; exit 1; }
	@grep -xE 'UNIT (PASS|FAIL)' $(ARITH_BUILD)/$(1).log | tail -n 1 | grep -qx 'UNIT PASS' \
	  && ! grep -qx 'UNIT FAIL' $(ARITH_BUILD)/$(1).log \
	  || { cat $(ARITH_BUILD)/$(1).log; echo "$(1): FAIL"; exit 1; }
	@grep -vE '^- ' $(ARITH_BUILD)/$(1).log
endef

$(foreach unit,$(ARITH_UNITS),$(eval $(call ARITH_UNIT,$(unit))))
