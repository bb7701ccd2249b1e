# ============================================================================
# top_vt.tcl -- routed top, SLVT cells back to LVT where setup allows
# ============================================================================

source [file join [file dirname [info script]] top_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]

# Timed in the functional mode on the wires that the last mode's repair
# extracted. No extraction runs here, which would drop the router's patches
# from the database written below.
read_db $::env(BUILD_DIR)/5_3_eco.odb
set_top_wires
read_spef $::env(BUILD_DIR)/5_3_eco_bist.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The routed wires read within 5 ps of sign-off's in setup, so 40 ps here
# keeps the +30 ps floor.
recover_lvt_routed [expr {$setup_guard - 9}] [expr {$setup_guard - 10}]

set summary [open $::env(BUILD_DIR)/reports/5_4_vt.rpt w]
puts $summary [format "%-28s %8.1f ps" "worst setup slack, SS" [sta::worst_slack -max]]
puts $summary [format "%-28s %8.1f ps" "worst hold slack, FF" [sta::worst_slack -min]]
close $summary

write_db $::env(BUILD_DIR)/5_4_vt.odb
