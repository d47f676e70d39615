# ============================================================================
# mutant_compare.mk
# Port traces of hand-applied mutants
# ============================================================================

MUTANT_COMPARE_BUILD := $(BUILD)/mutants/$(LEVEL)
MUTANT_PATCHES       := $(sort $(basename $(notdir $(wildcard tb/mutants/*.diff))))
MUTANTS              ?= $(MUTANT_PATCHES)

.PHONY: mutant-compare

# Builds the RTL and each patched copy with the top and extra benches and the
# port trace, runs every bench run of the level's sign-off on each, and
# prints per run whether the traces agree. The RTL's traces are kept and
# reused, so remove $(MUTANT_COMPARE_BUILD) after an RTL or bench change.
mutant-compare:
	@period=$$($(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_DESCRIPTION)"))["clocks"][0]["period_ns"])'); \
	scripts/mutant_compare.sh $(MUTANT_COMPARE_BUILD) $(LANES) $(DESIGN_DESCRIPTION) $(SIGNOFF_CONFIG) \
	  $$period $(MUTANTS)
