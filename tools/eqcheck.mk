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

# eqcheck_run NAME NETLIST LANES HINTS SCAN [ROOT]
#
# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with its inputs in in/. With scan, scan_en is
# held low and scan_out is taken off both designs, because the RTL has no
# chains to compare. With ROOT, the RTL of a release extracted there, by its
# own file list, is the reference in place of this tree's.
define eqcheck_run
	@test -f "$(2)" || { echo "eqcheck: no netlist $(2)"; exit 1; }
	@mkdir -p $(EQ_DIR)
	@dir=$$(realpath $(EQ_DIR))/$(1); \
	rm -rf $$dir && mkdir -p $$dir/in || exit 1; \
	root=$(or $(6),.); \
	sources=$$(sed -e 's://.*::' -e 's:#.*::' $$root/$(RTL_LIST) | grep '^rtl/'); \
	test -n "$$sources" || { echo "eqcheck: no rtl/ sources in $$root/$(RTL_LIST)"; exit 1; }; \
	(cd $$root && gatesyn ref --top dbf -D DBF_LANES=$(3) --lib $(STDCELL_LIB) --lib $(SRAM_LIB) --threads $(EQ_THREADS) \
	  $(if $(5),--remove-port scan_out) --findings $$dir/in/ref.findings -o $$dir/in/ref.v \
	  $$sources) > $$dir/ref.log 2>&1 || { cat $$dir/ref.log; exit 1; }; \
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
RELEASE_3_0  ?= db27c76
RELEASE_4_0  ?= 6c6f3f8
RELEASE_ROOT ?= $(BUILD)/releases
RELEASE_CANDIDATE ?= $(SYNTH_DIR)/dbf.v
RELEASES     = $(if $(filter dbf,$(LEVEL)),1.0) 2.0

.PHONY: equiv-release $(addprefix equiv-release-,1.0 2.0)

equiv-release: $(addprefix equiv-release-,$(RELEASES))

# release_synth NAME COMMIT [NOW]
#
# The release is synthesized again on every call from its committed RTL,
# constraints and script, never from a kept netlist, and its registers are
# then named as the RTL names them, like those of the candidate. Since
# release 2.1 the script writes the netlist before naming as mapped.v. With
# NOW, the release's RTL is synthesized with this tree's script and
# constraints instead.
define release_synth
	@git rev-parse -q --verify "$(2)^{commit}" > /dev/null \
	  || { echo "equiv-release: commit $(2) is not in this clone"; exit 1; }
	@dir=$(RELEASE_ROOT)/$(1); rm -rf $$dir && mkdir -p $$dir/src; \
	git archive -o $$dir/src.tar $(2) rtl sim tools constraints \
	  && tar -xf $$dir/src.tar -C $$dir/src \
	  $(if $(3),&& cp tools/synth.tcl $$dir/src/tools/ && rm -rf $$dir/src/constraints && cp -r constraints $$dir/src/) \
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

# release_compare NAME [JUDGED] [ENABLES] [REPORTED] [NAMES] [GOLDEN]
#
# Both netlists are compared register by register, because both keep the
# register names of the RTL, and nothing may be dropped or guessed. With
# JUDGED, an unequal verdict is left to the caller, which reads the report.
# With ENABLES, a clock gate of the candidate counts as the enable of the
# registers behind it, as the release's multiplexers give them. REPORTED
# sets how many differing points the log names. NAMES is a list whose
# rename rules give registers of the candidate the release's names. GOLDEN
# is the folder of another synthesis to compare with, in place of the
# release's own.
define release_compare
	@test -f "$(RELEASE_CANDIDATE)" || { echo "equiv-release: no netlist $(RELEASE_CANDIDATE)"; exit 1; }
	@mkdir -p $(EQ_DIR)
	@dir=$$(realpath $(EQ_DIR))/release-$(1); \
	rm -rf $$dir && mkdir -p $$dir/in || exit 1; \
	cp $(RELEASE_ROOT)/$(or $(6),$(firstword $(subst -, ,$(1))))/synth/named.v $$dir/in/release.v || exit 1; \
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

# release_points NAME LIST [GOLDEN]
#
# The candidate is compared with the release's synthesis, clock gates read
# as enables, and the report is judged against the list of points that may
# differ. The verdict comes from a run at the checker's default number of
# reported differences, which decides every point. Where the list names
# differing points, a run before it only names every differing point in its
# log: with that many witnesses to write it leaves points undecided on a
# loaded machine, so its verdict is not used. Where the list names none,
# any difference fails the judge from the report alone. Rename rules of the
# list give moved registers of the candidate the release's names.
EQ_REPORTED  ?= 900

