# ============================================================================
# extra_bench.mk
# Extra testbench runs at the level's lane count
# ============================================================================

EXTRA_BUILD   := $(BUILD)/extra-bench
EXTRA_SOURCES := tb/dbf_ref_pkg.sv tb/extra/dbf_extra_tb.sv
EXTRA_BINARY  := $(EXTRA_BUILD)/obj/Vdbf_extra_tb
EXTRA_THREADS ?= 4

DISABLE_BUILD   := $(EXTRA_BUILD)/disable
DISABLE_SOURCES := tb/disable/dbf_disable_tb.sv
DISABLE_BINARY  := $(DISABLE_BUILD)/obj/Vdbf_disable_tb

.PHONY: extra-bench

$(EXTRA_BINARY): $(EXTRA_SOURCES) $(BENCH_RTL) sim/rtl.f $(DESIGN_DESCRIPTION)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -j $(EXTRA_THREADS) --top-module dbf_extra_tb \
	  -Mdir $(@D) $(RTL_DEFINE) -f sim/rtl.f $(EXTRA_SOURCES) > $(EXTRA_BUILD)/build.log 2>&1 \
	  || { grep -E '%Error' $(EXTRA_BUILD)/build.log; exit 1; }

$(DISABLE_BINARY): $(DISABLE_SOURCES) $(BENCH_RTL) sim/rtl.f $(DESIGN_DESCRIPTION)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -j $(EXTRA_THREADS) --top-module dbf_disable_tb \
	  -Mdir $(@D) $(RTL_DEFINE) -f sim/rtl.f $(DISABLE_SOURCES) > $(DISABLE_BUILD)/build.log 2>&1 \
	  || { grep -E '%Error' $(DISABLE_BUILD)/build.log; exit 1; }

# The runs are the [[extra_bench]] plusargs of the level's sign-off
# configuration, each on the build of its entry's top and with the core
# period appended as sign-off does. A run that does not end in BENCH PASS
# fails the target.
extra-bench: $(EXTRA_BINARY) $(DISABLE_BINARY) $(BENCH_BINARY)
	@mkdir -p $(EXTRA_BUILD)/logs
	@$(PYTHON) -c 'import tomllib; c = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")); \
	  print("\n".join(b["top"] + " " + a for b in c["extra_bench"] for a in b["plusargs"]))' > $(EXTRA_BUILD)/runs.txt
	@test -s $(EXTRA_BUILD)/runs.txt || { echo "extra-bench: no [[extra_bench]] runs in $(SIGNOFF_CONFIG)"; exit 1; }
	@period=$$($(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_DESCRIPTION)"))["clocks"][0]["period_ns"])'); \
	failed=0; \
	while read -r top args; do \
	  case $$top in \
	    dbf_extra_tb)   binary=$(EXTRA_BINARY) ;; \
	    dbf_disable_tb) binary=$(DISABLE_BINARY) ;; \
	    dbf_tb)         binary=$(BENCH_BINARY) ;; \
	    *) echo "extra-bench: no build for the top $$top"; exit 1 ;; \
	  esac; \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(EXTRA_BUILD)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $$binary $$args +period_ns=$$period > $$log 2>&1 < /dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-28s %6.2f s  %s\n' "$$name" "$$seconds" "$$verdict"; \
	  [ $$verdict = pass ] || grep -E 'ERROR|BENCH FAIL' $$log | head -5 | sed 's/^/    /'; \
	done < $(EXTRA_BUILD)/runs.txt; \
	echo "extra-bench: level $(LEVEL), $$failed failed"; \
	[ $$failed -eq 0 ]
