# ============================================================================
# flow.mk
# Layout through placement with laypnr under OpenROAD-flow-scripts
# ============================================================================

ifndef content_stamp
include $(dir $(lastword $(MAKEFILE_LIST)))../mk/stamp.mk
endif

FLOW_HOME      ?= /opt/orfs/flow
LAYPNR         ?= /usr/local/bin/laypnr
OPENROAD       ?= openroad
BUILD          ?= build
FLOW_CONFIG    ?= flow/config.mk
LAYOUT_WORK    ?= $(BUILD)/flow
LAYOUT_NETLIST ?= $(BUILD)/synth/dbf.v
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
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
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

# The finished layout is the flow's own from the RTL (LAYOUT_FROM = rtl,
# variant base), or a metal-only change on the released base (LAYOUT_FROM =
# change, flow variant eco). Scripts that read the finished layout run in
# its variant.
LAYOUT_FROM   ?= rtl
FINAL_VARIANT  = $(if $(filter change,$(LAYOUT_FROM)),eco,base)
FINAL_RESULTS  = $(abspath $(LAYOUT_WORK))/results/ihp-sg13g2/dbf/$(FINAL_VARIANT)
run_final_script = $(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

# write_def DATABASE, into the placed DEF
write_def = ODB_FILE=$(LAYOUT_RESULTS)/$(1) DEF_FILE=$(LAYOUT_DEF) \
  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) $(FLOW_HOME)/scripts/write_def.tcl

# The flow's own rules miss these settings and hooks. When the content of a
# stage's inputs differs from the checksum kept with its databases, that
# database and all later ones are removed, so dates alone rerun nothing.
FLOORPLAN_INPUTS = flow/config.mk $(FLOW_CONFIG) flow/floorplan_hooks.tcl flow/outline.tcl flow/scan_swap.tcl flow/tracks.tcl \
                   flow/pins.tcl flow/macros.tcl flow/pdn.tcl
PLACEMENT_INPUTS = flow/regions.tcl flow/capture_gates.tcl flow/supplies.tcl flow/global_place_hooks.tcl \
                   flow/duplicate.tcl flow/scan_stitch.tcl flow/spares.tcl flow/port_buffers.tcl \
                   flow/units.tcl flow/dbfc_units.tcl

# guard_stage NAME, INPUTS, DATABASES
guard_stage = \
  sum=$$(cat $(2) | sha256sum | cut -c1-64); \
  if [ "$$(cat $(LAYOUT_RESULTS)/$(1).sha256 2>/dev/null)" != "$$sum" ]; then \
    rm -f $(3); mkdir -p $(LAYOUT_RESULTS); echo $$sum > $(LAYOUT_RESULTS)/$(1).sha256; fi

clear_stale = \
  $(call guard_stage,floorplan,$(FLOORPLAN_INPUTS),$(LAYOUT_RESULTS)/2_* $(LAYOUT_RESULTS)/3_* $(LAYOUT_RESULTS)/4_* $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_*); \
  $(call guard_stage,placement,$(PLACEMENT_INPUTS),$(LAYOUT_RESULTS)/3_3_* $(LAYOUT_RESULTS)/3_4_* $(LAYOUT_RESULTS)/3_5_* $(LAYOUT_RESULTS)/3_place.* $(LAYOUT_RESULTS)/4_* $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_*)

.PHONY: place-global place floorplan-check layout-picture

# ============================================================================
# Netlist and constraints
# ============================================================================

# The flow starts again when the netlist or constraints change in content
$(eval $(call content_stamp,$(LAYOUT_WORK)/inputs.sha256,$(LAYOUT_NETLIST) $(LAYOUT_SDC)))
$(LAYOUT_WORK)/inputs.sha256: $(LAYOUT_NETLIST) $(LAYOUT_SDC)

$(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc &: $(LAYOUT_WORK)/inputs.sha256
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/1_synth.* $(LAYOUT_RESULTS)/2_* $(LAYOUT_RESULTS)/3_* $(LAYOUT_RESULTS)/4_* $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_*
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

# ============================================================================
# Clock tree, routing and GDS
# ============================================================================

LAYOUT_LOGS    = $(abspath $(LAYOUT_WORK))/logs/ihp-sg13g2/dbf/base
LAYOUT_FINAL  ?= $(LAYOUT_WORK)/final

# Where the flow's own routed layout is copied: the finished layout, or a
# folder of its own while the finished layout is the change
ROUTE_FINAL   ?= $(if $(filter change,$(LAYOUT_FROM)),$(LAYOUT_WORK)/rtl-final,$(LAYOUT_FINAL))
ROUTE_PICTURE ?= runs/routed.png
GDS_PYTHON    ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)

# Hooks from the tree on, which the flow does not track either
CLOCK_TREE_INPUTS = flow/cts_repair.tcl flow/capture_centre.tcl
ROUTING_INPUTS    = flow/route_layers.tcl flow/antennas.tcl flow/signoff_repair.tcl scripts/repair_rounds.py flow/register_skew.tcl

