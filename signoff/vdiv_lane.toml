# ============================================================================
# vdiv_lane.toml -- sign-off configuration of the lane partition
# ============================================================================

include = "signoff/vdiv_lane.limits.toml"
name    = "vdiv_lane-$grade"
design  = "build/$grade/designs/vdiv_lane.json"
patience = 3

# The speed grade, given by make as -D grade=GRADE. Its clock period is set
# in constraints/grade.tcl, which the mode constraints read through GRADE.
[vars]
grade = "900"

[files]
synth = "build/$grade/vdiv_lane/synth.v"
def   = "build/$grade/vdiv_lane/6_final.def"
gds   = "build/$grade/vdiv_lane/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vdiv_lane_func.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "shift"
sdc  = ["constraints/vdiv_lane_shift.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "capture"
sdc  = ["constraints/vdiv_lane_capture.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "bist"
sdc  = ["constraints/vdiv_lane_bist.sdc"]
vars = { GRADE = "$grade" }

# ----------------------------------------------------------------------------
# Port budgets of the lane, derived from the top's in the specification
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["opnd_*"]
input_ns = [0.0, 0.75]

[[timing.port]]
name      = ["scan_*"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after placement; the function is compared with shift off"

# ----------------------------------------------------------------------------
# Lane testbench at its own pins
# ----------------------------------------------------------------------------

# Reaches the scan lockup latches, the descriptor queue bound and BIST reads
# of function-written words, which the top's bench cannot drive.
[[extra_bench]]
top      = "lane_pins_tb"
files    = ["tests/lane_pins_tb.sv"]
plusargs = ["+seed=1", "+seed=6"]

# ----------------------------------------------------------------------------
# Structure and power
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["g_chain*", "scan_chain*"]
reason = "low-transparent lockup latches of the scan chains: at each chain's end before the lane's scan output, at each change of clock branch, and where the tree leaves two flops of one branch too far apart"

# The workload run keeps all dividers busy; its steady window excludes the
# ramp at the start and the drain at the end.
[power]
from_ns = "window_start_ns"
to_ns   = "window_end_ns"

# Revision 3.0: the lane's power at the workload, at most the plan's bound
# (specification, section 16.3). The logic share is judged by make
# check-power, since the banks' saving would hide growth in the logic here.
[[goal]]
figure = "power_mw"
max    = 29.2
