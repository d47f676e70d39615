# ============================================================================
# eqcheck.mk
# Equivalence of the netlists with the RTL
# ============================================================================

ifndef SYNTH_INPUTS
include $(dir $(lastword $(MAKEFILE_LIST)))synth.mk
endif

BUILD         ?= build
EQ_DIR        ?= $(BUILD)/eqcheck
EQ_THREADS    ?= 4
EQ_BUDGET_S   ?= 3600
EQ_MODE       ?= replace
NETLIST       ?=
NETLIST_LANES ?= $(LANES)
NETLIST_HINTS ?= $(SYNTH_DIR)/stages

.PHONY: equiv-synth equiv-netlist

# ============================================================================
# Job
# ============================================================================

# eqcheck_run NAME NETLIST LANES HINTS SCAN
#
# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with its inputs in in/. With scan, scan_en is
# held low and scan_out is taken off both designs, because the RTL has no
# chains to compare.
define eqcheck_run
	@test -f "$(2)" || { echo "eqcheck: no netlist $(2)"; exit 1; }
	@test -n "$(SYNTH_SOURCES)" || { echo "eqcheck: no rtl/ sources in $(RTL_LIST)"; exit 1; }
	@mkdir -p $(EQ_DIR)
	@dir=$$(realpath $(EQ_DIR))/$(1); \
	rm -rf $$dir && mkdir -p $$dir/in || exit 1; \
	gatesyn ref --top dbf -D DBF_LANES=$(3) --lib $(STDCELL_LIB) --lib $(SRAM_LIB) --threads $(EQ_THREADS) \
	  $(if $(5),--remove-port scan_out) --findings $$dir/in/ref.findings -o $$dir/in/ref.v \
	  $(SYNTH_SOURCES) > $$dir/ref.log 2>&1 || { cat $$dir/ref.log; exit 1; }; \
	grep -E '^(x|z|undriven|latch|full_case|parallel_case|stop) ' $$dir/in/ref.findings; \
	$(if $(5),python3 tools/drop_ports.py $(2) $$dir/in/dbf.v dbf scan_out,cp $(2) $$dir/in/dbf.v) || exit 1; \
	hints=""; \
	if [ -d "$(4)" ]; then cp -r $(4) $$dir/in/stages && hints="'in/stages'"; \
	else echo "eqcheck: no stages in $(4), so the search has no hints"; fi; \
	sed -e "s|@LIBERTY@|'$(STDCELL_LIB)', '$(SRAM_LIB)'|" \
	    -e "s|@CONSTANTS@|$(if $(5),constants: {scan_en: 0})|" \
	    -e "s|@HINTS@|$$hints|" -e "s|@MODE@|$(EQ_MODE)|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	    tools/eqcheck.yaml > $$dir/job.yaml || exit 1; \
	start=$$(date +%s); \
	(cd $$dir && eqcheck --config job.yaml > run.log 2>&1); status=$$?; \
	grep -E 'Verdict|diagnosis' $$dir/run.log; \
	echo "eqcheck: $(2), $$(($$(date +%s) - start)) s, exit $$status, log in $$dir/run.log"; \
	exit $$status
endef

# ============================================================================
# Targets
# ============================================================================

equiv-synth: $(SYNTH_DIR)/dbf.v
	$(call eqcheck_run,synth,$(SYNTH_DIR)/dbf.v,$(LANES),$(SYNTH_DIR)/stages,)

# Any later netlist, such as the layout's after global placement:
#   make equiv-netlist NETLIST=path/to/netlist.v
equiv-netlist:
	@test -n "$(NETLIST)" || { echo "equiv-netlist: give NETLIST=path"; exit 1; }
	$(call eqcheck_run,netlist,$(NETLIST),$(NETLIST_LANES),$(NETLIST_HINTS),scan)

# The layout's netlist after global placement, scan flops included
PLACED_NETLIST = $(LAYOUT_WORK)/placed.v

$(PLACED_NETLIST): $(LAYOUT_RESULTS)/3_3_place_gp.odb
	ODB_FILE=$< NETLIST_FILE=$@ $(LAYPNR) -exit -no_init scripts/write_netlist.tcl > $(LAYOUT_WORK)/write_netlist.log 2>&1 \
	  || { cat $(LAYOUT_WORK)/write_netlist.log; exit 1; }

.PHONY: equiv-placed

# The register copies made after placement are checked against their
# originals and folded into them, because the proof cannot pair a register
# with several copies; the rest of the netlist is then proved
PLACED_MERGED = $(LAYOUT_WORK)/placed_merged.v

