# ============================================================================
# eco.mk
# Metal-only change on the released base with laypnr
# ============================================================================

# The change starts from the base, the released routed layout rebuilt from
# the release commit (mk/base.mk). Base nets that the change reuses are found
# by their function in the base netlist, the new logic is mapped onto spare
# cells, and the changed nets are routed again in a flow variant of its own,
# whose final report and GDS merge are the flow's.
BASE_DIR      ?= $(BUILD)/base
BASE_ODB      ?= $(BASE_DIR)/final.odb
BASE_SDC      ?= $(BASE_DIR)/final.sdc
FRAME_DIR     ?= $(BUILD)/frame
ECO_DIR        = flow/eco
ECO_INPUTS     = $(ECO_DIR)/change.tcl $(ECO_DIR)/apply.tcl $(ECO_DIR)/route.tcl flow/route_layers.tcl
ECO_LIBERTY   ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_WORK       = $(LAYOUT_WORK)/eco
ECO_RESULTS    = $(abspath $(LAYOUT_WORK))/results/ihp-sg13g2/dbf/eco
ECO_REPORT    ?= $(LAYOUT_WORK)/reports/eco_change.txt
BASE_NETLIST   = $(ECO_WORK)/base.v
ECO_FUNCTIONS  = $(ECO_WORK)/functions.tcl

.PHONY: change

# The base is built by make base, which also checks its sums
$(BASE_ODB) $(BASE_SDC):
	@echo "change: no base $@, run make base first"; exit 1

$(BASE_NETLIST): $(BASE_ODB)
	mkdir -p $(@D)
	ODB_FILE=$< NETLIST_FILE=$@ $(LAYPNR) -exit -no_init scripts/write_netlist.tcl > $(ECO_WORK)/base_netlist.log 2>&1 \
	  || { cat $(ECO_WORK)/base_netlist.log; rm -f $@; exit 1; }

$(ECO_FUNCTIONS): $(BASE_NETLIST) $(ECO_DIR)/functions.txt scripts/eco_nets.py
	$(PYTHON) scripts/eco_nets.py --netlist $(BASE_NETLIST) --liberty $(ECO_LIBERTY) \
	  --targets $(ECO_DIR)/functions.txt --out $@ > $(ECO_WORK)/functions.txt || { rm -f $@; cat $(ECO_WORK)/functions.txt; exit 1; }

# The change reruns when the content of the base or of its own scripts
# changes, and always from the base
$(eval $(call content_stamp,$(ECO_WORK)/inputs.sha256,$(BASE_ODB) $(BASE_SDC) $(ECO_FUNCTIONS) $(ECO_INPUTS)))
$(ECO_WORK)/inputs.sha256: $(BASE_ODB) $(BASE_SDC) $(ECO_FUNCTIONS)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_WORK)/inputs.sha256
	rm -rf $(ECO_RESULTS) $(abspath $(LAYOUT_WORK))/logs/ihp-sg13g2/dbf/eco $(abspath $(LAYOUT_WORK))/reports/ihp-sg13g2/dbf/eco
	mkdir -p $(ECO_RESULTS) $(dir $(ECO_REPORT))
	cp $(BASE_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/$(ECO_DIR)/route.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_BASE_ODB=$(abspath $(BASE_ODB)) ECO_FUNCTIONS_TCL=$(abspath $(ECO_FUNCTIONS)) \
	  ECO_CHANGE=$(CURDIR)/$(ECO_DIR)/change.tcl ECO_REPORT=$(abspath $(ECO_REPORT))
	test -f $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds

# The finished layout, copied only when its content changed
change: $(ECO_RESULTS)/6_final.gds
	cat $(ECO_REPORT)
	$(foreach kind,odb def gds,cmp -s $(ECO_RESULTS)/6_final.$(kind) $(LAYOUT_FINAL).$(kind) \
	  || cp $(ECO_RESULTS)/6_final.$(kind) $(LAYOUT_FINAL).$(kind);)

# Wire length and slack of each net that the change made, setup at the slow
# corner and hold at the fast one, each in a session of its own
ECO_REGISTERS = $(shell awk '$$1 == "new" { print $$2 }' $(ECO_DIR)/points.txt)

.PHONY: change-report

change-report: final
	$(call run_final_script,$(ECO_DIR)/report.tcl,6_eco_timing_slow) ECO_TIMING_CORNER=slow \
	  ECO_TIMING_SDC=$(CURDIR)/constraints/dbf_func.sdc ECO_REGISTERS="$(ECO_REGISTERS)" \
	  ECO_TIMING_OUTPUT=$(abspath $(LAYOUT_WORK))/reports/eco_timing_slow.tsv
	$(call run_final_script,$(ECO_DIR)/report.tcl,6_eco_timing_fast) ECO_TIMING_CORNER=fast \
	  ECO_TIMING_SDC=$(CURDIR)/constraints/dbf_func.sdc ECO_REGISTERS="$(ECO_REGISTERS)" \
	  ECO_TIMING_OUTPUT=$(abspath $(LAYOUT_WORK))/reports/eco_timing_fast.tsv
	$(PYTHON) scripts/change_report.py --change $(ECO_REPORT) --setup $(LAYOUT_WORK)/reports/eco_timing_slow.tsv \
	  --hold $(LAYOUT_WORK)/reports/eco_timing_fast.tsv --def $(LAYOUT_FINAL).def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --level $(LEVEL) --output $(LAYOUT_WORK)/reports/change.rst

# A metal-only change must leave the abstract as released, so the base's is
# written the same way and the two must be equal. A layout built again from
# the RTL keeps the outline and pins of the frame (mk/base.mk), while its
# antenna figures and obstructions follow the new wiring.
BASE_LEF  = $(BASE_DIR)/dbf.lef
FRAME_LEF = $(FRAME_DIR)/dbf.lef

$(BASE_LEF) $(FRAME_LEF): %/dbf.lef: %/final.odb scripts/write_abstract.tcl
	ODB_FILE=$< LEF_FILE=$@ \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) scripts/write_abstract.tcl > $*/abstract.log 2>&1 \
	  || { tail -n 20 $*/abstract.log; rm -f $@; exit 1; }

.PHONY: handoff-lef-check

# dbfc's frame is dbf's layout, whose abstract has another outline, so its
# abstract is compared with its own routed DEF
ifeq ($(LEVEL),dbfc)
handoff-lef-check: $(HANDOFF_DIR)/dbf.lef $(LAYOUT_FINAL).def
	$(PYTHON) scripts/check_abstract_layout.py $(HANDOFF_DIR)/dbf.lef $(LAYOUT_FINAL).def
else
ifeq ($(LAYOUT_FROM),change)
handoff-lef-check: $(HANDOFF_DIR)/dbf.lef $(BASE_LEF)
	@if cmp -s $(BASE_LEF) $(HANDOFF_DIR)/dbf.lef; then \
	  echo "handoff-lef-check: PASS, $(HANDOFF_DIR)/dbf.lef equals the base's $(BASE_LEF)"; \
	else diff $(BASE_LEF) $(HANDOFF_DIR)/dbf.lef | head -n 20; \
	  echo "handoff-lef-check: FAIL, the LEF differs from the base's"; exit 1; fi
else
handoff-lef-check: $(HANDOFF_DIR)/dbf.lef $(FRAME_LEF)
	$(PYTHON) scripts/compare_abstract.py $(FRAME_LEF) $(HANDOFF_DIR)/dbf.lef
endif
endif