# Repair rounds on the routed layout, where a level sets ROUTED_ROUNDS: each
# session is laypnr's repair of one corner and mode, or of the read capture
# windows, on the sign-off's own parasitics of the layout before it, and the
# sign-off's timing run judges every session. The rounds' output replaces the router's 5_2_route.odb,
# whose own copy is kept, and they are not run again while that output
# stands unchanged.
ROUNDS_WORK      = $(abspath $(LAYOUT_WORK))/rounds
ROUNDS_TIMING    = signoff run $(SIGNOFF_CONFIG) --only slack -D layout_def={def_file} --out {out}
ROUNDS_SESSION   = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/signoff_repair.tcl

routed_rounds = \
  set -- $$($(ORFS) print-ROUTED_ROUNDS print-ROUTED_SETUP_MARGIN print-ROUTED_HOLD_MARGIN print-ROUTED_CAPTURE_MARGIN \
    print-ROUTED_SKEW_MARGIN print-ROUTED_SKEW_LIMIT \
    | sed -n 's/^ROUTED_[A-Z_]*: *//p'); \
  if [ "$$1" = 1 ] && [ "$$(cat $(LAYOUT_RESULTS)/5_2_rounds.sha256 2>/dev/null)" != "$$(sha256sum < $(LAYOUT_RESULTS)/5_2_route.odb)" ]; then \
    mv $(LAYOUT_RESULTS)/5_2_route.odb $(LAYOUT_RESULTS)/5_2_route_router.odb && \
    $(PYTHON) scripts/repair_rounds.py --input $(LAYOUT_RESULTS)/5_2_route_router.odb \
      --output $(LAYOUT_RESULTS)/5_2_route.odb --work $(ROUNDS_WORK) \
      --session '$(ROUNDS_SESSION)' --timing '$(ROUNDS_TIMING)' \
      --sdc-func constraints/dbf_func.sdc --sdc-shift constraints/dbf_shift.sdc \
      --setup-margin $$2 --hold-margin $$3 --capture-margin $$4 $${6:+--skew-margin $$5 --skew-limit $$6} && \
    sha256sum < $(LAYOUT_RESULTS)/5_2_route.odb > $(LAYOUT_RESULTS)/5_2_rounds.sha256; \
  fi

clear_stale_routing = \
  $(call guard_stage,clock_tree,$(CLOCK_TREE_INPUTS),$(LAYOUT_RESULTS)/4_* $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_*); \
  $(call guard_stage,routing,$(ROUTING_INPUTS),$(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_*)

.PHONY: route gds gds-check final clock-report shared-nets-report route-picture global-route

# The tree and the first global route only, to judge a floorplan or placement
# before detailed routing
global-route: place
	$(clear_stale_routing)
	$(ORFS) $(LAYOUT_RESULTS)/4_cts.odb
	$(call run_script,scripts/clock_report.tcl,4_2_clock_report) CLOCK_REPORT_STAGE=4_cts
	$(ORFS) $(LAYOUT_RESULTS)/5_1_grt.odb

# The clock report runs on the tree before routing and again on the final
# database with its extracted parasitics. The final files are copied only
# when their content changed, so that reading a layout again does not make
# the views and checks that depend on them out of date.
route: place
	$(clear_stale_routing)
	$(ORFS) $(LAYOUT_RESULTS)/4_cts.odb
	$(call run_script,scripts/clock_report.tcl,4_2_clock_report) CLOCK_REPORT_STAGE=4_cts
	$(ORFS) $(LAYOUT_RESULTS)/5_2_route.odb
	$(routed_rounds)
	$(ORFS) $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_LOGS)/6_report.log
	$(call run_script,flow/routed_timing.tcl,6_timing)
	$(call run_script,scripts/clock_report.tcl,6_clock_report) CLOCK_REPORT_STAGE=6_final \
	  CLOCK_REPORT_SPEF_DIR=$(ROUNDS_WORK)/final_timing/parasitics
	cmp -s $(LAYOUT_RESULTS)/6_final.odb $(ROUTE_FINAL).odb || cp $(LAYOUT_RESULTS)/6_final.odb $(ROUTE_FINAL).odb
	cmp -s $(LAYOUT_RESULTS)/6_final.def $(ROUTE_FINAL).def || cp $(LAYOUT_RESULTS)/6_final.def $(ROUTE_FINAL).def

clock-report:
	$(call run_final_script,scripts/clock_report.tcl,6_clock_report) CLOCK_REPORT_STAGE=6_final \
	  CLOCK_REPORT_SPEF_DIR=$(ROUNDS_WORK)/final_timing/parasitics

# Where the nets that both lanes share start and how much slack they keep
shared-nets-report: final
	$(call run_final_script,flow/shared_nets.tcl,6_shared_nets)

