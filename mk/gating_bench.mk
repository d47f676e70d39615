# ============================================================================
# gating_bench.mk
# Clock gating checks on the top bench and the scan bench
# ============================================================================

GATING_BUILD        ?= $(BUILD)/gating-bench
GATING_THREADS      ?= 4
GATING_CHECKS       := tb/gating/dbf_gating_checks.sv
GATING_TOP_SOURCES  := tb/dbf_ref_pkg.sv tb/dbf_tb.sv $(GATING_CHECKS)
GATING_SCAN_SOURCES := $(GATING_CHECKS) tb/gating/dbf_scan_gates_tb.sv
GATING_TOP_BINARY   := $(GATING_BUILD)/top/Vdbf_tb
GATING_SCAN_BINARY  := $(GATING_BUILD)/scan/Vdbf_scan_gates_tb

# RTL files that replace those of the same name in sim/rtl.f
GATING_RTL_OVERRIDE ?=

# Runs of the top bench, plusargs joined by commas
GATING_RUNS ?= test=workload test=stalls,seed=1 test=restart test=core_reset test=ecc test=regs \
               test=apb_reset test=both_resets test=framing test=beam_stall

.PHONY: gating-bench gating-bench-build gating-faults FORCE

# ============================================================================
# Builds
# ============================================================================

$(GATING_BUILD)/rtl.f: sim/rtl.f FORCE
	@mkdir -p $(@D)
	@cp sim/rtl.f $@.new
	@for file in $(GATING_RTL_OVERRIDE); do \
	  sed -i "s:^rtl/$$(basename $$file)$$:$$file:" $@.new; \
	  grep -qx "$$file" $@.new || { echo "gating-bench: $$file replaces no file of sim/rtl.f"; exit 1; }; \
	done
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(GATING_TOP_BINARY): $(GATING_TOP_SOURCES) $(BENCH_RTL) $(GATING_RTL_OVERRIDE) $(GATING_BUILD)/rtl.f $(DESIGN_DESCRIPTION)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -j $(GATING_THREADS) --top-module dbf_tb \
	  -Mdir $(@D) $(RTL_DEFINE) -f $(GATING_BUILD)/rtl.f $(GATING_TOP_SOURCES) > $(@D)/build.log 2>&1 \
	  || { grep -E '%Error' $(@D)/build.log; exit 1; }

$(GATING_SCAN_BINARY): $(GATING_SCAN_SOURCES) $(BENCH_RTL) $(GATING_RTL_OVERRIDE) $(GATING_BUILD)/rtl.f $(DESIGN_DESCRIPTION)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -j $(GATING_THREADS) --top-module dbf_scan_gates_tb \
	  -Mdir $(@D) $(RTL_DEFINE) -f $(GATING_BUILD)/rtl.f $(GATING_SCAN_SOURCES) > $(@D)/build.log 2>&1 \
	  || { grep -E '%Error' $(@D)/build.log; exit 1; }

gating-bench-build: $(GATING_TOP_BINARY) $(GATING_SCAN_BINARY)

# ============================================================================
# Runs
# ============================================================================

