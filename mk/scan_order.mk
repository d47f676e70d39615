# ============================================================================
# scan_order.mk
# Read capture runs on the scan chains
# ============================================================================

SCAN_ORDER_DIR ?= $(BUILD)/scan-order

.PHONY: scan-order-check scan-order-check-routed scan-order-fault

# The placed DEF holds the chains from global placement on, so the check
# reads whichever placement was written last
scan-order-check:
	$(PYTHON) scripts/check_scan_order.py $(LAYOUT_DEF)

scan-order-check-routed: final
	$(PYTHON) scripts/check_scan_order.py $(LAYOUT_FINAL).def

# One capture of bank 0 moved out of its run must fail the check with the
# split, not with an error of the trace
scan-order-fault:
	@mkdir -p $(SCAN_ORDER_DIR)
	@cp $(LAYOUT_DEF) $(SCAN_ORDER_DIR)/fault.def
	@$(PYTHON) tests/faults/split_capture_run.py $(SCAN_ORDER_DIR)/fault.def
	@$(PYTHON) scripts/check_scan_order.py $(SCAN_ORDER_DIR)/fault.def > $(SCAN_ORDER_DIR)/fault.log; status=$$?; \
	cat $(SCAN_ORDER_DIR)/fault.log; \
	if [ $$status -eq 0 ]; then echo "scan-order-fault: FAIL, the split run passed"; exit 1; fi; \
	grep -q "FAIL bank 0 is split into 2 runs" $(SCAN_ORDER_DIR)/fault.log \
	  || { echo "scan-order-fault: FAIL, exit $$status without the split of bank 0"; exit 1; }; \
	echo "scan-order-fault: PASS, the split run fails the check"
