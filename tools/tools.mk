# ============================================================================
# tools.mk
# The team's tools: presence check and their make includes
# ============================================================================

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

include $(TOOLS_DIR)sim.mk
include $(TOOLS_DIR)synth.mk
include $(TOOLS_DIR)flow.mk
include $(TOOLS_DIR)eqcheck.mk
include $(TOOLS_DIR)handoff.mk
include $(TOOLS_DIR)eco.mk

TOOLS_NEEDED = signoff verilator openroad sta klayout sby yosys yosys-abc yices-smt2 gatesyn laypnr eqcheck poppy

.PHONY: tools-check

tools-check:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@for tool in gatesyn laypnr eqcheck; do $$tool --version | head -n 1; done
	@poppy --version 2>&1 | head -n 1
	@echo "tools-check: $(words $(TOOLS_NEEDED)) tools found"
