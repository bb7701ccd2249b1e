# ============================================================================
# vdiv_top.toml -- sign-off configuration of the top level
# ============================================================================

include = "signoff/vdiv_top.limits.toml"
design  = "designs/vdiv_top.json"
patience = 4

[files]
synth = "build/vdiv_top/synth.v"
def   = "build/vdiv_top/6_final.def"
gds   = "build/vdiv_top/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# The lane is hardened on its own and signed off by signoff/vdiv_lane.toml.
# Each corner's timing view is written in a session of its own.
[[macro]]
name = "vdiv_lane"
lef  = "build/vdiv_lane/vdiv_lane.lef"
gds  = "build/vdiv_lane/6_final.gds"
lib  = { slow = "build/vdiv_lane/vdiv_lane_ss.lib", typical = "build/vdiv_lane/vdiv_lane_tt.lib", fast = "build/vdiv_lane/vdiv_lane_ff.lib" }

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
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "vdiv_drain"
text   = ["if (bytes_above[4]) begin"]
reason = "the drain cursor never passes the last group of its micro-op, and the body bytes of the micro-op reach into that group, so bytes_above is never negative"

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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["g_chain*", "scan_chain*"]
reason = "lockup latches of the scan chains: at the entry and exit of the top, at each lane entry, at each change between clk and reg_clk and at the change of clock branch"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------


