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
