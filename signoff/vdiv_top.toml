# ============================================================================
# vdiv_top.toml -- sign-off configuration of the top level
# ============================================================================

include = "signoff/vdiv_top.limits.toml"
design  = "designs/vdiv_top.json"
patience = 4

[files]
synth = "build/vdiv_top/synth.v"
def   = "build/vdiv_top/3_place.def"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# The lane is hardened on its own. Until its views are written, the checks
# that read constraints take its ports from its RTL.
[[macro]]
name = "vdiv_lane"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vdiv_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vdiv_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vdiv_top_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/vdiv_top_bist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after placement; the function is compared with shift off"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.ctl_active", "u_bist.done", "u_regs_core.ack_level", "u_regs_port.req_level", "u_tap.bist_mode"]
reason = "BIST state into tck, the register-port request and acknowledge levels, and the BIST request into clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_sync.meta"]
reason = "the core reset passes a two-stage synchronizer into clk"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_regs_port.u_reset_sync.u_sync.meta"]
reason = "the register-port reset passes a two-stage synchronizer into reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_bist.fail"]
to     = ["u_tap.fail_held"]
reason = "the fail bits are held from the edge that sets done, and the TAP loads them when the synchronized done rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regs_core.ack_rdata"]
to     = ["u_regs_port.reg_rdata"]
reason = "the read data is held while the acknowledge level is high, and is taken when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regs_port.req_addr", "u_regs_port.req_we", "u_regs_port.req_wdata"]
reason = "the request is held while the request level is high, and the core acts on it only after the synchronized level rises"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "trst_n clears the TAP asynchronously, as IEEE 1149.1 provides; the TAP is in Test-Logic-Reset with tms high while it rises"
