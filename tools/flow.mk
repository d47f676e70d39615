# ============================================================================
# flow.mk
# Layout through placement with laypnr under OpenROAD-flow-scripts
# ============================================================================

FLOW_HOME      ?= /opt/orfs/flow
LAYPNR         ?= /usr/local/bin/laypnr
OPENROAD       ?= openroad
LAYOUT_WORK    ?= build/flow
LAYOUT_NETLIST ?= build/synth/dbf.v
LAYOUT_SDC     ?= constraints/dbf_func.sdc
LAYOUT_THREADS ?= 4
LAYOUT_DEF     ?= $(LAYOUT_WORK)/placed.def
LAYOUT_PICTURE ?= runs/placed.png

LAYOUT_RESULTS  = $(abspath $(LAYOUT_WORK))/results/ihp-sg13g2/dbf/base
PLATFORM_DIR    = $(FLOW_HOME)/platforms/ihp-sg13g2
LEF_FILES       = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

# The netlist comes from synthesis, so the flow's own synthesis steps are
# marked old (-o) and never run. A stage reruns only when its database is
# missing, and the staging rule below clears them all for a new netlist.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(abspath $(LAYOUT_WORK)) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  NUM_CORES=$(LAYOUT_THREADS) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v \
  -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# run_script SCRIPT LOG_NAME, in the flow's environment
run_script = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

# write_def DATABASE, into the placed DEF
write_def = ODB_FILE=$(LAYOUT_RESULTS)/$(1) DEF_FILE=$(LAYOUT_DEF) \
  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) $(FLOW_HOME)/scripts/write_def.tcl

# The flow's own rules miss these settings and hooks, so one that is newer
# than the first database it shapes removes that database and all later ones
FLOORPLAN_INPUTS = flow/config.mk flow/outline.tcl flow/scan_swap.tcl flow/tracks.tcl
PLACEMENT_INPUTS = flow/regions.tcl flow/supplies.tcl

clear_stale = \
  if [ -f $(LAYOUT_RESULTS)/2_1_floorplan.odb ] && \
     [ -n "$$(find $(FLOORPLAN_INPUTS) -newer $(LAYOUT_RESULTS)/2_1_floorplan.odb)" ]; then \
    rm -f $(LAYOUT_RESULTS)/2_* $(LAYOUT_RESULTS)/3_*; fi; \
  if [ -f $(LAYOUT_RESULTS)/3_3_place_gp.odb ] && \
     [ -n "$$(find $(PLACEMENT_INPUTS) -newer $(LAYOUT_RESULTS)/3_3_place_gp.odb)" ]; then \
    rm -f $(LAYOUT_RESULTS)/3_3_* $(LAYOUT_RESULTS)/3_4_* $(LAYOUT_RESULTS)/3_5_* $(LAYOUT_RESULTS)/3_place.*; fi

.PHONY: place-global place floorplan-check layout-picture

# ============================================================================
# Netlist and constraints
# ============================================================================

$(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc &: $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/1_synth.* $(LAYOUT_RESULTS)/2_* $(LAYOUT_RESULTS)/3_*
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc

# ============================================================================
# Placement
# ============================================================================

# The checks after global placement stop the target on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply. The placed DEF always holds the latest placement, so a
# detailed one is not replaced by the global one it came from.
place-global: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(clear_stale)
	$(ORFS) $(LAYOUT_RESULTS)/3_3_place_gp.odb
	$(call run_script,flow/check_global_place.tcl,3_3_check)
	if [ $(LAYOUT_RESULTS)/3_place.odb -nt $(LAYOUT_RESULTS)/3_3_place_gp.odb ]; then \
	  $(call write_def,3_place.odb); else $(call write_def,3_3_place_gp.odb); fi

place: place-global
	$(ORFS) $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_RESULTS)/3_place.sdc
	$(call run_script,flow/placed_timing.tcl,3_6_timing)
	$(call write_def,3_place.odb)

# ============================================================================
# Checks and picture of the placed DEF
# ============================================================================

# Both need the detailed placement, since a global one has cells off the rows
floorplan-check: place
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$(LAYOUT_DEF) NETLIST_FILE=$(LAYOUT_RESULTS)/1_2_yosys.v \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) scripts/check_floorplan.tcl

layout-picture: place
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF_FILE=$(LAYOUT_DEF) \
	  PICTURE_FILE=$(LAYOUT_PICTURE) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) scripts/layout_picture.tcl
