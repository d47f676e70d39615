# ============================================================================
# dbf.toml
# Sign-off configuration of the beamformer
# ============================================================================

include = ["signoff/dbf.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

[files]
synth = "build/synth/dbf.v"
def   = "build/flow/final.def"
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
scheme = "other"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and shift holds both resets inactive"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.config_request", "u_regs.config_request_sync", "u_regs.status_request", "u_regs.status_request_sync", "u_regs.reload_request"]
reason = "four-phase request and acknowledge of the configuration and status handshakes, and the reload request after a core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.config_hold", "u_regs.status_hold"]
reason = "holding registers without reset, loaded only while no request is outstanding and captured on the synchronized request"
