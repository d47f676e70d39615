# ============================================================================
# doc.mk
# Generated tables of the integration datasheets
# ============================================================================

PYTHON      ?= /usr/bin/python3
BUILD       ?= build
HANDOFF_DIR ?= $(BUILD)/handoff

# The released level keeps the plain name, and a derivative adds its own
INTEGRATION_PINS   = doc/integration_pins$(if $(filter dbf,$(LEVEL)),,_$(LEVEL)).rst
INTEGRATION_SPARES = doc/integration_spares$(if $(filter dbf,$(LEVEL)),,_$(LEVEL)).rst

.PHONY: integration-tables

integration-tables: $(INTEGRATION_PINS) $(INTEGRATION_SPARES)

$(INTEGRATION_PINS): $(HANDOFF_DIR)/dbf.lef scripts/integration_tables.py
	$(PYTHON) scripts/integration_tables.py $< $@

# The spare report is made again from the final database on every call
$(INTEGRATION_SPARES): scripts/integration_spares.py spare-report
	$(PYTHON) scripts/integration_spares.py $(SPARE_REPORT) $(LEVEL) $@
