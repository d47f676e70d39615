# ============================================================================
# power.mk
# Register-group load counts and the power breakdown
# ============================================================================

POWER_BUILD   ?= $(BUILD)/power
POWER_COUNTER := tb/power/dbf_load_count.sv
POWER_SEED    ?= 1
POWER_PERIOD  := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_DESCRIPTION)"))["clocks"][0]["period_ns"])')

# Sign-off output folder and final netlist of the release to break down
POWER_SIGNOFF ?= $(BUILD)/signoff/release
POWER_NETLIST ?= $(BUILD)/flow/final.v

.PHONY: power-loads power-breakdown

# The workload run of the bench, as sign-off gives it, with the counter bound in
power-loads: $(POWER_COUNTER)
	@test -n '$(value SIM_RUN)' \
	  || { echo "power-loads: SIM_RUN is not defined, see tools/README.rst"; exit 1; }
	@mkdir -p $(POWER_BUILD)
	$(call SIM_RUN,$(RTL_DEFINE) -f sim/rtl.f tb/dbf_ref_pkg.sv tb/dbf_tb.sv $(POWER_COUNTER),dbf_tb,$(POWER_SEED),+test=workload +period_ns=$(POWER_PERIOD)) \
	  > $(POWER_BUILD)/loads.log 2>&1 \
	  || { tail -n 20 $(POWER_BUILD)/loads.log; echo "power-loads: FAIL, log in $(POWER_BUILD)/loads.log"; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_BUILD)/loads.log \
	  || { echo "power-loads: FAIL, the workload did not pass, log in $(POWER_BUILD)/loads.log"; exit 1; }
	@grep '^LOAD cycles' $(POWER_BUILD)/loads.log

power-breakdown: power-loads
	$(PYTHON) scripts/power_breakdown.py --run $(LEVEL) $(POWER_SIGNOFF) $(POWER_NETLIST) \
	  --loads $(LEVEL) $(POWER_BUILD)/loads.log -o $(POWER_BUILD)/breakdown.rst > $(POWER_BUILD)/breakdown.log
	@head -n 30 $(POWER_BUILD)/breakdown.log
