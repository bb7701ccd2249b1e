# ============================================================================
# vdiv_top.toml -- sign-off configuration of the top level
# ============================================================================

include = ["signoff/vdiv_top.limits.toml", "signoff/vdiv_top_common.toml"]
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
