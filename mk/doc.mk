# ============================================================================
# doc.mk
# Generated tables of the integration datasheet
# ============================================================================

PYTHON      ?= /usr/bin/python3
BUILD       ?= build
HANDOFF_DIR ?= $(BUILD)/handoff

INTEGRATION_PINS = doc/integration_pins.rst

.PHONY: integration-tables

integration-tables: $(INTEGRATION_PINS)

$(INTEGRATION_PINS): $(HANDOFF_DIR)/dbf.lef scripts/integration_tables.py
	$(PYTHON) scripts/integration_tables.py $< $@
