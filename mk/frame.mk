# ============================================================================
# frame.mk
# Pin edges and order against dbf's release 4.0
# ============================================================================

PYTHON ?= /usr/bin/python3

PIN_ORDER_REFERENCE ?= flow/dbf_pin_order.txt

.PHONY: pin-order-check pin-order-check-routed pin-order-reference

pin-order-check: place
	$(PYTHON) scripts/check_pin_order.py check --reference $(PIN_ORDER_REFERENCE) $(LAYOUT_DEF)

pin-order-check-routed: final
	$(PYTHON) scripts/check_pin_order.py check --reference $(PIN_ORDER_REFERENCE) $(LAYOUT_FINAL).def

# The reference is printed from dbf's frame, which make frame rebuilds from
# release 4.0 and checks against its sums
ifeq ($(LEVEL),dbf)
pin-order-reference: frame
	$(PYTHON) scripts/check_pin_order.py print $(FRAME_DIR)/final.def \
	  --source "dbf's release 4.0 layout (commit $(FRAME_COMMIT))" --output $(PIN_ORDER_REFERENCE)
else
pin-order-reference:
	@echo "pin-order-reference: FAIL, the reference is dbf's layout, so it is printed with LEVEL=dbf"; exit 1
endif
