# ============================================================================
# lanes.mk
# Lane count of the RTL and netlist against the level
# ============================================================================

LANES_BUILD ?= $(BUILD)/lanes
LANES_BENCH := tb/lanes/dbf_lanes_tb.sv

# The expected count belongs to the level and not to its define, so that a
# wrong define in a design description is caught
LANES_EXPECTED_dbf  = 1
LANES_EXPECTED_dbf2 = 2
LANES_EXPECTED_dbfc = 1
LANES_EXPECTED     ?= $(LANES_EXPECTED_$(LEVEL))

.PHONY: lane-check lane-check-rtl lane-check-netlist

lane-check: lane-check-rtl lane-check-netlist
	@echo "lane-check: level $(LEVEL) passed, the RTL and $(SYNTH_DIR)/dbf.v hold $(LANES_EXPECTED) lane(s)"

# lanes_verdict KIND LOG
#
# The log must hold exactly one line LANES KIND N, so a run that stops
# before it or prints it twice fails.
define lanes_verdict
found=$$(sed -n 's/^LANES $(1) //p' $(2)); \
test -n "$(LANES_EXPECTED)" || { echo "lane-check: FAIL, no expected lane count for level $(LEVEL)"; exit 1; }; \
test "$$found" = "$(LANES_EXPECTED)" \
  || { echo "lane-check: FAIL, $(1) lane count '$$found', level $(LEVEL) expects $(LANES_EXPECTED), log in $(2)"; exit 1; }; \
echo "lane-check: $(1) lane count $$found, as level $(LEVEL) expects"
endef

# ============================================================================
# RTL
# ============================================================================

lane-check-rtl:
	@test -n '$(value SIM_RUN)' \
	  || { echo "lane-check: SIM_RUN is not defined, see tools/README.rst"; exit 1; }
	@mkdir -p $(LANES_BUILD)
	$(call SIM_RUN,$(RTL_DEFINE) -f sim/rtl.f $(LANES_BENCH),dbf_lanes_tb,1,) > $(LANES_BUILD)/rtl.log 2>&1 \
	  || { tail -n 20 $(LANES_BUILD)/rtl.log; echo "lane-check: FAIL, the RTL run stopped, log in $(LANES_BUILD)/rtl.log"; exit 1; }
	@grep '^LANES ID' $(LANES_BUILD)/rtl.log || true
	@$(call lanes_verdict,RTL,$(LANES_BUILD)/rtl.log)

# ============================================================================
# Netlist
# ============================================================================

lane-check-netlist: $(SYNTH_DIR)/dbf.v scripts/check_lanes.py
	@mkdir -p $(LANES_BUILD)
	@$(PYTHON) scripts/check_lanes.py $< $(STDCELL_LIB) $(SRAM_LIB) > $(LANES_BUILD)/netlist.log 2>&1; status=$$?; \
	cat $(LANES_BUILD)/netlist.log; \
	test $$status -eq 0 || { echo "lane-check: FAIL, the netlist count stopped, exit $$status"; exit 1; }
	@$(call lanes_verdict,NETLIST,$(LANES_BUILD)/netlist.log)

# ============================================================================
# Revision field
# ============================================================================

# The base layers hold 0x01, and release 2.2 sets 0x02 in metal
REVISION_EXPECTED ?= 0x02

.PHONY: revision-check revision-check-routed

revision-check: $(SYNTH_DIR)/dbf.v scripts/check_revision.py
	$(PYTHON) scripts/check_revision.py $< --expect $(REVISION_EXPECTED)

revision-check-routed: final scripts/check_revision.py
	$(MAKE) --no-print-directory routed-netlist
	$(PYTHON) scripts/check_revision.py $(ROUTED_NETLIST) --expect $(REVISION_EXPECTED)
