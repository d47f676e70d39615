# =============================================================================
#  bench.mk    Top-level testbench runs and the model replay
# =============================================================================

PYTHON        ?= /usr/bin/python3
BUILD         ?= build
VERILATOR     ?= verilator
BENCH_THREADS ?= 4

BENCH_BUILD   := $(BUILD)/bench2
BENCH_SOURCES := tb/dbf_ref_pkg.sv tb/dbf_tb.sv
BENCH_RTL     := $(shell sed -e 's://.*::' sim/rtl.f | grep '^rtl/')
BENCH_BINARY  := $(BENCH_BUILD)/obj/Vdbf_tb
MODEL_BINARY  := $(BENCH_BUILD)/model/Vmodel_check_tb
MODEL_VECTORS ?= $(BUILD)/model/vectors.txt

.PHONY: bench bench-build model-check

# The build takes the options that sign-off gives, and no others
$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_RTL) sim/rtl.f $(DESIGN_DESCRIPTION)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -j $(BENCH_THREADS) --top-module dbf_tb \
	  -Mdir $(@D) $(RTL_DEFINE) -f sim/rtl.f $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { grep -E '%Error' $(BENCH_BUILD)/build.log; exit 1; }

bench-build: $(BENCH_BINARY)

# Runs every plusargs entry of the design description with the core period appended, as
# sign-off does. A run passes when its last line, ahead of the simulator's
# closing report, is BENCH PASS.
bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_BUILD)/logs
	@period=$$($(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_DESCRIPTION)"))["clocks"][0]["period_ns"])'); \
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN_DESCRIPTION)"))["bench"]["plusargs"]))' \
	  > $(BENCH_BUILD)/runs.txt; \
	failed=0; total_start=$$(date +%s.%N); \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_BUILD)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args +period_ns=$$period > $$log 2>&1 < /dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-28s %6.2f s  %s\n' "$$name" "$$seconds" "$$verdict"; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	  [ $$verdict = pass ] || grep -E 'ERROR|BENCH FAIL' $$log | head -5 | sed 's/^/    /'; \
	done < $(BENCH_BUILD)/runs.txt; \
	printf 'all runs %.2f s, %d failed\n' "$$(echo "$$(date +%s.%N) - $$total_start" | bc)" $$failed; \
	[ $$failed -eq 0 ]

# =============================================================================
#  Model replay
# =============================================================================

$(MODEL_BINARY): tb/dbf_ref_pkg.sv tb/model_check_tb.sv
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -j $(BENCH_THREADS) --top-module model_check_tb \
	  -Mdir $(@D) tb/dbf_ref_pkg.sv tb/model_check_tb.sv > $(@D)/build.log 2>&1 \
	  || { grep -E '%Error' $(@D)/build.log; exit 1; }

# The vectors come from the model's own make file, so they are built there
model-check: $(MODEL_BINARY)
	$(MAKE) -f mk/model.mk BUILD=$(BUILD) $(MODEL_VECTORS)
	$(MODEL_BINARY) +vectors=$(MODEL_VECTORS) > $(BENCH_BUILD)/model/check.log 2>&1
	@grep -v '^- ' $(BENCH_BUILD)/model/check.log | tail -2
	@grep -qx 'MODEL CHECK PASS' $(BENCH_BUILD)/model/check.log
