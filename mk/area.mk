# ============================================================================
# area.mk
# Trial outlines of the compact level judged at global route
# ============================================================================

PYTHON ?= /usr/bin/python3

TRIAL_REPORT  ?= $(LAYOUT_WORK)/reports/trial.txt
TRIAL_TRACKS  ?= $(LAYOUT_WORK)/reports/channel_tracks.txt
TRIAL_PICTURE ?= $(LAYOUT_WORK)/reports/congestion.png

.PHONY: trial-report

# Densities and slow-corner timing on the database of the first global
# route, then the channel's horizontal track use and the congestion map from
# its route guides
trial-report: global-route
	$(call run_script,scripts/trial_report.tcl,5_4_trial_report) \
	  TRIAL_ODB=$(LAYOUT_RESULTS)/5_1_grt.odb TRIAL_SDC=$(LAYOUT_RESULTS)/5_1_grt.sdc \
	  TRIAL_REPORT=$(abspath $(TRIAL_REPORT))
	$(PYTHON) scripts/channel_tracks.py --def $(LAYOUT_DEF) --guides $(LAYOUT_RESULTS)/route.guide \
	  --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef --picture $(TRIAL_PICTURE) > $(TRIAL_TRACKS)
	cat $(TRIAL_TRACKS)