# Spare cells by type and cluster, and each register's distance to the
# nearest cluster, on the final database
SPARE_REPORT ?= $(LAYOUT_WORK)/reports/spares.txt

.PHONY: spare-report

spare-report: final
	mkdir -p $(dir $(SPARE_REPORT))
	$(call run_final_script,flow/spare_report.tcl,6_spare_report) \
	  SPARE_REPORT_ODB=$(abspath $(LAYOUT_FINAL)).odb SPARE_REPORT_FILE=$(abspath $(SPARE_REPORT))
	cat $(SPARE_REPORT)

gds: route
	$(ORFS) $(LAYOUT_RESULTS)/6_final.gds
	cmp -s $(LAYOUT_RESULTS)/6_final.gds $(ROUTE_FINAL).gds || cp $(LAYOUT_RESULTS)/6_final.gds $(ROUTE_FINAL).gds

ifeq ($(LAYOUT_FROM),change)
LAYOUT_STEPS = change
else
LAYOUT_STEPS = route gds
endif

gds-check: $(LAYOUT_STEPS)
	$(GDS_PYTHON) scripts/check_gds_layers.py --layer-map $(PLATFORM_DIR)/sg13g2.map $(LAYOUT_FINAL).gds

final: gds-check

route-picture: final
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF_FILE=$(LAYOUT_FINAL).def \
	  PICTURE_FILE=$(ROUTE_PICTURE) PICTURE_ROUTING=1 PICTURE_WIDTH=1000 \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) scripts/layout_picture.tcl

# ============================================================================
# Register copies and scan shift
# ============================================================================

SCAN_SIM_ODB     ?= $(LAYOUT_RESULTS)/3_place.odb
SCAN_SIM_DIR     ?= $(LAYOUT_WORK)/scan-sim
SCAN_SIM_NETLIST ?= $(SCAN_SIM_DIR)/dbf.v
SCAN_SIM_SEED    ?= 1
SCAN_SIM_MODELS   = $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v

.PHONY: duplication-report duplication-report-routed duplication-reference scan-sim

# Slack of each duplicated register and its copies in the placed design
duplication-report: place
	$(call run_script,flow/duplication_timing.tcl,3_7_duplication)

# The same after routing, setup at the slow corner and hold at the fast one,
# each corner in a session of its own
duplication-report-routed: route
	$(call run_script,flow/duplication_routed.tcl,6_duplication_slow) DUPLICATION_CORNER=slow
	$(call run_script,flow/duplication_routed.tcl,6_duplication_fast) DUPLICATION_CORNER=fast

# The layout built with no register copied, as the reference for the copies.
# The copy settings are not in the stage checksums, so this layout keeps a
# folder of its own.
DUPLICATION_REFERENCE_WORK ?= $(BUILD)/flow-nodup

duplication-reference:
	$(MAKE) --no-print-directory duplication-report-routed LAYOUT_WORK=$(DUPLICATION_REFERENCE_WORK) \
	  DUPLICATE_REGISTERS= DUPLICATE_SLACK=-100

# The netlist comes from the placed database, or from a later one that
# SCAN_SIM_ODB names. Cell models run without their timing, from X.
$(SCAN_SIM_DIR)/dbf.v: $(SCAN_SIM_ODB)
	mkdir -p $(SCAN_SIM_DIR)
	ODB_FILE=$< NETLIST_FILE=$@ $(LAYPNR) -exit -no_init scripts/write_netlist.tcl > $(SCAN_SIM_DIR)/write_netlist.log 2>&1 \
	  || { cat $(SCAN_SIM_DIR)/write_netlist.log; rm -f $@; exit 1; }

scan-sim: $(SCAN_SIM_NETLIST)
	mkdir -p $(SCAN_SIM_DIR)
	python3 scripts/scan_shift_sim.py trace $(SCAN_SIM_NETLIST) \
	  --chains $(SCAN_SIM_DIR)/chains.tsv --plusargs $(SCAN_SIM_DIR)/plusargs
	@start=$$(date +%s); \
	$(call SIM_RUN,-nospecify +define+FUNCTIONAL $(SCAN_SIM_MODELS) $(SCAN_SIM_NETLIST) tb/scan/scan_shift_tb.sv,scan_shift_tb,$(SCAN_SIM_SEED),$$(cat $(SCAN_SIM_DIR)/plusargs)) \
	  > $(SCAN_SIM_DIR)/sim.log 2>&1; status=$$?; \
	echo "scan-sim: $(SCAN_SIM_NETLIST), $$(($$(date +%s) - start)) s, exit $$status, log in $(SCAN_SIM_DIR)/sim.log"; \
	python3 scripts/scan_shift_sim.py check $(SCAN_SIM_DIR)/sim.log \
	  --chains $(SCAN_SIM_DIR)/chains.tsv --status $$status
