# ============================================================================
# vdiv_top_metal.toml -- sign-off configuration of the top after its
# metal-only change
# ============================================================================

include = ["signoff/vdiv_top.limits.toml", "signoff/vdiv_top_common.toml"]
name    = "vdiv_top_metal-$grade"
design  = "build/$grade/designs/vdiv_top_metal.json"
patience = 4

# Release 2.1: WB_STALLS becomes read-clear and the revision fields read 3,
# made in metal only on the routed top of release 2.0 with its spare gates
# (VDIV Design Specification, section 15). The design and bench are the copies
# of rtl/ and tb/ with the patches in eco/ applied, and the synthesized
# netlist is that of the patched RTL, for the equivalence proof.
[vars]
grade = "900"

[files]
synth = "build/$grade/vdiv_top_metal/synth.v"
def   = "build/$grade/vdiv_top_metal/6_final.def"
gds   = "build/$grade/vdiv_top_metal/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------

# The change starts from the routed top of release 2.0, as make rebuilds it.
# No cell is added, removed, moved or resized: spare gates and tie cells are
# rewired, and only the changed nets are routed again, on M2 to M4. The
# lanes' M6 reservation, the top's M7 buses and the M8 and M9 grid are held
# with the vias between them.
[frozen]
start  = "build/$grade/vdiv_top/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change: spare gates and tie cells are rewired by pins, and the changed nets are routed again below M5"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The nets whose pins the change script changed, as its report counts them
# (reports/7_1_change.rpt). No other net may be routed again.
[[goal]]
figure = "nets_rerouted"
max    = 26

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# Each acts on the patched RTL copy, which the bench reads, and must fail
# the patched bench.

# A read of WB_STALLS that does not clear it, as in release 2.0
[[fault]]
patch = "tests/cases/metal_read_keeps_count.patch"
fails = "bench"

# A clearing access that drops the stall registered in its cycle
[[fault]]
patch = "tests/cases/metal_clear_drops_stall.patch"
fails = "bench"
