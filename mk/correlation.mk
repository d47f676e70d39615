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
  CORRELATION_OUTPUT=$(abspath $(CORRELATION_DIR))/$(1)_$(2).tsv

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
	  --signoff $(CORRELATION_SIGNOFF) $(foreach corner,$(CORRELATION_CORNERS),--corner $(corner)) \
	  $(foreach mode,$(CORRELATION_MODES),--mode $(mode)) --count $(CORRELATION_COUNT) \
	  --output $(CORRELATION_REPORT)
