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
# Release 1.0
# ============================================================================

RELEASE_COMMIT    ?= ae167b0
RELEASE_LANES     ?= 1
RELEASE_DIR       ?= build/release-1.0
RELEASE_NETLIST   := $(RELEASE_DIR)/synth/dbf.v
RELEASE_CANDIDATE ?= $(SYNTH_DIR)/dbf.v

.PHONY: release-synth release-level equiv-release

# The release is synthesized again on every call from its committed RTL,
# constraints and script, never from a kept netlist. Its script takes the
# lane count as a parameter, not as a define.
release-synth:
	@git rev-parse -q --verify "$(RELEASE_COMMIT)^{commit}" > /dev/null \
	  || { echo "release-synth: commit $(RELEASE_COMMIT) is not in this clone"; exit 1; }
	@rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)/src
	@git archive -o $(RELEASE_DIR)/src.tar $(RELEASE_COMMIT) rtl sim tools constraints \
	  && tar -xf $(RELEASE_DIR)/src.tar -C $(RELEASE_DIR)/src \
	  || { echo "release-synth: cannot extract $(RELEASE_COMMIT)"; exit 1; }
	@cd $(RELEASE_DIR)/src && \
	sources=$$(sed -e 's://.*::' -e 's:#.*::' sim/rtl.f | grep '^rtl/'); \
	test -n "$$sources" || { echo "release-synth: no rtl/ sources in the release's sim/rtl.f"; exit 1; }; \
	start=$$(date +%s); \
	gatesyn tools/synth.tcl $(RELEASE_LANES) ../synth $$sources > ../synth.log 2>&1; status=$$?; \
	echo "release-synth: $(RELEASE_COMMIT), LANES = $(RELEASE_LANES), $$(($$(date +%s) - start)) s, exit $$status, log in $(RELEASE_DIR)/synth.log"; \
	grep -E 'ERROR|FLOW-04[0-2]' ../synth.log; \
	test $$status -eq 0 && test -s ../synth/dbf.v

release-level:
	@test "$(LEVEL)" = dbf \
	  || { echo "equiv-release: release 1.0 is the one-lane level dbf, not $(LEVEL)"; exit 1; }

# Both netlists are compared register by register, because both keep the
# register names of the RTL, and nothing may be dropped or guessed. Equal
# bytes are reported as well but do not count as the proof.
equiv-release: release-level release-synth $(RELEASE_CANDIDATE)
	@test -f "$(RELEASE_CANDIDATE)" || { echo "equiv-release: no netlist $(RELEASE_CANDIDATE)"; exit 1; }
	@mkdir -p $(EQ_DIR)
	@dir=$$(realpath $(EQ_DIR))/release; \
	rm -rf $$dir && mkdir -p $$dir/in || exit 1; \
	cp $(RELEASE_NETLIST) $$dir/in/release.v && cp $(RELEASE_CANDIDATE) $$dir/in/dbf.v || exit 1; \
	{ echo "input_paths: ['in/release.v', 'in/dbf.v']"; \
	  echo "verilog_design1_top: 'dbf'"; \
	  echo "verilog_design2_top: 'dbf'"; \
	  echo "liberty_files: ['$(STDCELL_LIB)', '$(SRAM_LIB)']"; \
	  echo "mode: strict"; \
	  echo "no_guess: true"; \
	  echo "clock: ['core_clk', 'apb_clk']"; \
	  echo "control_rule: off"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $$dir/job.yaml || exit 1; \
	start=$$(date +%s); \
	(cd $$dir && eqcheck --config job.yaml > run.log 2>&1); status=$$?; \
	grep -E 'Verdict|diagnosis' $$dir/run.log; \
	echo "equiv-release: $(RELEASE_CANDIDATE) against $(RELEASE_COMMIT), $$(($$(date +%s) - start)) s, exit $$status, log in $$dir/run.log"; \
	if cmp -s $(RELEASE_NETLIST) $(RELEASE_CANDIDATE); then \
	  echo "equiv-release: the two netlists are byte-identical"; \
	else \
	  echo "equiv-release: the two netlists differ in their bytes"; \
	fi; \
	exit $$status
