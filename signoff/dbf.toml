# ============================================================================
# dbf.toml
# Sign-off configuration of the beamformer
# ============================================================================

include = ["signoff/dbf.limits.toml", "signoff/power_sources.toml", "signoff/dbf_faults.toml"]
design  = "design.json"

# The routed repair rounds time their own layouts with -D layout_def=FILE
[vars]
layout_def = "build/flow/final.def"

[files]
synth = "build/synth/dbf.v"
def   = "$layout_def"
gds   = "build/flow/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dbf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dbf_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched by location after global placement"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through dbf_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.config_request", "u_regs.u_config_request_sync.stage2", "u_regs.status_request", "u_regs.u_status_request_sync.stage2", "u_regs.reload_request"]
reason = "four-phase request and acknowledge of the configuration and status handshakes (the receiver's synchronized request is the acknowledge), and the reload request after a core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.config_hold", "u_regs.status_hold"]
reason = "holding registers without reset, loaded only while no request is outstanding and captured on the synchronized request"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the slave decodes word addresses, so address bits 1:0 are ignored, and no register has a field in write data bits 31:30 (interface, section 4)"

# ============================================================================
# Extra bench
# ============================================================================

# The design description holds at most 12 runs of the top bench, so its
# runs of release 2.2 that do not fit there run as an extra bench of their own
[[extra_bench]]
top      = "dbf_tb"
files    = ["tb/dbf_ref_pkg.sv", "tb/dbf_tb.sv"]
plusargs = ["+test=fatal_disable", "+test=late_fatal"]

[[extra_bench]]
top      = "dbf_extra_tb"
files    = ["tb/dbf_ref_pkg.sv", "tb/extra/dbf_extra_tb.sv"]
plusargs = ["+test=ecc_count +seed=1", "+test=reset_order +seed=1", "+test=scan_reset +seed=1", "+test=late_disable +seed=1",
            "+test=stall_flag +seed=1", "+test=clear_disable +seed=1", "+test=stop_disable +seed=1",
            "+test=ecc_high +seed=1", "+test=update_floor +seed=1"]

# Disable swept across the first beat of a pulse, framed and unframed
[[extra_bench]]
top      = "dbf_disable_tb"
files    = ["tb/disable/dbf_disable_tb.sv"]
plusargs = ["+test=framed_sweep", "+test=framing_sweep"]

# The top bench again with the clock gating checks bound into the design, so
# that every gated group is compared with an ungated copy of itself
[[extra_bench]]
top      = "dbf_tb"
files    = ["tb/dbf_ref_pkg.sv", "tb/dbf_tb.sv", "tb/gating/dbf_gating_checks.sv"]
plusargs = ["+test=workload", "+test=stalls +seed=1", "+test=restart", "+test=core_reset", "+test=ecc", "+test=regs"]

# ============================================================================
# Frame
# ============================================================================

# The layout keeps the outline, pins and pin order of the frame, release
# 4.0's routed layout, which make frame rebuilds from its commit. The frame
# is not the base of metal-only changes (release 5.2), whose layout is this
# tree's own until a change is made.
[frozen]
start  = "build/frame/final.def"
keep   = ["pins", "pin_order", "outline"]
layers = []
reason = "the block keeps the outline, pins and pin order of release 4.0's layout"
