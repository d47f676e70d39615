# ============================================================================
# pictures.mk
# Floorplan picture of each level, unit by unit
# ============================================================================

FLOORPLAN_DEF     ?= $(LAYOUT_FINAL).def
FLOORPLAN_PICTURE ?= runs/$(if $(filter dbf,$(LEVEL)),,$(LEVEL)-)floorplan.png

.PHONY: floorplan-picture

floorplan-picture: $(FLOORPLAN_PICTURE)

# The picture is drawn from the routed DEF as it stands, so that a picture
# never starts the layout again. Run make route first for a new layout.
$(FLOORPLAN_PICTURE): $(FLOORPLAN_DEF) scripts/floorplan_picture.tcl $(if $(UNIT_REGIONS_TCL),flow/units.tcl $(UNIT_REGIONS_TCL))
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF_FILE=$< PICTURE_FILE=$@ UNIT_REGIONS_TCL=$(UNIT_REGIONS_TCL) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) scripts/floorplan_picture.tcl

# Area, density and span of each unit on the finished layout, for a level
# with unit regions. The report keeps the tables and leaves the tool's log.
UNIT_REPORT = $(LAYOUT_WORK)/reports/unit_report.txt

.PHONY: unit-report

ifeq ($(UNIT_REGIONS_TCL),)
unit-report:
	@echo "unit-report: FAIL, the level $(LEVEL) has no UNIT_REGIONS_TCL"; exit 1
else
unit-report: $(LAYOUT_FINAL).def scripts/unit_report.tcl flow/units.tcl $(UNIT_REGIONS_TCL)
	mkdir -p $(dir $(UNIT_REPORT))
	LIBERTY_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib" \
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$< UNIT_REGIONS_TCL=$(UNIT_REGIONS_TCL) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) scripts/unit_report.tcl > $(UNIT_REPORT:.txt=.log) \
	  || { tail -n 20 $(UNIT_REPORT:.txt=.log); exit 1; }
	sed -n '/^Unit /,$$p' $(UNIT_REPORT:.txt=.log) > $(UNIT_REPORT)
	cat $(UNIT_REPORT)
endif

# The change on the finished layout: used spares, changed nets, free spares
CHANGE_PICTURE ?= runs/$(if $(filter dbf,$(LEVEL)),,$(LEVEL)-)change.png

.PHONY: change-picture

change-picture: $(CHANGE_PICTURE)

$(CHANGE_PICTURE): $(LAYOUT_FINAL).def $(ECO_REPORT) scripts/change_picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF_FILE=$< PICTURE_FILE=$@ CHANGE_REPORT=$(ECO_REPORT) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) scripts/change_picture.tcl

# The clock gates on the finished layout, with the registers behind them
GATES_PICTURE ?= runs/$(if $(filter dbf,$(LEVEL)),,$(LEVEL)-)gates.png

.PHONY: gates-picture

gates-picture: $(GATES_PICTURE)

$(GATES_PICTURE): $(LAYOUT_FINAL).def scripts/gates_picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF_FILE=$< PICTURE_FILE=$@ CLOCK_GATE_CELL=sg13g2_slgcp_1 \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) scripts/gates_picture.tcl

# Each bank's read captures on the finished layout, with their capture gate
# and SRAM clock driver
CAPTURES_PICTURE ?= runs/$(if $(filter dbf,$(LEVEL)),,$(LEVEL)-)captures.png

.PHONY: captures-picture

captures-picture: $(CAPTURES_PICTURE)

$(CAPTURES_PICTURE): $(LAYOUT_FINAL).def scripts/gates_picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF_FILE=$< PICTURE_FILE=$@ PICTURE_MODE=captures \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) scripts/gates_picture.tcl