# A run passes when BENCH PASS is its last line ahead of the simulator's
# $finish, nothing reports an error, and each check that the bench must
# exercise has a summary line ending in pass. A run whose bench fails on
# its own, with every gating check passing, is open rather than failed
# only where tb/pending lists that run of the level, as the sign-off does. The summary of the top bench
# is printed after $finish, as sign-off reads only what comes before.
gating-bench: $(GATING_TOP_BINARY) $(GATING_SCAN_BINARY)
	@mkdir -p $(GATING_BUILD)/logs
	@period=$$($(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_DESCRIPTION)"))["clocks"][0]["period_ns"])'); \
	failed=0; opened=0; \
	for run in $(GATING_RUNS) scan; do \
	  if [ $$run = scan ]; then \
	    binary=$(GATING_SCAN_BINARY); args=""; checks="c d"; \
	  else \
	    binary=$(GATING_TOP_BINARY); args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$$period"; checks="a b c"; \
	  fi; \
	  log=$(GATING_BUILD)/logs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $$binary $$args > $$log 2>&1 < /dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(sed '/^- .*: Verilog \$$finish/,$$d' $$log | grep -v -e '^- ' -e '^FIGURE' -e '^GATING' | grep . | tail -1); \
	  verdict=pass; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then verdict=FAIL; fi; \
	  if [ $$verdict = FAIL ] && [ $$run != scan ] && \
	     awk -v key="$(LEVEL):bench:run/$$(echo $$run | sed 's/,/ +/g')" '$$1 == key { found = 1 } END { exit !found }' tb/pending 2> /dev/null; then \
	    verdict=open; \
	  fi; \
	  grep -q '%Error' $$log && verdict=FAIL; \
	  for check in $$checks; do \
	    grep -q "^GATING $$check .* pass$$" $$log || verdict=FAIL; \
	  done; \
	  [ $$verdict = FAIL ] && failed=$$((failed + 1)); \
	  printf '%-28s %6.2f s  %s\n' "$$run" "$$seconds" "$$verdict"; \
	  grep '^GATING [a-d]  ' $$log | grep -v '  silent  ' | sed 's/^/    /'; \
	  [ $$verdict = pass ] || grep -E 'ERROR|BENCH FAIL|%Error|NEVER' $$log | head -5 | sed 's/^/    /'; \
	  [ $$verdict = open ] && { echo "    the bench's own failure of this run is listed in tb/pending"; opened=$$((opened + 1)); }; \
	done; \
	echo "gating-bench: level $(LEVEL), $$failed failed, $$opened open (listed in tb/pending)"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Faults
# ============================================================================

# Each fault damages a copy of one RTL file, and the run must report the
# check's own message. Every error is let through, so that a check behind
# another failing one is still seen.
gating-faults:
	@period=$$($(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_DESCRIPTION)"))["clocks"][0]["period_ns"])'); \
	failed=0; opened=0; \
	for fault in sram_data_unheld capture_slice entry_gate_open entry_scan_cut; do \
	  case $$fault in \
	    sram_data_unheld) file=dbf_sram.sv;     binary=top/Vdbf_tb;            text='while A_WEN is low' ;; \
	    capture_slice)    file=dbf_bank.sv;     binary=top/Vdbf_tb;            text='at the end of the read cycle' ;; \
	    entry_gate_open)  file=dbf_beam_out.sv; binary=top/Vdbf_tb;            text='clocked in a cycle without a load' ;; \
	    entry_scan_cut)   file=dbf_beam_out.sv; binary=scan/Vdbf_scan_gates_tb; text='closed at an edge with scan_en high' ;; \
	  esac; \
	  folder=$(BUILD)/gating-faults/$$fault; \
	  mkdir -p $$folder; \
	  cp rtl/$$file $$folder/$$file; \
	  $(PYTHON) tests/faults/gating_rtl.py $$fault $$folder/$$file > /dev/null || exit 1; \
	  $(MAKE) --no-print-directory $$folder/$$binary GATING_BUILD=$$folder GATING_RTL_OVERRIDE=$$folder/$$file \
	    > $$folder/make.log 2>&1 || { cat $$folder/make.log; exit 1; }; \
	  $$folder/$$binary +test=workload +period_ns=$$period +verilator+error+limit+100000 > $$folder/run.log 2>&1 < /dev/null; \
	  if grep -q "$$text" $$folder/run.log; then verdict=refused; else verdict=MISSED; failed=$$((failed + 1)); fi; \
	  printf '%-18s %-8s %s errors\n' $$fault $$verdict "$$(grep -c '%Error' $$folder/run.log)"; \
	  grep -m 1 "$$text" $$folder/run.log | cut -c 1-200 | sed 's/^/    /'; \
	done; \
	echo "gating-faults: level $(LEVEL), $$failed missed"; \
	[ $$failed -eq 0 ]
