# =============================================================================
# rtl_tables.mk
# Generated sine and twiddle tables in the RTL
# =============================================================================

TABLES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PYTHON      ?= /usr/bin/python3

.PHONY: tables tables-check

tables:
	$(PYTHON) $(TABLES_ROOT)/scripts/gen_tables.py

tables-check:
	$(PYTHON) $(TABLES_ROOT)/scripts/gen_tables.py --check
