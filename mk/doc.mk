# ============================================================================
# doc.mk
# Generated tables of the integration datasheets
# ============================================================================

PYTHON      ?= /usr/bin/python3
BUILD       ?= build
HANDOFF_DIR ?= $(BUILD)/handoff

# The released level keeps the plain name, and a derivative adds its own
INTEGRATION_PINS = doc/integration_pins$(if $(filter dbf,$(LEVEL)),,_$(LEVEL)).rst

.PHONY: integration-tables

integration-tables: $(INTEGRATION_PINS)

$(INTEGRATION_PINS): $(HANDOFF_DIR)/dbf.lef scripts/integration_tables.py
	$(PYTHON) scripts/integration_tables.py $< $@
