# =============================================================================
# unit_core.mk
# Smoke test of the top level at both lane counts
# =============================================================================

CORE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CORE_BUILD   ?= $(CORE_ROOT)/build/core
CORE_THREADS ?= 4
CORE_SEED    ?= 2
CORE_STALL   ?= 40
VERILATOR    ?= verilator

include $(CORE_ROOT)/tools/sim.mk

CORE_FILES   ?= sim/rtl.f
CORE_VECTORS := $(CORE_ROOT)/build/model/vectors.txt
CORE_BENCH   := tb/unit/dbf_smoke_tb.sv
CORE_RTL     := $(addprefix $(CORE_ROOT)/,$(shell sed -e 's://.*::' $(CORE_ROOT)/sim/rtl.f | grep '^rtl/'))

CORE_RUNS := core-lanes2-directed core-lanes2-vectors core-lanes2-stall core-lanes2-corrupt \
             core-lanes2-core-reset core-lanes2-disable core-lanes2-ecc-pair core-lanes2-ecc-pair-lane0 \
             core-lanes1-directed core-lanes1-vectors core-lanes1-core-reset core-lanes1-ecc-pair \
             core-lanes2-verilator

.PHONY: unit-core $(CORE_RUNS)

unit-core: $(CORE_RUNS)
	@echo "unit-core: $(words $(CORE_RUNS)) runs passed"

# =============================================================================
# Vectors
# =============================================================================

$(CORE_VECTORS):
	$(MAKE) -C $(CORE_ROOT) -f mk/model.mk build/model/vectors.txt

# One pair of the model's vectors is altered, and the bench must reject it
$(CORE_BUILD)/corrupt.txt: $(CORE_VECTORS)
	mkdir -p $(@D)
	awk '/^pair/ && ++n == 100 { $$4 = substr($$4, 1, 15) (substr($$4, 16, 1) == "0" ? "1" : "0") } { print }' $< > $@
	! cmp -s $< $@

# =============================================================================
# Runs
# =============================================================================

# A run passes only if the bench ends on BENCH PASS with no failure, error or
# assertion printed before it. The file list is read from the project root,
# where its paths start.
# core_check NAME
define core_check
	grep -E '^(FIGURE|STATUS)' $(CORE_BUILD)/$(1).log; \
	grep -q '^BENCH PASS' $(CORE_BUILD)/$(1).log \
	  && ! grep -qE 'BENCH FAIL|ERROR|%Error|Assertion failed' $(CORE_BUILD)/$(1).log \
	  || { grep -m 10 -E 'BENCH FAIL|ERROR|%Error|Assertion' $(CORE_BUILD)/$(1).log; echo "$(1): failed"; exit 1; }
	@echo "$(1): passed"
endef

# core_run NAME LANES PLUSARGS
define core_run
	@mkdir -p $(CORE_BUILD)
	cd $(CORE_ROOT) && $(call SIM_RUN,-G LANES=$(2) +define+DBF_LANES=$(2) -f $(CORE_FILES) $(CORE_BENCH),dbf_smoke_tb,$(CORE_SEED),$(3)) \
	  > $(CORE_BUILD)/$(1).log 2>&1; \
	$(call core_check,$(1))
endef

core-lanes2-directed:
	$(call core_run,$@,2,)

core-lanes2-vectors: $(CORE_VECTORS)
	$(call core_run,$@,2,+vectors=$(CORE_VECTORS) +expect_single=2 +expect_double=1)

core-lanes2-stall: $(CORE_VECTORS)
	$(call core_run,$@,2,+vectors=$(CORE_VECTORS) +stall=$(CORE_STALL) +seed=$(CORE_SEED) +limit=4000000)

core-lanes2-core-reset:
	$(call core_run,$@,2,+test=core_reset)

core-lanes2-disable:
	$(call core_run,$@,2,+test=disable)

core-lanes2-ecc-pair:
	$(call core_run,$@,2,+test=ecc_pair)

core-lanes1-directed:
	$(call core_run,$@,1,)

core-lanes1-core-reset:
	$(call core_run,$@,1,+test=core_reset)

core-lanes1-vectors: $(CORE_VECTORS)
	$(call core_run,$@,1,+vectors=$(CORE_VECTORS) +expect_single=2 +expect_double=1)

# One lane meets the same faults a cycle apart and must end the same way
core-lanes1-ecc-pair:
	$(call core_run,$@,1,+test=ecc_pair)

core-lanes2-corrupt: $(CORE_BUILD)/corrupt.txt
	cd $(CORE_ROOT) && $(call SIM_RUN,-G LANES=2 +define+DBF_LANES=2 -f $(CORE_FILES) $(CORE_BENCH),dbf_smoke_tb,$(CORE_SEED),+vectors=$<) \
	  > $(CORE_BUILD)/$@.log 2>&1; \
	grep -q 'BENCH FAIL' $(CORE_BUILD)/$@.log && ! grep -q '^BENCH PASS' $(CORE_BUILD)/$@.log \
	  || { echo "$@: the bench passed an altered pair"; exit 1; }
	@echo "$@: altered pair rejected"

# ECC_LAST keeps lane 1's word, so the bench must fail when told lane 0's
core-lanes2-ecc-pair-lane0:
	@mkdir -p $(CORE_BUILD)
	cd $(CORE_ROOT) && $(call SIM_RUN,-G LANES=2 +define+DBF_LANES=2 -f $(CORE_FILES) $(CORE_BENCH),dbf_smoke_tb,$(CORE_SEED),+test=ecc_pair +kept_lane=0) \
	  > $(CORE_BUILD)/$@.log 2>&1; \
	grep 'BENCH FAIL' $(CORE_BUILD)/$@.log; \
	grep -q 'BENCH FAIL.*ECC_LAST' $(CORE_BUILD)/$@.log && ! grep -q '^BENCH PASS' $(CORE_BUILD)/$@.log \
	  || { echo "$@: the bench passed lane 0's word in ECC_LAST"; exit 1; }
	@echo "$@: lane 0's word rejected"

# =============================================================================
# Two-state build
# =============================================================================

# Sign-off runs the benches in Verilator, so the bench is kept building there
$(CORE_BUILD)/verilator/Vdbf_smoke_tb: $(CORE_ROOT)/$(CORE_BENCH) $(CORE_RTL) $(CORE_ROOT)/$(CORE_FILES)
	mkdir -p $(@D)
	cd $(CORE_ROOT) && $(VERILATOR) --binary --timing --assert --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --quiet -j $(CORE_THREADS) \
	  --top-module dbf_smoke_tb -Mdir $(@D) +define+DBF_LANES=2 -f $(CORE_FILES) $(CORE_BENCH) \
	  > $(@D)/build.log 2>&1 || { grep -E '%Error' $(@D)/build.log; exit 1; }

core-lanes2-verilator: $(CORE_BUILD)/verilator/Vdbf_smoke_tb $(CORE_VECTORS)
	cd $(CORE_ROOT) && $< +vectors=$(CORE_VECTORS) +stall=$(CORE_STALL) +seed=$(CORE_SEED) +limit=4000000 \
	  > $(CORE_BUILD)/$@.log 2>&1; \
	$(call core_check,$@)