list_differs = $(shell grep -qE '^(differs|moved)' $(1) && echo yes)
list_renames = $(shell grep -qE '^rename' $(1) && echo $(1))

define release_points
	@test -f "$(2)" || { echo "equiv-release: no list $(2)"; exit 1; }
	$(if $(call list_differs,$(2)),$(call release_compare,$(1)-names,judged,enables,$(EQ_REPORTED),$(call list_renames,$(2)),$(3)))
	$(if $(call list_differs,$(2)),$(PYTHON) tools/difference_points.py $(EQ_DIR)/release-$(1)-names/eqcheck.log $(EQ_DIR)/release-$(1)-names/points.txt)
	$(call release_compare,$(1),judged,enables,,$(call list_renames,$(2)),$(3))
	$(PYTHON) scripts/check_change_points.py $(EQ_DIR)/release-$(1)/report.json --expect $(2) --level $(LEVEL) \
	  $(if $(call list_differs,$(2)),--points $(EQ_DIR)/release-$(1)-names/points.txt)
endef

# Release 3.0 lowers the power and keeps the function of release 2.2. Only
# the read captures and SRAM data inputs that the list names may differ,
# each with the reason that nothing reads it in those cycles, and the new
# clock gates have no partner.
POWER_POINTS ?= formal/power_points.txt

.PHONY: equiv-power equiv-speed

equiv-power: $(RELEASE_CANDIDATE)
	$(call release_synth,2.2,$(RELEASE_2_2))
	$(call release_points,2.2,$(POWER_POINTS))

# Release 4.0 shortens the core clock and keeps the function of release 3.0.
# The two syntheses at 9.43 and 8.33 ns build the lanes' multipliers and the
# adders apart, and a direct comparison leaves about 2,000 of their points
# undecided within the budget. So each netlist is proved equal at its ports
# to release 3.0's RTL, with its own stages as hints, and the registers are
# compared one by one with release 3.0's RTL synthesized by this tree's
# script and constraints, which builds alike where the RTL is alike.
SPEED_POINTS ?= formal/speed_points.txt

equiv-speed: $(RELEASE_CANDIDATE)
	$(call release_synth,3.0,$(RELEASE_3_0))
	$(call release_synth,3.0-now,$(RELEASE_3_0),now)
	$(call release_points,3.0,$(SPEED_POINTS),3.0-now)
	$(call eqcheck_run,release-3.0-rtl,$(RELEASE_CANDIDATE),$(LANES),$(SYNTH_DIR)/stages,,$(RELEASE_ROOT)/3.0/src)
	$(call eqcheck_run,release-3.0-synth,$(RELEASE_ROOT)/3.0/synth/named.v,$(LANES),$(RELEASE_ROOT)/3.0/synth/stages,,$(RELEASE_ROOT)/3.0/src)

# The compact level dbfc keeps the RTL, function and ID of dbf at release 4.0
# and differs only in its layout. Its synthesis is compared register by
# register with dbf's release 4.0 synthesis from the release commit, clock
# gates read as enables, against a list of points that names none.
COMPACT_POINTS ?= formal/compact_points.txt

.PHONY: equiv-compact

equiv-compact: $(RELEASE_CANDIDATE)
	@test "$(LANES)" = 1 || { echo "equiv-compact: dbf is the one-lane block, and LANES is $(LANES)"; exit 1; }
	$(call release_synth,4.0,$(RELEASE_4_0))
	@if cmp -s $(RELEASE_ROOT)/4.0/synth/named.v $(RELEASE_CANDIDATE); then \
	  echo "equiv-compact: $(RELEASE_CANDIDATE) has the text of dbf's release 4.0 netlist"; \
	else echo "equiv-compact: $(RELEASE_CANDIDATE) differs in text from dbf's release 4.0 netlist"; fi
	$(call release_points,4.0,$(COMPACT_POINTS))

# Release 5.2 mends the sequencer's deferral of a disable that reaches the
# core in the cycle in which a pulse's first beat is taken, at every level.
# Its synthesis is compared register by register with release 4.0's RTL
# synthesized by this tree's script and constraints, clock gates read as
# enables, and only the sequencer points of the list may differ. The
# synthesis is then proved equal to this tree's RTL at every output in every
# cycle, with its own stages as hints.
DISABLE_POINTS ?= formal/disable_points.txt

.PHONY: equiv-disable

equiv-disable: $(RELEASE_CANDIDATE)
	$(call release_synth,4.0-now,$(RELEASE_4_0),now)
	$(call release_points,4.0,$(DISABLE_POINTS),4.0-now)
	$(call eqcheck_run,rtl,$(RELEASE_CANDIDATE),$(LANES),$(SYNTH_DIR)/stages,)
