# ============================================================================
# correlation.mk
# Routed timing of the flow against the sign-off's
# ============================================================================

PYTHON ?= /usr/bin/python3

CORRELATION_DIR     ?= $(LAYOUT_WORK)/reports/timing_correlation
CORRELATION_REPORT  ?= $(LAYOUT_WORK)/reports/timing_correlation.rst
CORRELATION_SIGNOFF ?= $(BUILD)/signoff/$(LEVEL)
CORRELATION_MODES   ?= func shift
CORRELATION_COUNT   ?= 20
CORRELATION_CLOCK   ?=

# Corners loaded together in each session, as in the flow's routed report
# (slow fast), or empty for one corner a session
CORRELATION_LOADED ?=

# The flow's files of another reading to compare with, in place of the
# sign-off's reports
CORRELATION_AGAINST ?=

CORRELATION_SDC_func  = constraints/dbf_func.sdc
CORRELATION_SDC_shift = constraints/dbf_shift.sdc

# Flow corners with the sign-off's names of them
CORRELATION_CORNERS = slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C

# Parasitics of each corner, left empty for the flow's own extraction
CORRELATION_SPEF_slow ?=
CORRELATION_SPEF_typ  ?=
CORRELATION_SPEF_fast ?=

# correlation_session MODE, CORNER
define correlation_session
$(call run_final_script,flow/timing_correlation.tcl,$(1)_$(2)) \
  LOG_DIR=$(abspath $(CORRELATION_DIR)) CORRELATION_MODE=$(1) CORRELATION_CORNER=$(2) \
  CORRELATION_SDC=$(abspath $(CORRELATION_SDC_$(1))) CORRELATION_SPEF=$(abspath $(CORRELATION_SPEF_$(2))) \
  CORRELATION_LOADED="$(CORRELATION_LOADED)" CORRELATION_OUTPUT=$(abspath $(CORRELATION_DIR))/$(1)_$(2).tsv

endef

.PHONY: timing-correlation

# Each corner and mode is timed in a session of its own. The finished layout
# is read as it stands and never rebuilt here, so make final must come first.
timing-correlation:
	@test -f $(FINAL_RESULTS)/6_final.odb && test -f $(FINAL_RESULTS)/6_final.spef \
	  || { echo "timing-correlation: FAIL, no finished layout in $(FINAL_RESULTS)"; exit 1; }
	mkdir -p $(CORRELATION_DIR)
	rm -f $(CORRELATION_DIR)/*.tsv $(CORRELATION_REPORT)
	$(foreach mode,$(CORRELATION_MODES),$(foreach corner,$(CORRELATION_CORNERS), \
	  $(call correlation_session,$(mode),$(firstword $(subst =, ,$(corner))))))
	$(PYTHON) scripts/timing_correlation.py --level $(LEVEL) --flow $(CORRELATION_DIR) \
	  $(if $(CORRELATION_AGAINST),--against-flow $(CORRELATION_AGAINST),--signoff $(CORRELATION_SIGNOFF)) \
	  $(foreach corner,$(CORRELATION_CORNERS),--corner $(corner)) \
	  $(foreach mode,$(CORRELATION_MODES),--mode $(mode)) --count $(CORRELATION_COUNT) \
	  $(if $(CORRELATION_CLOCK),--clock $(CORRELATION_CLOCK)) --output $(CORRELATION_REPORT)

# ============================================================================
# Extraction as the sign-off extracts
# ============================================================================

PDK_ROOT           ?= /opt/pdk
SIGNOFF_RCX_RULES  ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
SIGNOFF_RCX_DIR    ?= $(LAYOUT_WORK)/signoff_extraction

# Capacitance unit of each corner's copy, as the sign-off writes them
SIGNOFF_RCX_SCALES = slow=1.12 typ=1 fast=0.88

.PHONY: signoff-extraction

signoff-extraction:
	@test -f $(LAYOUT_WORK)/final.def || { echo "signoff-extraction: FAIL, no routed DEF in $(LAYOUT_WORK)"; exit 1; }
	mkdir -p $(SIGNOFF_RCX_DIR)
	EXTRACTION_LEF_FILES="$(LEF_FILES)" EXTRACTION_DEF=$(abspath $(LAYOUT_WORK))/final.def \
	  EXTRACTION_RULES=$(SIGNOFF_RCX_RULES) EXTRACTION_SPEF=$(abspath $(SIGNOFF_RCX_DIR))/nominal.spef \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 flow/signoff_extraction.tcl > $(SIGNOFF_RCX_DIR)/extraction.log 2>&1
	$(foreach pair,$(SIGNOFF_RCX_SCALES), \
	  sed '/^\*C_UNIT /s/.*/*C_UNIT $(lastword $(subst =, ,$(pair))) PF/' $(SIGNOFF_RCX_DIR)/nominal.spef \
	    > $(SIGNOFF_RCX_DIR)/$(firstword $(subst =, ,$(pair))).spef;)
	grep -H '^\*C_UNIT' $(SIGNOFF_RCX_DIR)/*.spef
