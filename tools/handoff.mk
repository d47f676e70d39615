# ============================================================================
# handoff.mk
# Views of the routed block for chip integration
# ============================================================================

PYTHON       ?= /usr/bin/python3
BUILD        ?= build
HANDOFF_DIR  ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff-work

HANDOFF_CORNERS       = slow fast typ
HANDOFF_SHIFT_CORNERS = slow fast
HANDOFF_SRAM          = RM_IHPSG13_1P_1024x64_c2_bm_bist
HANDOFF_LIBS_slow     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/$(HANDOFF_SRAM)_slow_1p08V_125C.lib
HANDOFF_LIBS_fast     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/$(HANDOFF_SRAM)_fast_1p32V_m55C.lib
HANDOFF_LIBS_typ      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(PLATFORM_DIR)/lib/$(HANDOFF_SRAM)_typ_1p20V_25C.lib
HANDOFF_SHIFT_MODELS  = $(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF_DIR)/dbf_shift_$(corner).lib)

HANDOFF_VIEWS = $(HANDOFF_DIR)/dbf.gds $(HANDOFF_DIR)/dbf.lef $(HANDOFF_DIR)/dbf.v \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dbf_$(corner).lib $(HANDOFF_DIR)/dbf_$(corner).spef) \
                $(HANDOFF_SHIFT_MODELS) \
                $(HANDOFF_DIR)/dbf_func.sdc $(HANDOFF_DIR)/dbf_shift.sdc

handoff_check = $(PYTHON) scripts/check_views.py --def $(LAYOUT_FINAL).def \
  --netlist $(HANDOFF_DIR)/dbf.v --lef $(HANDOFF_DIR)/dbf.lef \
  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner)=$(HANDOFF_DIR)/dbf_$(corner).lib) \
  $(foreach corner,$(HANDOFF_SHIFT_CORNERS),--shift-liberty $(corner)=$(HANDOFF_DIR)/dbf_shift_$(corner).lib) \
  --func-sdc $(HANDOFF_DIR)/dbf_func.sdc --shift-sdc $(HANDOFF_DIR)/dbf_shift.sdc \
  $(addprefix --view ,$(filter-out %.v %.lef %.lib %.sdc,$(HANDOFF_VIEWS)))

.PHONY: handoff handoff-check

# The views depend on the files of a finished layout, not on the final
# target, so that reading a layout never reruns its flow
handoff: $(HANDOFF_VIEWS)
	$(handoff_check)

handoff-check:
	$(handoff_check)

# ============================================================================
# Copies
# ============================================================================

$(HANDOFF_DIR)/dbf.gds: $(LAYOUT_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/dbf.v: $(ROUTED_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# The hand-off carries constraints that stand alone, with numbers and object
# names only, so that they read without the project's own files. Their
# reference registers belong to one layout, so a derivative has its own.
HANDOFF_SDC_DIR ?= constraints/handoff$(if $(filter dbf,$(or $(LEVEL),dbf)),,/$(LEVEL))

$(HANDOFF_DIR)/dbf_%.sdc: $(HANDOFF_SDC_DIR)/dbf_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Abstract
# ============================================================================

$(HANDOFF_DIR)/dbf.lef: $(LAYOUT_FINAL).odb scripts/write_abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	ODB_FILE=$< LEF_FILE=$@ \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) scripts/write_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/abstract.log; rm -f $@; exit 1; }

# ============================================================================
# Timing views
# ============================================================================

# The port drive would be counted into every arc from an input, so the
# models are written from copies of the constraints without it
define strip_driving_cell
@mkdir -p $(@D)
sed '/^[[:space:]]*set_driving_cell/d' $< > $@
@if grep -v '^[[:space:]]*#' $@ | grep -q set_driving_cell; then \
  echo "handoff: set_driving_cell is left in $@"; rm -f $@; exit 1; fi
endef

$(HANDOFF_WORK)/views.sdc: $(LAYOUT_SDC)
	$(strip_driving_cell)

$(HANDOFF_WORK)/views_shift.sdc: constraints/dbf_shift.sdc
	$(strip_driving_cell)

# A level with HANDOFF_SPEF_FROM_SIGNOFF hands off the sign-off's own
# parasitics, and its models are written on them, one session a corner. At
# dbfc laypnr's extraction read the long channel paths up to 0.3 ns faster
# than the sign-off's, beyond what the hand-off check allows.
ifeq ($(HANDOFF_SPEF_FROM_SIGNOFF),1)
HANDOFF_SIGNOFF_CORNER_slow = slow_1p08V_125C
HANDOFF_SIGNOFF_CORNER_typ  = typ_1p20V_25C
HANDOFF_SIGNOFF_CORNER_fast = fast_1p32V_m40C