# Bumps, written by flow/top_bumps.py from the die size and the M9 straps
# (42 bumps on a die of 687.204 x 166.050 um). Run it again when either changes.
[power]
sources.VDD = [
    ["M9", 22.910, 17.000],
    ["M9", 22.910, 25.000],
    ["M9", 22.910, 33.000],
    ["M9", 122.910, 17.000],
    ["M9", 122.910, 25.000],
    ["M9", 122.910, 33.000],
    ["M9", 222.910, 17.000],
    ["M9", 222.910, 25.000],
    ["M9", 222.910, 33.000],
    ["M9", 322.910, 17.000],
    ["M9", 322.910, 25.000],
    ["M9", 322.910, 33.000],
    ["M9", 422.910, 17.000],
    ["M9", 422.910, 25.000],
    ["M9", 422.910, 33.000],
    ["M9", 522.910, 17.000],
    ["M9", 522.910, 25.000],
    ["M9", 522.910, 33.000],
    ["M9", 622.910, 17.000],
    ["M9", 622.910, 25.000],
    ["M9", 622.910, 33.000],
    ["M9", 72.910, 67.000],
    ["M9", 72.910, 75.000],
    ["M9", 72.910, 83.000],
    ["M9", 172.910, 67.000],
    ["M9", 172.910, 75.000],
    ["M9", 172.910, 83.000],
    ["M9", 272.910, 67.000],
    ["M9", 272.910, 75.000],
    ["M9", 272.910, 83.000],
    ["M9", 372.910, 67.000],
    ["M9", 372.910, 75.000],
    ["M9", 372.910, 83.000],
    ["M9", 472.910, 67.000],
    ["M9", 472.910, 75.000],
    ["M9", 472.910, 83.000],
    ["M9", 572.910, 67.000],
    ["M9", 572.910, 75.000],
    ["M9", 572.910, 83.000],
    ["M9", 672.910, 67.000],
    ["M9", 672.910, 75.000],
    ["M9", 672.910, 83.000],
    ["M9", 22.910, 117.000],
    ["M9", 22.910, 125.000],
    ["M9", 22.910, 133.000],
    ["M9", 122.910, 117.000],
    ["M9", 122.910, 125.000],
    ["M9", 122.910, 133.000],
    ["M9", 222.910, 117.000],
    ["M9", 222.910, 125.000],
    ["M9", 222.910, 133.000],
    ["M9", 322.910, 117.000],
    ["M9", 322.910, 125.000],
    ["M9", 322.910, 133.000],
    ["M9", 422.910, 117.000],
    ["M9", 422.910, 125.000],
    ["M9", 422.910, 133.000],
    ["M9", 522.910, 117.000],
    ["M9", 522.910, 125.000],
    ["M9", 522.910, 133.000],
    ["M9", 622.910, 117.000],
    ["M9", 622.910, 125.000],
    ["M9", 622.910, 133.000],
]
sources.VSS = [
    ["M9", 79.160, 17.000],
    ["M9", 79.160, 25.000],
    ["M9", 79.160, 33.000],
    ["M9", 66.660, 17.000],
    ["M9", 66.660, 25.000],
    ["M9", 66.660, 33.000],
    ["M9", 179.160, 17.000],
    ["M9", 179.160, 25.000],
    ["M9", 179.160, 33.000],
    ["M9", 166.660, 17.000],
    ["M9", 166.660, 25.000],
    ["M9", 166.660, 33.000],
    ["M9", 279.160, 17.000],
    ["M9", 279.160, 25.000],
    ["M9", 279.160, 33.000],
    ["M9", 266.660, 17.000],
    ["M9", 266.660, 25.000],
    ["M9", 266.660, 33.000],
    ["M9", 379.160, 17.000],
    ["M9", 379.160, 25.000],
    ["M9", 379.160, 33.000],
    ["M9", 366.660, 17.000],
    ["M9", 366.660, 25.000],
    ["M9", 366.660, 33.000],
    ["M9", 479.160, 17.000],
    ["M9", 479.160, 25.000],
    ["M9", 479.160, 33.000],
    ["M9", 466.660, 17.000],
    ["M9", 466.660, 25.000],
    ["M9", 466.660, 33.000],
    ["M9", 579.160, 17.000],
    ["M9", 579.160, 25.000],
    ["M9", 579.160, 33.000],
    ["M9", 566.660, 17.000],
    ["M9", 566.660, 25.000],
    ["M9", 566.660, 33.000],
    ["M9", 679.160, 17.000],
    ["M9", 679.160, 25.000],
    ["M9", 679.160, 33.000],
    ["M9", 666.660, 17.000],
    ["M9", 666.660, 25.000],
    ["M9", 666.660, 33.000],
    ["M9", 29.160, 67.000],
    ["M9", 29.160, 75.000],
    ["M9", 29.160, 83.000],
    ["M9", 16.660, 67.000],
    ["M9", 16.660, 75.000],
    ["M9", 16.660, 83.000],
    ["M9", 129.160, 67.000],
    ["M9", 129.160, 75.000],
    ["M9", 129.160, 83.000],
    ["M9", 116.660, 67.000],
    ["M9", 116.660, 75.000],
    ["M9", 116.660, 83.000],
    ["M9", 229.160, 67.000],
    ["M9", 229.160, 75.000],
    ["M9", 229.160, 83.000],
    ["M9", 216.660, 67.000],
    ["M9", 216.660, 75.000],
    ["M9", 216.660, 83.000],
    ["M9", 329.160, 67.000],
    ["M9", 329.160, 75.000],
    ["M9", 329.160, 83.000],
    ["M9", 316.660, 67.000],
    ["M9", 316.660, 75.000],
    ["M9", 316.660, 83.000],
    ["M9", 429.160, 67.000],
    ["M9", 429.160, 75.000],
    ["M9", 429.160, 83.000],
    ["M9", 416.660, 67.000],
    ["M9", 416.660, 75.000],
    ["M9", 416.660, 83.000],
    ["M9", 529.160, 67.000],
    ["M9", 529.160, 75.000],
    ["M9", 529.160, 83.000],
    ["M9", 516.660, 67.000],
    ["M9", 516.660, 75.000],
    ["M9", 516.660, 83.000],
    ["M9", 629.160, 67.000],
    ["M9", 629.160, 75.000],
    ["M9", 629.160, 83.000],
    ["M9", 616.660, 67.000],
    ["M9", 616.660, 75.000],
    ["M9", 616.660, 83.000],
    ["M9", 79.160, 117.000],
    ["M9", 79.160, 125.000],
    ["M9", 79.160, 133.000],
    ["M9", 66.660, 117.000],
    ["M9", 66.660, 125.000],
    ["M9", 66.660, 133.000],
    ["M9", 179.160, 117.000],
    ["M9", 179.160, 125.000],
    ["M9", 179.160, 133.000],
    ["M9", 166.660, 117.000],
    ["M9", 166.660, 125.000],
    ["M9", 166.660, 133.000],
    ["M9", 279.160, 117.000],
    ["M9", 279.160, 125.000],
    ["M9", 279.160, 133.000],
    ["M9", 266.660, 117.000],
    ["M9", 266.660, 125.000],
    ["M9", 266.660, 133.000],
    ["M9", 379.160, 117.000],
    ["M9", 379.160, 125.000],
    ["M9", 379.160, 133.000],
    ["M9", 366.660, 117.000],
    ["M9", 366.660, 125.000],
    ["M9", 366.660, 133.000],
    ["M9", 479.160, 117.000],
    ["M9", 479.160, 125.000],
    ["M9", 479.160, 133.000],
    ["M9", 466.660, 117.000],
    ["M9", 466.660, 125.000],
    ["M9", 466.660, 133.000],
    ["M9", 579.160, 117.000],
    ["M9", 579.160, 125.000],
    ["M9", 579.160, 133.000],
    ["M9", 566.660, 117.000],
    ["M9", 566.660, 125.000],
    ["M9", 566.660, 133.000],
    ["M9", 679.160, 117.000],
    ["M9", 679.160, 125.000],
    ["M9", 679.160, 133.000],
    ["M9", 666.660, 117.000],
    ["M9", 666.660, 125.000],
    ["M9", 666.660, 133.000],
]
# End of bumps

# The workload window excludes the ramp at the start and the drain at the end.
from_ns = "window_start_ns"
to_ns   = "window_end_ns"
