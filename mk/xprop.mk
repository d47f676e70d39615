# ============================================================================
# xprop.mk
# Four-state reset check on the RTL and on a netlist
# ============================================================================

XPROP_BUILD   ?= $(BUILD)/xprop
XPROP_BENCH   := tb/xprop/dbf_xprop_tb.sv
KIT_CELLS     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAMS     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XPROP_MODELS  := $(KIT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(KIT_SRAMS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                 $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v
XPROP_NETLIST ?= $(LAYOUT_WORK)/placed.v

.PHONY: xprop xprop-rtl xprop-netlist

xprop: xprop-rtl xprop-netlist

# A run passes only on its own pass line, so a crash or an early stop fails
define xprop_verdict
grep -qx 'XPROP PASS' $(1) && ! grep -q 'XPROP FAIL' $(1) \
  || { tail -n 20 $(1); echo "xprop: FAIL, log in $(1)"; exit 1; }
endef

xprop-rtl:
	@mkdir -p $(XPROP_BUILD)
	$(call SIM_RUN,$(RTL_DEFINE) -f sim/rtl.f $(XPROP_BENCH),dbf_xprop_tb,1,) > $(XPROP_BUILD)/rtl.log 2>&1 || true
	@$(call xprop_verdict,$(XPROP_BUILD)/rtl.log)
	@echo "xprop: RTL passed"

xprop-netlist: $(XPROP_NETLIST)
	@mkdir -p $(XPROP_BUILD)
	$(call SIM_RUN,-nospecify +define+FUNCTIONAL $(XPROP_MODELS) $(XPROP_NETLIST) $(XPROP_BENCH),dbf_xprop_tb,1,) > $(XPROP_BUILD)/netlist.log 2>&1 || true
	@$(call xprop_verdict,$(XPROP_BUILD)/netlist.log)
	@echo "xprop: netlist $(XPROP_NETLIST) passed"
