# ============================================================================
# synth.mk
# Synthesis and cell counts of the beamformer
# ============================================================================

ifndef content_stamp
include $(dir $(lastword $(MAKEFILE_LIST)))../mk/stamp.mk
endif

KIT_LIBS      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB   ?= $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB      ?= $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

# The simulation list also names the cell and SRAM models, which synthesis
# must not read, so only the files under rtl/ are taken
RTL_LIST      ?= sim/rtl.f
SYNTH_SOURCES ?= $(filter rtl/%,$(shell sed -e 's://.*::' -e 's:#.*::' $(RTL_LIST) 2>/dev/null))
SYNTH_INPUTS  := tools/synth.tcl tools/register_names.py constraints/dbf_func.sdc $(RTL_LIST) $(SYNTH_SOURCES)
BUILD         ?= build
SYNTH_DIR     ?= $(BUILD)/synth

# The level's lane count, which the top makefile takes from its design
# description
LANES         ?= 1

.PHONY: synth cell-count

synth: $(SYNTH_DIR)/dbf.v

# Synthesis reruns when the content of its inputs changes, not their dates
$(eval $(call content_stamp,$(SYNTH_DIR)/inputs.sha256,$(SYNTH_INPUTS)))

# ============================================================================
# Netlists
# ============================================================================

# synth_run OUT_DIR LANES
define synth_run
	@test -n "$(SYNTH_SOURCES)" || { echo "synth: no rtl/ sources in $(RTL_LIST)"; exit 1; }
	@mkdir -p $(1)
	@start=$$(date +%s); \
	gatesyn tools/synth.tcl $(2) $(1) $(SYNTH_SOURCES) > $(1)/synth.log 2>&1; status=$$?; \
	echo "synth: LANES = $(2), $$(($$(date +%s) - start)) s, exit $$status, log in $(1)/synth.log"; \
	grep -E 'ERROR|FLOW-04[0-2]|PROOF-001' $(1)/synth.log; \
	test $$status -eq 0 || exit $$status; \
	python3 tools/register_names.py $(1)/mapped.v $(1)/dbf.v
endef

# The lane count is kept beside the netlist and rewritten only when it
# changes, so a level never takes another level's netlist
$(SYNTH_DIR)/lanes.txt: FORCE
	@mkdir -p $(@D)
	@echo $(LANES) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/dbf.v: $(SYNTH_DIR)/inputs.sha256 $(SYNTH_DIR)/lanes.txt
	$(call synth_run,$(SYNTH_DIR),$(LANES))

# ============================================================================
# Cell counts
# ============================================================================

# Tie cells and hold buffers are counted apart from the synthesized cells,
# and the SRAMs are left out of the cell area
CELL_CLASSES = '\
  $$3 ~ /^RM_IHPSG13/    { macros += $$1; next } \
  $$3 ~ /^sg13g2_tie/    { ties += $$1; next } \
  $$3 ~ /^sg13g2_dlygate/ { holds += $$1; next } \
  $$3 ~ /^sg13g2_/       { cells += $$1; area += $$2 } \
  END { if (!cells) exit 1; \
        printf "%-28s %7d cells %11.1f um2   tie %5d   hold %4d   SRAM %d\n", \
               name, cells, area, ties, holds, macros }'

cell-count: $(SYNTH_DIR)/dbf.v
	@for netlist in $^; do \
	  gatesyn counts --lib $(STDCELL_LIB) --macro-lib $(SRAM_LIB) --top dbf $$netlist 2>/dev/null \
	    | awk -v name=$$netlist $(CELL_CLASSES) || { echo "cell-count: cannot count $$netlist"; exit 1; }; \
	done