$(PLACED_MERGED): $(PLACED_NETLIST) scripts/merge_copies.py
	$(PYTHON) scripts/merge_copies.py $< $@

equiv-placed: $(PLACED_MERGED)
	$(call eqcheck_run,placed,$(PLACED_MERGED),$(LANES),$(SYNTH_DIR)/stages,scan)

# The routed netlist, for the netlist simulations after routing
ROUTED_NETLIST = $(LAYOUT_WORK)/final.v

$(ROUTED_NETLIST): $(LAYOUT_WORK)/final.odb
	ODB_FILE=$< NETLIST_FILE=$@ $(LAYPNR) -exit -no_init scripts/write_netlist.tcl > $(LAYOUT_WORK)/write_final_netlist.log 2>&1 \
	  || { cat $(LAYOUT_WORK)/write_final_netlist.log; exit 1; }

.PHONY: routed-netlist equiv-routed

routed-netlist: $(ROUTED_NETLIST)

# The routed netlist, its register copies folded as after placement
ROUTED_MERGED = $(LAYOUT_WORK)/final_merged.v

$(ROUTED_MERGED): $(ROUTED_NETLIST) scripts/merge_copies.py
	$(PYTHON) scripts/merge_copies.py $< $@

equiv-routed: $(ROUTED_MERGED)
	$(call eqcheck_run,routed,$(ROUTED_MERGED),$(LANES),$(SYNTH_DIR)/stages,scan)

# ============================================================================
# Releases
# ============================================================================

# Release 1.0 is the one-lane block, and release 2.0 holds both levels. A
# level's netlist is proved equal to that of each release that has it.
RELEASE_1_0  ?= ae167b0
RELEASE_2_0  ?= ed1dbf2
RELEASE_2_1  ?= c799091
RELEASE_2_2  ?= 1462faf
RELEASE_ROOT ?= $(BUILD)/releases
RELEASE_CANDIDATE ?= $(SYNTH_DIR)/dbf.v
RELEASES     = $(if $(filter dbf,$(LEVEL)),1.0) 2.0

.PHONY: equiv-release $(addprefix equiv-release-,1.0 2.0)

equiv-release: $(addprefix equiv-release-,$(RELEASES))

# release_synth NAME COMMIT
#
# The release is synthesized again on every call from its committed RTL,
# constraints and script, never from a kept netlist, and its registers are
# then named as the RTL names them, like those of the candidate. Since
# release 2.1 the script writes the netlist before naming as mapped.v.
define release_synth
	@git rev-parse -q --verify "$(2)^{commit}" > /dev/null \
	  || { echo "equiv-release: commit $(2) is not in this clone"; exit 1; }
	@dir=$(RELEASE_ROOT)/$(1); rm -rf $$dir && mkdir -p $$dir/src; \
	git archive -o $$dir/src.tar $(2) rtl sim tools constraints \
	  && tar -xf $$dir/src.tar -C $$dir/src \
	  || { echo "equiv-release: cannot extract $(2)"; exit 1; }; \
	cd $$dir/src && \
	sources=$$(sed -e 's://.*::' -e 's:#.*::' sim/rtl.f | grep '^rtl/'); \
	test -n "$$sources" || { echo "equiv-release: no rtl/ sources in the release's sim/rtl.f"; exit 1; }; \
	start=$$(date +%s); \
	gatesyn tools/synth.tcl $(LANES) ../synth $$sources > ../synth.log 2>&1; status=$$?; \
	echo "equiv-release: synthesized $(1) ($(2)), LANES = $(LANES), $$(($$(date +%s) - start)) s, exit $$status, log in $$dir/synth.log"; \
	grep -E 'ERROR|FLOW-04[0-2]' ../synth.log; \
	netlist=mapped.v; test -f ../synth/$$netlist || netlist=dbf.v; \
	test $$status -eq 0 && test -s ../synth/$$netlist || exit 1; \
	cd $(CURDIR) && python3 tools/register_names.py $$dir/synth/$$netlist $$dir/synth/named.v
endef

