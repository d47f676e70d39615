# ============================================================================
# handoff_checks.mk
# Hand-off constraints and timing models against flat timing
# ============================================================================

PYTHON      ?= /usr/bin/python3
BUILD       ?= build
HANDOFF_DIR ?= $(BUILD)/handoff
STA         ?= sta

HANDOFF_CHECK_WORK    ?= $(BUILD)/handoff-checks
HANDOFF_CHECK_THREADS ?= 4
HANDOFF_CHECK_SDC     ?= $(HANDOFF_DIR)/dbf_func.sdc $(HANDOFF_DIR)/dbf_shift.sdc
SIGNOFF_OUT           ?= $(BUILD)/signoff/timing

# The sign-off's names of the kit's corners
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typ  = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C

# Each corner's cell and SRAM Liberty and the views' SPEF
handoff_check_corners = $(foreach corner,$(HANDOFF_CORNERS), \
  --corner $(corner)="$(strip $(HANDOFF_LIBS_$(corner)))" --spef $(corner)=$(HANDOFF_DIR)/dbf_$(corner).spef)
handoff_check_modes = $(foreach file,$(HANDOFF_CHECK_SDC),--sdc $(patsubst dbf_%.sdc,%,$(notdir $(file)))=$(file))

# run_report SCRIPT ARGUMENTS REPORT, printed and kept, with the script's status
define run_report
@mkdir -p $(HANDOFF_CHECK_WORK)
$(PYTHON) $(1) $(2) > $(3) 2>&1; status=$$?; cat $(3); exit $$status
endef

.PHONY: handoff-sdc-check handoff-model-check handoff-checks

handoff-checks: handoff-sdc-check handoff-model-check

# The sign-off's endpoint slacks and parasitics, which the constraint check
# compares with, are kept beside it, because a sign-off run empties its own
# folder and a copy of the project keeps only the report of that folder
HANDOFF_SIGNOFF_COPY ?= $(HANDOFF_CHECK_WORK)/signoff

$(HANDOFF_SIGNOFF_COPY)/copied: $(SIGNOFF_OUT)/report.json
	@rm -rf $(@D) && mkdir -p $(@D)/parasitics
	for mode in func shift; do for corner in $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_CORNER_$(corner))); do \
	  mkdir -p $(@D)/timing/$$mode/$$corner && \
	  cp $(SIGNOFF_OUT)/timing/$$mode/$$corner/sta.tsv $(@D)/timing/$$mode/$$corner/ || exit 1; \
	done; done
	cp $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef) $(@D)/parasitics/
	touch $@

# The stand-alone SDC of each mode with the views, against the sign-off's
# endpoint slacks: on the sign-off's own parasitics first, then on the views'
handoff-sdc-check: $(HANDOFF_CHECK_SDC) $(HANDOFF_SIGNOFF_COPY)/copied
	$(call run_report,scripts/check_handoff_sdc.py,--sta $(STA) --threads $(HANDOFF_CHECK_THREADS) \
	  --netlist $(HANDOFF_DIR)/dbf.v $(handoff_check_corners) \
	  $(foreach corner,$(HANDOFF_CORNERS),--signoff-corner $(corner)=$(SIGNOFF_CORNER_$(corner))) \
	  --signoff $(HANDOFF_SIGNOFF_COPY) $(handoff_check_modes) --work $(HANDOFF_CHECK_WORK)/sdc,$(HANDOFF_CHECK_WORK)/sdc.txt)

# Each timing model in a wrapper against the flat netlist with its SPEF, both
# under the stand-alone SDC of the model's mode
handoff-model-check: $(HANDOFF_CHECK_SDC)
	$(call run_report,scripts/compare_timing_models.py,--sta $(STA) --threads $(HANDOFF_CHECK_THREADS) \
	  --netlist $(HANDOFF_DIR)/dbf.v $(handoff_check_corners) $(handoff_check_modes) \
	  $(foreach corner,$(HANDOFF_CORNERS),--model func:$(corner)=$(HANDOFF_DIR)/dbf_$(corner).lib) \
	  $(foreach corner,$(HANDOFF_SHIFT_CORNERS),--model shift:$(corner)=$(HANDOFF_DIR)/dbf_shift_$(corner).lib) \
	  --work $(HANDOFF_CHECK_WORK)/models,$(HANDOFF_CHECK_WORK)/models.txt)

# ============================================================================
# Reference registers
# ============================================================================

.PHONY: handoff-reference

# The register of each clock whose arrival lies nearest the sign-off's budget
# reference, which the stand-alone SDC names; run again for each new layout
handoff-reference: $(HANDOFF_DIR)/dbf.v
	$(call run_report,scripts/handoff_reference.py,--sta $(STA) --netlist $(HANDOFF_DIR)/dbf.v \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)="$(strip $(HANDOFF_LIBS_$(corner)))" \
	    --spef $(corner)=$(SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef \
	    --signoff-corner $(corner)=$(SIGNOFF_CORNER_$(corner))) \
	  --signoff $(SIGNOFF_OUT) --work $(HANDOFF_CHECK_WORK)/reference,$(HANDOFF_CHECK_WORK)/reference.txt)