$(HANDOFF_DIR)/dbf_%.spef: $(BUILD)/signoff/timing/report.json
	@mkdir -p $(HANDOFF_DIR)
	cp $(BUILD)/signoff/timing/parasitics/$(HANDOFF_SIGNOFF_CORNER_$*).spef $@

$(HANDOFF_DIR)/dbf_%.lib: $(LAYOUT_FINAL).odb $(HANDOFF_DIR)/dbf_%.spef $(HANDOFF_WORK)/views.sdc scripts/write_timing_view.tcl tools/view_timing.tcl
	@test -n "$(HANDOFF_LIBS_$*)" || { echo "handoff: no libraries for the corner $*"; exit 1; }
	VIEW_LIBRARY=dbf_$* VIEW_LIB_FILES="$(HANDOFF_LIBS_$*)" VIEW_SDC_FILE=$(HANDOFF_WORK)/views.sdc \
	  VIEW_TIMER_SETTINGS=tools/view_timing.tcl ODB_FILE=$< SPEF_IN_FILE=$(HANDOFF_DIR)/dbf_$*.spef LIBERTY_FILE=$@ \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) scripts/write_timing_view.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/timing_$*.log; rm -f $@; exit 1; }
else

# One session a corner, each with its own extraction
$(HANDOFF_DIR)/dbf_%.lib $(HANDOFF_DIR)/dbf_%.spef: $(LAYOUT_FINAL).odb $(HANDOFF_WORK)/views.sdc scripts/write_timing_view.tcl tools/view_timing.tcl
	@mkdir -p $(HANDOFF_DIR)
	@test -n "$(HANDOFF_LIBS_$*)" || { echo "handoff: no libraries for the corner $*"; exit 1; }
	VIEW_LIBRARY=dbf_$* VIEW_LIB_FILES="$(HANDOFF_LIBS_$*)" VIEW_SDC_FILE=$(HANDOFF_WORK)/views.sdc \
	  VIEW_TIMER_SETTINGS=tools/view_timing.tcl ODB_FILE=$< RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  SPEF_FILE=$(HANDOFF_DIR)/dbf_$*.spef LIBERTY_FILE=$(HANDOFF_DIR)/dbf_$*.lib \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) scripts/write_timing_view.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/timing_$*.log; rm -f $(HANDOFF_DIR)/dbf_$*.lib $(HANDOFF_DIR)/dbf_$*.spef; exit 1; }
endif

# Scan shift, in a session of its own a corner, on the parasitics that the
# functional session of the same corner extracted
$(HANDOFF_SHIFT_MODELS): $(HANDOFF_DIR)/dbf_shift_%.lib: $(LAYOUT_FINAL).odb $(HANDOFF_DIR)/dbf_%.spef $(HANDOFF_WORK)/views_shift.sdc scripts/write_timing_view.tcl tools/view_timing.tcl
	@test -n "$(HANDOFF_LIBS_$*)" || { echo "handoff: no libraries for the corner $*"; exit 1; }
	VIEW_LIBRARY=dbf_shift_$* VIEW_LIB_FILES="$(HANDOFF_LIBS_$*)" VIEW_SDC_FILE=$(HANDOFF_WORK)/views_shift.sdc \
	  VIEW_TIMER_SETTINGS=tools/view_timing.tcl ODB_FILE=$< SPEF_IN_FILE=$(HANDOFF_DIR)/dbf_$*.spef LIBERTY_FILE=$@ \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) scripts/write_timing_view.tcl > $(HANDOFF_WORK)/timing_shift_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/timing_shift_$*.log; rm -f $@; exit 1; }

# ============================================================================
# Model writer probe
# ============================================================================

.PHONY: model-period-probe

# The minimum period that write_timing_model gives a clock gate on the port
# net, against flat timing at an ideal edge and at the pin's max_transition
model-period-probe: tools/model_period_probe.tcl
	@mkdir -p $(HANDOFF_WORK)/period-probe
	PLATFORM_DIR=$(PLATFORM_DIR) PROBE_DIR=$(HANDOFF_WORK)/period-probe \
	  $(LAYPNR) -exit -no_init -threads 1 tools/model_period_probe.tcl > $(HANDOFF_WORK)/period-probe/probe.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/period-probe/probe.log; exit 1; }
	@sed -n '/^Clock /,$$p' $(HANDOFF_WORK)/period-probe/probe.log
