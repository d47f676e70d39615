# ============================================================================
# speed.mk
# Failing endpoints of a sign-off run by class
# ============================================================================

PYTHON ?= /usr/bin/python3
STA    ?= sta

# Sign-off output folder whose layout is timed (layout/final.v, parasitics/)
SPEED_SIGNOFF ?= $(BUILD)/signoff/$(LEVEL)
SPEED_DIR     ?= $(BUILD)/speed
SPEED_MODES   ?= func shift
SPEED_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SPEED_LIB_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SPEED_BANKS   ?= 0 1 2 3 4 5 6 7

# The SRAM's fast Liberty is characterized at -55 C
SPEED_SRAM_CORNER_slow_1p08V_125C = slow_1p08V_125C
SPEED_SRAM_CORNER_typ_1p20V_25C   = typ_1p20V_25C
SPEED_SRAM_CORNER_fast_1p32V_m40C = fast_1p32V_m55C

speed_sram_name = RM_IHPSG13_1P_1024x64_c2_bm_bist_$(SPEED_SRAM_CORNER_$(1)).lib

# The sign-off's own copy of the SRAM Liberty where it made one
speed_libs = $(SPEED_LIB_DIR)/sg13g2_stdcell_$(1).lib \
  $(firstword $(wildcard $(SPEED_SIGNOFF)/liberty$(SPEED_LIB_DIR)/$(call speed_sram_name,$(1))) \
              $(SPEED_LIB_DIR)/$(call speed_sram_name,$(1)))

# Each bank's read captures as endpoints, and as start points of the stage after them
SPEED_WATCH_ENDS   = gen_bank[*].u_bank.read_data[*]/D
SPEED_WATCH_STARTS = $(foreach bank,$(SPEED_BANKS),gen_bank[$(bank)].u_bank.read_data[*]/CLK)

SPEED_RUNS = $(foreach mode,$(SPEED_MODES),$(foreach corner,$(SPEED_CORNERS),$(SPEED_DIR)/$(mode)-$(corner).tsv))

.PHONY: speed-paths speed-classes

# speed_timing MODE, CORNER: one corner and mode a run. The constraints are
# read from the repository root, as the sign-off reads them.
define speed_timing
$(SPEED_DIR)/$(1)-$(2).tsv: scripts/failing_paths.tcl constraints/dbf_$(1).sdc \
                            $(SPEED_SIGNOFF)/layout/final.v $(SPEED_SIGNOFF)/parasitics/$(2).spef
	@mkdir -p $(SPEED_DIR)
	SPEED_MODE=$(1) SPEED_CORNER=$(2) SPEED_OUT=$$@.part SPEED_LIBS="$(call speed_libs,$(2))" SPEED_TOP=dbf \
	  SPEED_NETLIST=$(SPEED_SIGNOFF)/layout/final.v SPEED_SPEF=$(SPEED_SIGNOFF)/parasitics/$(2).spef \
	  SPEED_SDC=constraints/dbf_$(1).sdc \
	  SPEED_WATCH_ENDS='$(SPEED_WATCH_ENDS)' SPEED_WATCH_STARTS='$(SPEED_WATCH_STARTS)' \
	  $(STA) -no_splash -exit -threads 1 scripts/failing_paths.tcl > $(SPEED_DIR)/$(1)-$(2).log 2>&1 \
	  || { tail -n 5 $(SPEED_DIR)/$(1)-$(2).log; echo "speed-paths: FAIL, log in $(SPEED_DIR)/$(1)-$(2).log"; exit 1; }
	@grep -q '^failing_paths: [0-9]* paths in' $(SPEED_DIR)/$(1)-$(2).log \
	  || { tail -n 5 $(SPEED_DIR)/$(1)-$(2).log; echo "speed-paths: FAIL, $(1) $(2) did not finish"; exit 1; }
	@mv $$@.part $$@
	@grep '^failing_paths: $(1) .*: [0-9]* paths at' $(SPEED_DIR)/$(1)-$(2).log

endef

$(foreach mode,$(SPEED_MODES),$(foreach corner,$(SPEED_CORNERS),$(eval $(call speed_timing,$(mode),$(corner)))))

speed-paths: $(SPEED_RUNS)

# The timing runs go side by side under make -j, each on one thread
speed-classes: speed-paths
	$(PYTHON) scripts/endpoint_classes.py --level $(LEVEL) --signoff $(SPEED_SIGNOFF) --lanes $(LANES) --rtl rtl \
	  --liberty "$(call speed_libs,slow_1p08V_125C)" \
	  --output $(SPEED_DIR)/classes.rst --endpoints $(SPEED_DIR)/endpoints.tsv $(SPEED_RUNS)
