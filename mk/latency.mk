# ============================================================================
# latency.mk
# Loop and gate latencies on the RTL and on a netlist
# ============================================================================

LATENCY_BUILD   ?= $(BUILD)/latency
LATENCY_BENCH   := tb/latency/dbf_sram_monitor.sv tb/latency/dbf_latency_tb.sv
LATENCY_BEATS   ?= 400
LATENCY_NETLIST ?= $(LAYOUT_WORK)/placed.v
LATENCY_LIMITS  ?=
LATENCY_LEVEL   ?= +lanes=$(LANES)

.PHONY: latency latency-rtl latency-netlist

latency: latency-rtl latency-netlist

# A run passes only on its own pass line, so a crash or an early stop fails
define latency_verdict
grep -qx 'LATENCY PASS' $(1) && ! grep -q 'LATENCY FAIL' $(1) \
  || { grep -E 'LATENCY|FIGURE' $(1) | head -n 30; echo "latency: FAIL, log in $(1)"; exit 1; }
endef

latency-rtl: $(MODEL_VECTORS)
	@mkdir -p $(LATENCY_BUILD)
	$(call SIM_RUN,$(RTL_DEFINE) -f sim/rtl.f $(LATENCY_BENCH),dbf_latency_tb,1,+vectors=$(MODEL_VECTORS) +max_beats=$(LATENCY_BEATS) $(LATENCY_LIMITS) $(LATENCY_LEVEL)) > $(LATENCY_BUILD)/rtl.log 2>&1 || true
	@$(call latency_verdict,$(LATENCY_BUILD)/rtl.log)
	@grep -E '^(limits|lanes|FIGURE)' $(LATENCY_BUILD)/rtl.log

latency-netlist: $(MODEL_VECTORS) $(LATENCY_NETLIST)
	@mkdir -p $(LATENCY_BUILD)
	$(call SIM_RUN,-nospecify +define+FUNCTIONAL $(XPROP_MODELS) $(LATENCY_NETLIST) $(LATENCY_BENCH),dbf_latency_tb,1,+vectors=$(MODEL_VECTORS) +max_beats=$(LATENCY_BEATS) $(LATENCY_LIMITS) $(LATENCY_LEVEL)) > $(LATENCY_BUILD)/netlist.log 2>&1 || true
	@$(call latency_verdict,$(LATENCY_BUILD)/netlist.log)
	@grep -E '^(limits|lanes|FIGURE)' $(LATENCY_BUILD)/netlist.log