# release_compare NAME [JUDGED] [ENABLES] [REPORTED] [NAMES]
#
# Both netlists are compared register by register, because both keep the
# register names of the RTL, and nothing may be dropped or guessed. With
# JUDGED, an unequal verdict is left to the caller, which reads the report.
# With ENABLES, a clock gate of the candidate counts as the enable of the
# registers behind it, as the release's multiplexers give them. REPORTED
# sets how many differing points the log names. NAMES is a list whose
# rename rules give registers of the candidate the release's names.
define release_compare
	@test -f "$(RELEASE_CANDIDATE)" || { echo "equiv-release: no netlist $(RELEASE_CANDIDATE)"; exit 1; }
	@mkdir -p $(EQ_DIR)
	@dir=$$(realpath $(EQ_DIR))/release-$(1); \
	rm -rf $$dir && mkdir -p $$dir/in || exit 1; \
	cp $(RELEASE_ROOT)/$(firstword $(subst -, ,$(1)))/synth/named.v $$dir/in/release.v || exit 1; \
	$(if $(5),$(PYTHON) scripts/map_register_names.py $(RELEASE_CANDIDATE) $$dir/in/dbf.v $(5),cp $(RELEASE_CANDIDATE) $$dir/in/dbf.v) || exit 1; \
	{ echo "input_paths: ['in/release.v', 'in/dbf.v']"; \
	  echo "verilog_design1_top: 'dbf'"; \
	  echo "verilog_design2_top: 'dbf'"; \
	  echo "liberty_files: ['$(STDCELL_LIB)', '$(SRAM_LIB)']"; \
	  echo "mode: strict"; \
	  echo "no_guess: true"; \
	  echo "clock: ['core_clk', 'apb_clk']"; \
	  echo "control_rule: off"; \
	  $(if $(3),echo "clock_gates: as_enables";) \
	  $(if $(4),echo "max_reported_differences: $(4)";) \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $$dir/job.yaml || exit 1; \
	start=$$(date +%s); \
	(cd $$dir && eqcheck --config job.yaml > run.log 2>&1); status=$$?; \
	grep -E 'Verdict|diagnosis' $$dir/run.log; \
	echo "equiv-release: $(RELEASE_CANDIDATE) against release $(1), $$(($$(date +%s) - start)) s, exit $$status, log in $$dir/run.log"; \
	$(if $(2),test -s $$dir/report.json,exit $$status)
endef

equiv-release-1.0: $(RELEASE_CANDIDATE)
	@test "$(LEVEL)" = dbf \
	  || { echo "equiv-release: release 1.0 is the one-lane level dbf, not $(LEVEL)"; exit 1; }
	$(call release_synth,1.0,$(RELEASE_1_0))
	$(call release_compare,1.0)

equiv-release-2.0: $(RELEASE_CANDIDATE)
	$(call release_synth,2.0,$(RELEASE_2_0))
	$(call release_compare,2.0)

# Release 2.2 changes the function, so its netlist is compared with that of
# release 2.1 and must differ exactly at the points that the change lists.
# The comparison itself then ends unequal, and its report is judged instead.
CHANGE_POINTS ?= flow/eco/points.txt

.PHONY: equiv-change

equiv-change: $(RELEASE_CANDIDATE)
	$(call release_synth,2.1,$(RELEASE_2_1))
	$(call release_compare,2.1,judged)
	$(PYTHON) scripts/check_change_points.py $(EQ_DIR)/release-2.1/report.json --expect $(CHANGE_POINTS)

# Release 3.0 lowers the power and keeps the function of release 2.2, so its
# netlist is compared with that of 2.2 with the new clock gates read as
# enables. Only the registers and macro inputs that the list names may
# differ, each with the reason that nothing reads it in those cycles.
POWER_POINTS ?= formal/power_points.txt

# The verdict comes from a run at the checker's default number of reported
# differences, which decides every point. A second run only names every
# differing point in its log: with that many witnesses to write it leaves
# points undecided on a loaded machine, so its verdict is not used.
EQ_REPORTED  ?= 900

.PHONY: equiv-power

equiv-power: $(RELEASE_CANDIDATE)
	$(call release_synth,2.2,$(RELEASE_2_2))
	$(call release_compare,2.2-names,judged,enables,$(EQ_REPORTED),$(POWER_POINTS))
	$(PYTHON) tools/difference_points.py $(EQ_DIR)/release-2.2-names/eqcheck.log $(EQ_DIR)/release-2.2-names/points.txt
	$(call release_compare,2.2,judged,enables,,$(POWER_POINTS))
	$(PYTHON) scripts/check_change_points.py $(EQ_DIR)/release-2.2/report.json --expect $(POWER_POINTS) \
	  --points $(EQ_DIR)/release-2.2-names/points.txt --level $(LEVEL)
