# ============================================================================
# top_route.tcl -- top detailed route to M7
# ============================================================================

source [file join [file dirname [info script]] top_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $::env(BUILD_DIR)/5_1_global_route.odb
set_top_wires
set_routing_layers -signal M2-M7 -clock M2-M7
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set reports $::env(BUILD_DIR)/reports

# ============================================================================
# Detailed route
# ============================================================================

# M8 and M9 carry the grid alone.
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $reports/5_2_route_drc.rpt \
    -verbose              1

# ============================================================================
# Repair on extracted wires
# ============================================================================

# The router's own repair on extracted wires comes as a hook of the tool
# set, with the flow's guard bands. The grant's cone is kept, as at global
# route, so that no hold cell lands on the grant's shared branches.
set_dont_use $dont_use_cells
set repair_rounds       2
set repair_setup_margin $setup_guard
set repair_hold_margin  $hold_guard
set repair_hold_args    $hold_repair_args
set repair_rc_rules     $platform/rcx_patterns.rules
set repair_top_layer    M7
if {![info exists ::env(ROUTE_REPAIR_HOOK)]} {
    error "top_route.tcl: ROUTE_REPAIR_HOOK names no repair on extracted wires"
}
keep_grant_cone 1
source $::env(ROUTE_REPAIR_HOOK)
keep_grant_cone 0
keep_grant_root

global_connect
check_supplies {VDD VSS} routed

set block [ord::get_db_block]
set summary [open $reports/5_2_summary.rpt w]
puts $summary [format "%-28s %8.1f ps" "worst setup slack, SS" [sta::worst_slack -max]]
puts $summary [format "%-28s %8.1f ps" "total negative slack, SS" [sta::total_negative_slack -max]]
puts $summary [format "%-28s %8.1f ps" "worst hold slack, FF" [sta::worst_slack -min]]
puts $summary [format "%-28s %8.1f ps" "total hold violation, FF" [sta::total_negative_slack -min]]
puts $summary [format "%-28s %8d" instances [llength [$block getInsts]]]
close $summary

write_db $::env(BUILD_DIR)/5_2_route.odb
