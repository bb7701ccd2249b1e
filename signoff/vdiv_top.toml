# ============================================================================
# vdiv_top.toml -- sign-off configuration of the top level
# ============================================================================

include = "signoff/vdiv_top.limits.toml"
name    = "vdiv_top-$grade"
design  = "build/$grade/designs/vdiv_top.json"
patience = 4

# The speed grade, given by make as -D grade=GRADE. Its clock period is set
# in constraints/grade.tcl, which the mode constraints read through GRADE.
[vars]
grade = "900"

[files]
synth = "build/$grade/vdiv_top/synth.v"
def   = "build/$grade/vdiv_top/6_final.def"
gds   = "build/$grade/vdiv_top/6_final.gds"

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
lef  = "build/$grade/vdiv_lane/vdiv_lane.lef"
gds  = "build/$grade/vdiv_lane/6_final.gds"
lib  = { slow = "build/$grade/vdiv_lane/vdiv_lane_ss.lib", typical = "build/$grade/vdiv_lane/vdiv_lane_tt.lib", fast = "build/$grade/vdiv_lane/vdiv_lane_ff.lib" }
report = "build/$grade/signoff/vdiv_lane/report.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vdiv_top_func.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "shift"
sdc  = ["constraints/vdiv_top_shift.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "capture"
sdc  = ["constraints/vdiv_top_capture.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "bist"
sdc  = ["constraints/vdiv_top_bist.sdc"]
vars = { GRADE = "$grade" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after placement, and the top's flops now stand between scan_in and the first lane; the function is compared with shift off, where a lane's scan inputs are not selected by any flop"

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
to     = ["u_regs_port.u_reset_sync.u_sync.meta", "u_regs_core.u_req_sync.meta"]
reason = "the register-port reset passes a two-stage synchronizer into reg_clk, and masks the request level ahead of the core's request synchronizer, so that no request crosses while the port is held in reset"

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
reason = "low-transparent lockup latches of the scan chains: at the entry and exit of the top, at each lane entry, at each change of clock or clock branch, and where the tree leaves two flops of one branch too far apart"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata*"]
reason = "only bit 0 of a write is stored (CTRL.enable); a write to a counter clears it whatever its data, and the other registers are read only"

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# Each acts on rtl/ and must fail the bench.

# A read of WB_STALLS that does not clear it, as in release 2.0
[[fault]]
patch = "tests/cases/read_keeps_count.patch"
fails = "bench"

# A clearing access that drops the stall registered in its cycle
[[fault]]
patch = "tests/cases/clear_drops_stall.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------


# Bumps, written by flow/top_bumps.py from the die size and the M9 straps
# (42 bumps on a die of 687.204 x 166.050 um). Run it again when either changes.
[power]
sources.VDD = [
    ["M9", 32.285, 17.000],
    ["M9", 32.285, 21.000],
    ["M9", 32.285, 25.000],
    ["M9", 32.285, 29.000],
    ["M9", 32.285, 33.000],
    ["M9", 26.035, 17.000],
    ["M9", 26.035, 21.000],
    ["M9", 26.035, 25.000],
    ["M9", 26.035, 29.000],
    ["M9", 26.035, 33.000],
    ["M9", 19.785, 17.000],
    ["M9", 19.785, 21.000],
    ["M9", 19.785, 25.000],
    ["M9", 19.785, 29.000],
    ["M9", 19.785, 33.000],
    ["M9", 132.285, 17.000],
    ["M9", 132.285, 21.000],
    ["M9", 132.285, 25.000],
    ["M9", 132.285, 29.000],
    ["M9", 132.285, 33.000],
    ["M9", 126.035, 17.000],
    ["M9", 126.035, 21.000],
    ["M9", 126.035, 25.000],
    ["M9", 126.035, 29.000],
    ["M9", 126.035, 33.000],
    ["M9", 119.785, 17.000],
    ["M9", 119.785, 21.000],
    ["M9", 119.785, 25.000],
    ["M9", 119.785, 29.000],
    ["M9", 119.785, 33.000],
    ["M9", 232.285, 17.000],
    ["M9", 232.285, 21.000],
    ["M9", 232.285, 25.000],
    ["M9", 232.285, 29.000],
    ["M9", 232.285, 33.000],
    ["M9", 226.035, 17.000],
    ["M9", 226.035, 21.000],
    ["M9", 226.035, 25.000],
    ["M9", 226.035, 29.000],
    ["M9", 226.035, 33.000],
    ["M9", 219.785, 17.000],
    ["M9", 219.785, 21.000],
    ["M9", 219.785, 25.000],
    ["M9", 219.785, 29.000],
    ["M9", 219.785, 33.000],
    ["M9", 332.285, 17.000],
    ["M9", 332.285, 21.000],
    ["M9", 332.285, 25.000],
    ["M9", 332.285, 29.000],
    ["M9", 332.285, 33.000],
    ["M9", 326.035, 17.000],
    ["M9", 326.035, 21.000],
    ["M9", 326.035, 25.000],
    ["M9", 326.035, 29.000],
    ["M9", 326.035, 33.000],
    ["M9", 319.785, 17.000],
    ["M9", 319.785, 21.000],
    ["M9", 319.785, 25.000],
    ["M9", 319.785, 29.000],
    ["M9", 319.785, 33.000],
    ["M9", 432.285, 17.000],
    ["M9", 432.285, 21.000],
    ["M9", 432.285, 25.000],
    ["M9", 432.285, 29.000],
    ["M9", 432.285, 33.000],
    ["M9", 426.035, 17.000],
    ["M9", 426.035, 21.000],
    ["M9", 426.035, 25.000],
    ["M9", 426.035, 29.000],
    ["M9", 426.035, 33.000],
    ["M9", 419.785, 17.000],
    ["M9", 419.785, 21.000],
    ["M9", 419.785, 25.000],
    ["M9", 419.785, 29.000],
    ["M9", 419.785, 33.000],
    ["M9", 532.285, 17.000],
    ["M9", 532.285, 21.000],
    ["M9", 532.285, 25.000],
    ["M9", 532.285, 29.000],
    ["M9", 532.285, 33.000],
    ["M9", 526.035, 17.000],
    ["M9", 526.035, 21.000],
    ["M9", 526.035, 25.000],
    ["M9", 526.035, 29.000],
    ["M9", 526.035, 33.000],
    ["M9", 519.785, 17.000],
    ["M9", 519.785, 21.000],
    ["M9", 519.785, 25.000],
    ["M9", 519.785, 29.000],
    ["M9", 519.785, 33.000],
    ["M9", 632.285, 17.000],
    ["M9", 632.285, 21.000],
    ["M9", 632.285, 25.000],
    ["M9", 632.285, 29.000],
    ["M9", 632.285, 33.000],
    ["M9", 626.035, 17.000],
    ["M9", 626.035, 21.000],
    ["M9", 626.035, 25.000],
    ["M9", 626.035, 29.000],
    ["M9", 626.035, 33.000],
    ["M9", 619.785, 17.000],
    ["M9", 619.785, 21.000],
    ["M9", 619.785, 25.000],
    ["M9", 619.785, 29.000],
    ["M9", 619.785, 33.000],
    ["M9", 82.285, 67.000],
    ["M9", 82.285, 71.000],
    ["M9", 82.285, 75.000],
    ["M9", 82.285, 79.000],
    ["M9", 82.285, 83.000],
    ["M9", 76.035, 67.000],
    ["M9", 76.035, 71.000],
    ["M9", 76.035, 75.000],
    ["M9", 76.035, 79.000],
    ["M9", 76.035, 83.000],
    ["M9", 69.785, 67.000],
    ["M9", 69.785, 71.000],
    ["M9", 69.785, 75.000],
    ["M9", 69.785, 79.000],
    ["M9", 69.785, 83.000],
    ["M9", 182.285, 67.000],
    ["M9", 182.285, 71.000],
    ["M9", 182.285, 75.000],
    ["M9", 182.285, 79.000],
    ["M9", 182.285, 83.000],
    ["M9", 176.035, 67.000],
    ["M9", 176.035, 71.000],
    ["M9", 176.035, 75.000],
    ["M9", 176.035, 79.000],
    ["M9", 176.035, 83.000],
    ["M9", 169.785, 67.000],
    ["M9", 169.785, 71.000],
    ["M9", 169.785, 75.000],
    ["M9", 169.785, 79.000],
    ["M9", 169.785, 83.000],
    ["M9", 282.285, 67.000],
    ["M9", 282.285, 71.000],
    ["M9", 282.285, 75.000],
    ["M9", 282.285, 79.000],
    ["M9", 282.285, 83.000],
    ["M9", 276.035, 67.000],
    ["M9", 276.035, 71.000],
    ["M9", 276.035, 75.000],
    ["M9", 276.035, 79.000],
    ["M9", 276.035, 83.000],
    ["M9", 269.785, 67.000],
    ["M9", 269.785, 71.000],
    ["M9", 269.785, 75.000],
    ["M9", 269.785, 79.000],
    ["M9", 269.785, 83.000],
    ["M9", 382.285, 67.000],
    ["M9", 382.285, 71.000],
    ["M9", 382.285, 75.000],
    ["M9", 382.285, 79.000],
    ["M9", 382.285, 83.000],
    ["M9", 376.035, 67.000],
    ["M9", 376.035, 71.000],
    ["M9", 376.035, 75.000],
    ["M9", 376.035, 79.000],
    ["M9", 376.035, 83.000],
    ["M9", 369.785, 67.000],
    ["M9", 369.785, 71.000],
    ["M9", 369.785, 75.000],
    ["M9", 369.785, 79.000],
    ["M9", 369.785, 83.000],
    ["M9", 482.285, 67.000],
    ["M9", 482.285, 71.000],
    ["M9", 482.285, 75.000],
    ["M9", 482.285, 79.000],
    ["M9", 482.285, 83.000],
    ["M9", 476.035, 67.000],
    ["M9", 476.035, 71.000],
    ["M9", 476.035, 75.000],
    ["M9", 476.035, 79.000],
    ["M9", 476.035, 83.000],
    ["M9", 469.785, 67.000],
    ["M9", 469.785, 71.000],
    ["M9", 469.785, 75.000],
    ["M9", 469.785, 79.000],
    ["M9", 469.785, 83.000],
    ["M9", 582.285, 67.000],
    ["M9", 582.285, 71.000],
    ["M9", 582.285, 75.000],
    ["M9", 582.285, 79.000],
    ["M9", 582.285, 83.000],
    ["M9", 576.035, 67.000],
    ["M9", 576.035, 71.000],
    ["M9", 576.035, 75.000],
    ["M9", 576.035, 79.000],
    ["M9", 576.035, 83.000],
    ["M9", 569.785, 67.000],
    ["M9", 569.785, 71.000],
    ["M9", 569.785, 75.000],
    ["M9", 569.785, 79.000],
    ["M9", 569.785, 83.000],
    ["M9", 682.285, 67.000],
    ["M9", 682.285, 71.000],
    ["M9", 682.285, 75.000],
    ["M9", 682.285, 79.000],
    ["M9", 682.285, 83.000],
    ["M9", 676.035, 67.000],
    ["M9", 676.035, 71.000],
    ["M9", 676.035, 75.000],
    ["M9", 676.035, 79.000],
    ["M9", 676.035, 83.000],
    ["M9", 669.785, 67.000],
    ["M9", 669.785, 71.000],
    ["M9", 669.785, 75.000],
    ["M9", 669.785, 79.000],
    ["M9", 669.785, 83.000],
    ["M9", 32.285, 117.000],
    ["M9", 32.285, 121.000],
    ["M9", 32.285, 125.000],
    ["M9", 32.285, 129.000],
    ["M9", 32.285, 133.000],
    ["M9", 26.035, 117.000],
    ["M9", 26.035, 121.000],
    ["M9", 26.035, 125.000],
    ["M9", 26.035, 129.000],
    ["M9", 26.035, 133.000],
    ["M9", 19.785, 117.000],
    ["M9", 19.785, 121.000],
    ["M9", 19.785, 125.000],
    ["M9", 19.785, 129.000],
    ["M9", 19.785, 133.000],
    ["M9", 132.285, 117.000],
    ["M9", 132.285, 121.000],
    ["M9", 132.285, 125.000],
    ["M9", 132.285, 129.000],
    ["M9", 132.285, 133.000],
    ["M9", 126.035, 117.000],
    ["M9", 126.035, 121.000],
    ["M9", 126.035, 125.000],
    ["M9", 126.035, 129.000],
    ["M9", 126.035, 133.000],
    ["M9", 119.785, 117.000],
    ["M9", 119.785, 121.000],
    ["M9", 119.785, 125.000],
    ["M9", 119.785, 129.000],
    ["M9", 119.785, 133.000],
    ["M9", 232.285, 117.000],
    ["M9", 232.285, 121.000],
    ["M9", 232.285, 125.000],
    ["M9", 232.285, 129.000],
    ["M9", 232.285, 133.000],
    ["M9", 226.035, 117.000],
    ["M9", 226.035, 121.000],
    ["M9", 226.035, 125.000],
    ["M9", 226.035, 129.000],
    ["M9", 226.035, 133.000],
    ["M9", 219.785, 117.000],
    ["M9", 219.785, 121.000],
    ["M9", 219.785, 125.000],
    ["M9", 219.785, 129.000],
    ["M9", 219.785, 133.000],
    ["M9", 332.285, 117.000],
    ["M9", 332.285, 121.000],
    ["M9", 332.285, 125.000],
    ["M9", 332.285, 129.000],
    ["M9", 332.285, 133.000],
    ["M9", 326.035, 117.000],
    ["M9", 326.035, 121.000],
    ["M9", 326.035, 125.000],
    ["M9", 326.035, 129.000],
    ["M9", 326.035, 133.000],
    ["M9", 319.785, 117.000],
    ["M9", 319.785, 121.000],
    ["M9", 319.785, 125.000],
    ["M9", 319.785, 129.000],
    ["M9", 319.785, 133.000],
    ["M9", 432.285, 117.000],
    ["M9", 432.285, 121.000],
    ["M9", 432.285, 125.000],
    ["M9", 432.285, 129.000],
    ["M9", 432.285, 133.000],
    ["M9", 426.035, 117.000],
    ["M9", 426.035, 121.000],
    ["M9", 426.035, 125.000],
    ["M9", 426.035, 129.000],
    ["M9", 426.035, 133.000],
    ["M9", 419.785, 117.000],
    ["M9", 419.785, 121.000],
    ["M9", 419.785, 125.000],
    ["M9", 419.785, 129.000],
    ["M9", 419.785, 133.000],
    ["M9", 532.285, 117.000],
    ["M9", 532.285, 121.000],
    ["M9", 532.285, 125.000],
    ["M9", 532.285, 129.000],
    ["M9", 532.285, 133.000],
    ["M9", 526.035, 117.000],
    ["M9", 526.035, 121.000],
    ["M9", 526.035, 125.000],
    ["M9", 526.035, 129.000],
    ["M9", 526.035, 133.000],
    ["M9", 519.785, 117.000],
    ["M9", 519.785, 121.000],
    ["M9", 519.785, 125.000],
    ["M9", 519.785, 129.000],
    ["M9", 519.785, 133.000],
    ["M9", 632.285, 117.000],
    ["M9", 632.285, 121.000],
    ["M9", 632.285, 125.000],
    ["M9", 632.285, 129.000],
    ["M9", 632.285, 133.000],
    ["M9", 626.035, 117.000],
    ["M9", 626.035, 121.000],
    ["M9", 626.035, 125.000],
    ["M9", 626.035, 129.000],
    ["M9", 626.035, 133.000],
    ["M9", 619.785, 117.000],
    ["M9", 619.785, 121.000],
    ["M9", 619.785, 125.000],
    ["M9", 619.785, 129.000],
    ["M9", 619.785, 133.000],
]
sources.VSS = [
    ["M9", 79.160, 17.000],
    ["M9", 79.160, 21.000],
    ["M9", 79.160, 25.000],
    ["M9", 79.160, 29.000],
    ["M9", 79.160, 33.000],
    ["M9", 72.910, 17.000],
    ["M9", 72.910, 21.000],
    ["M9", 72.910, 25.000],
    ["M9", 72.910, 29.000],
    ["M9", 72.910, 33.000],
    ["M9", 66.660, 17.000],
    ["M9", 66.660, 21.000],
    ["M9", 66.660, 25.000],
    ["M9", 66.660, 29.000],
    ["M9", 66.660, 33.000],
    ["M9", 179.160, 17.000],
    ["M9", 179.160, 21.000],
    ["M9", 179.160, 25.000],
    ["M9", 179.160, 29.000],
    ["M9", 179.160, 33.000],
    ["M9", 172.910, 17.000],
    ["M9", 172.910, 21.000],
    ["M9", 172.910, 25.000],
    ["M9", 172.910, 29.000],
    ["M9", 172.910, 33.000],
    ["M9", 166.660, 17.000],
    ["M9", 166.660, 21.000],
    ["M9", 166.660, 25.000],
    ["M9", 166.660, 29.000],
    ["M9", 166.660, 33.000],
    ["M9", 279.160, 17.000],
    ["M9", 279.160, 21.000],
    ["M9", 279.160, 25.000],
    ["M9", 279.160, 29.000],
    ["M9", 279.160, 33.000],
    ["M9", 272.910, 17.000],
    ["M9", 272.910, 21.000],
    ["M9", 272.910, 25.000],
    ["M9", 272.910, 29.000],
    ["M9", 272.910, 33.000],
    ["M9", 266.660, 17.000],
    ["M9", 266.660, 21.000],
    ["M9", 266.660, 25.000],
    ["M9", 266.660, 29.000],
    ["M9", 266.660, 33.000],
    ["M9", 379.160, 17.000],
    ["M9", 379.160, 21.000],
    ["M9", 379.160, 25.000],
    ["M9", 379.160, 29.000],
    ["M9", 379.160, 33.000],
    ["M9", 372.910, 17.000],
    ["M9", 372.910, 21.000],
    ["M9", 372.910, 25.000],
    ["M9", 372.910, 29.000],
    ["M9", 372.910, 33.000],
    ["M9", 366.660, 17.000],
    ["M9", 366.660, 21.000],
    ["M9", 366.660, 25.000],
    ["M9", 366.660, 29.000],
    ["M9", 366.660, 33.000],
    ["M9", 479.160, 17.000],
    ["M9", 479.160, 21.000],
    ["M9", 479.160, 25.000],
    ["M9", 479.160, 29.000],
    ["M9", 479.160, 33.000],
    ["M9", 472.910, 17.000],
    ["M9", 472.910, 21.000],
    ["M9", 472.910, 25.000],
    ["M9", 472.910, 29.000],
    ["M9", 472.910, 33.000],
    ["M9", 466.660, 17.000],
    ["M9", 466.660, 21.000],
    ["M9", 466.660, 25.000],
    ["M9", 466.660, 29.000],
    ["M9", 466.660, 33.000],
    ["M9", 579.160, 17.000],
    ["M9", 579.160, 21.000],
    ["M9", 579.160, 25.000],
    ["M9", 579.160, 29.000],
    ["M9", 579.160, 33.000],
    ["M9", 572.910, 17.000],
    ["M9", 572.910, 21.000],
    ["M9", 572.910, 25.000],
    ["M9", 572.910, 29.000],
    ["M9", 572.910, 33.000],
    ["M9", 566.660, 17.000],
    ["M9", 566.660, 21.000],
    ["M9", 566.660, 25.000],
    ["M9", 566.660, 29.000],
    ["M9", 566.660, 33.000],
    ["M9", 679.160, 17.000],
    ["M9", 679.160, 21.000],
    ["M9", 679.160, 25.000],
    ["M9", 679.160, 29.000],
    ["M9", 679.160, 33.000],
    ["M9", 672.910, 17.000],
    ["M9", 672.910, 21.000],
    ["M9", 672.910, 25.000],
    ["M9", 672.910, 29.000],
    ["M9", 672.910, 33.000],
    ["M9", 666.660, 17.000],
    ["M9", 666.660, 21.000],
    ["M9", 666.660, 25.000],
    ["M9", 666.660, 29.000],
    ["M9", 666.660, 33.000],
    ["M9", 29.160, 67.000],
    ["M9", 29.160, 71.000],
    ["M9", 29.160, 75.000],
    ["M9", 29.160, 79.000],
    ["M9", 29.160, 83.000],
    ["M9", 22.910, 67.000],
    ["M9", 22.910, 71.000],
    ["M9", 22.910, 75.000],
    ["M9", 22.910, 79.000],
    ["M9", 22.910, 83.000],
    ["M9", 16.660, 67.000],
    ["M9", 16.660, 71.000],
    ["M9", 16.660, 75.000],
    ["M9", 16.660, 79.000],
    ["M9", 16.660, 83.000],
    ["M9", 129.160, 67.000],
    ["M9", 129.160, 71.000],
    ["M9", 129.160, 75.000],
    ["M9", 129.160, 79.000],
    ["M9", 129.160, 83.000],
    ["M9", 122.910, 67.000],
    ["M9", 122.910, 71.000],
    ["M9", 122.910, 75.000],
    ["M9", 122.910, 79.000],
    ["M9", 122.910, 83.000],
    ["M9", 116.660, 67.000],
    ["M9", 116.660, 71.000],
    ["M9", 116.660, 75.000],
    ["M9", 116.660, 79.000],
    ["M9", 116.660, 83.000],
    ["M9", 229.160, 67.000],
    ["M9", 229.160, 71.000],
    ["M9", 229.160, 75.000],
    ["M9", 229.160, 79.000],
    ["M9", 229.160, 83.000],
    ["M9", 222.910, 67.000],
    ["M9", 222.910, 71.000],
    ["M9", 222.910, 75.000],
    ["M9", 222.910, 79.000],
    ["M9", 222.910, 83.000],
    ["M9", 216.660, 67.000],
    ["M9", 216.660, 71.000],
    ["M9", 216.660, 75.000],
    ["M9", 216.660, 79.000],
    ["M9", 216.660, 83.000],
    ["M9", 329.160, 67.000],
    ["M9", 329.160, 71.000],
    ["M9", 329.160, 75.000],
    ["M9", 329.160, 79.000],
    ["M9", 329.160, 83.000],
    ["M9", 322.910, 67.000],
    ["M9", 322.910, 71.000],
    ["M9", 322.910, 75.000],
    ["M9", 322.910, 79.000],
    ["M9", 322.910, 83.000],
    ["M9", 316.660, 67.000],
    ["M9", 316.660, 71.000],
    ["M9", 316.660, 75.000],
    ["M9", 316.660, 79.000],
    ["M9", 316.660, 83.000],
    ["M9", 429.160, 67.000],
    ["M9", 429.160, 71.000],
    ["M9", 429.160, 75.000],
    ["M9", 429.160, 79.000],
    ["M9", 429.160, 83.000],
    ["M9", 422.910, 67.000],
    ["M9", 422.910, 71.000],
    ["M9", 422.910, 75.000],
    ["M9", 422.910, 79.000],
    ["M9", 422.910, 83.000],
    ["M9", 416.660, 67.000],
    ["M9", 416.660, 71.000],
    ["M9", 416.660, 75.000],
    ["M9", 416.660, 79.000],
    ["M9", 416.660, 83.000],
    ["M9", 529.160, 67.000],
    ["M9", 529.160, 71.000],
    ["M9", 529.160, 75.000],
    ["M9", 529.160, 79.000],
    ["M9", 529.160, 83.000],
    ["M9", 522.910, 67.000],
    ["M9", 522.910, 71.000],
    ["M9", 522.910, 75.000],
    ["M9", 522.910, 79.000],
    ["M9", 522.910, 83.000],
    ["M9", 516.660, 67.000],
    ["M9", 516.660, 71.000],
    ["M9", 516.660, 75.000],
    ["M9", 516.660, 79.000],
    ["M9", 516.660, 83.000],
    ["M9", 629.160, 67.000],
    ["M9", 629.160, 71.000],
    ["M9", 629.160, 75.000],
    ["M9", 629.160, 79.000],
    ["M9", 629.160, 83.000],
    ["M9", 622.910, 67.000],
    ["M9", 622.910, 71.000],
    ["M9", 622.910, 75.000],
    ["M9", 622.910, 79.000],
    ["M9", 622.910, 83.000],
    ["M9", 616.660, 67.000],
    ["M9", 616.660, 71.000],
    ["M9", 616.660, 75.000],
    ["M9", 616.660, 79.000],
    ["M9", 616.660, 83.000],
    ["M9", 79.160, 117.000],
    ["M9", 79.160, 121.000],
    ["M9", 79.160, 125.000],
    ["M9", 79.160, 129.000],
    ["M9", 79.160, 133.000],
    ["M9", 72.910, 117.000],
    ["M9", 72.910, 121.000],
    ["M9", 72.910, 125.000],
    ["M9", 72.910, 129.000],
    ["M9", 72.910, 133.000],
    ["M9", 66.660, 117.000],
    ["M9", 66.660, 121.000],
    ["M9", 66.660, 125.000],
    ["M9", 66.660, 129.000],
    ["M9", 66.660, 133.000],
    ["M9", 179.160, 117.000],
    ["M9", 179.160, 121.000],
    ["M9", 179.160, 125.000],
    ["M9", 179.160, 129.000],
    ["M9", 179.160, 133.000],
    ["M9", 172.910, 117.000],
    ["M9", 172.910, 121.000],
    ["M9", 172.910, 125.000],
    ["M9", 172.910, 129.000],
    ["M9", 172.910, 133.000],
    ["M9", 166.660, 117.000],
    ["M9", 166.660, 121.000],
    ["M9", 166.660, 125.000],
    ["M9", 166.660, 129.000],
    ["M9", 166.660, 133.000],
    ["M9", 279.160, 117.000],
    ["M9", 279.160, 121.000],
    ["M9", 279.160, 125.000],
    ["M9", 279.160, 129.000],
    ["M9", 279.160, 133.000],
    ["M9", 272.910, 117.000],
    ["M9", 272.910, 121.000],
    ["M9", 272.910, 125.000],
    ["M9", 272.910, 129.000],
    ["M9", 272.910, 133.000],
    ["M9", 266.660, 117.000],
    ["M9", 266.660, 121.000],
    ["M9", 266.660, 125.000],
    ["M9", 266.660, 129.000],
    ["M9", 266.660, 133.000],
    ["M9", 379.160, 117.000],
    ["M9", 379.160, 121.000],
    ["M9", 379.160, 125.000],
    ["M9", 379.160, 129.000],
    ["M9", 379.160, 133.000],
    ["M9", 372.910, 117.000],
    ["M9", 372.910, 121.000],
    ["M9", 372.910, 125.000],
    ["M9", 372.910, 129.000],
    ["M9", 372.910, 133.000],
    ["M9", 366.660, 117.000],
    ["M9", 366.660, 121.000],
    ["M9", 366.660, 125.000],
    ["M9", 366.660, 129.000],
    ["M9", 366.660, 133.000],
    ["M9", 479.160, 117.000],
    ["M9", 479.160, 121.000],
    ["M9", 479.160, 125.000],
    ["M9", 479.160, 129.000],
    ["M9", 479.160, 133.000],
    ["M9", 472.910, 117.000],
    ["M9", 472.910, 121.000],
    ["M9", 472.910, 125.000],
    ["M9", 472.910, 129.000],
    ["M9", 472.910, 133.000],
    ["M9", 466.660, 117.000],
    ["M9", 466.660, 121.000],
    ["M9", 466.660, 125.000],
    ["M9", 466.660, 129.000],
    ["M9", 466.660, 133.000],
    ["M9", 579.160, 117.000],
    ["M9", 579.160, 121.000],
    ["M9", 579.160, 125.000],
    ["M9", 579.160, 129.000],
    ["M9", 579.160, 133.000],
    ["M9", 572.910, 117.000],
    ["M9", 572.910, 121.000],
    ["M9", 572.910, 125.000],
    ["M9", 572.910, 129.000],
    ["M9", 572.910, 133.000],
    ["M9", 566.660, 117.000],
    ["M9", 566.660, 121.000],
    ["M9", 566.660, 125.000],
    ["M9", 566.660, 129.000],
    ["M9", 566.660, 133.000],
    ["M9", 679.160, 117.000],
    ["M9", 679.160, 121.000],
    ["M9", 679.160, 125.000],
    ["M9", 679.160, 129.000],
    ["M9", 679.160, 133.000],
    ["M9", 672.910, 117.000],
    ["M9", 672.910, 121.000],
    ["M9", 672.910, 125.000],
    ["M9", 672.910, 129.000],
    ["M9", 672.910, 133.000],
    ["M9", 666.660, 117.000],
    ["M9", 666.660, 121.000],
    ["M9", 666.660, 125.000],
    ["M9", 666.660, 129.000],
    ["M9", 666.660, 133.000],
]
# End of bumps

# The workload window excludes the ramp at the start and the drain at the end.
from_ns = "window_start_ns"
to_ns   = "window_end_ns"
