# ============================================================================
# eco_route.tcl -- ECO fill, detailed route and routed repair
# ============================================================================

source [file join [file dirname [info script]] top_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_keep.tcl]

read_db $::env(BUILD_DIR)/7_1_insert.odb
set_top_wires
set_routing_layers -signal M2-M7 -clock M2-M7
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

set block   [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# Cells that the insertion added, from its report. All others are start
# cells, which keep their masters and places.
set added [dict create]
set channel [open $reports/7_1_insert.rpt]
while {[gets $channel line] >= 0} {
    if {[regexp {^added\s+(\S+)} $line -> name]} {
        dict set added $name 1
    }
}
close $channel
if {[dict size $added] == 0} {
    error "eco_route.tcl: no added cells in $reports/7_1_insert.rpt"
}

# ============================================================================
# Fill and detailed route
# ============================================================================

# As in the frozen flow, decap cells fill the rows ahead of detailed routing
# and fillers close what they leave.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
global_connect

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $reports/7_2_route_drc.rpt \
    -verbose              1

# ============================================================================
# Repair on extracted wires
# ============================================================================

# The tool set's repair on extracted wires, with the flow's guard bands. It
# sizes only new cells and buffers only nets that join a new cell.
set repair_rounds       2
set repair_setup_margin $setup_guard
set repair_hold_margin  $hold_guard
set repair_hold_args    $hold_repair_args
set repair_rc_rules     $platform/rcx_patterns.rules
set repair_top_layer    M7
if {![info exists ::env(ROUTE_REPAIR_HOOK)]} {
    error "eco_route.tcl: ROUTE_REPAIR_HOOK names no repair on extracted wires"
}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
keep_start_cells 1
keep_start_nets 1
source $::env(ROUTE_REPAIR_HOOK)
keep_start_nets 0
keep_grant_root
keep_start_cells 0
set_dont_use $dont_use_cells

global_connect
check_supplies {VDD VSS} routed

# ============================================================================
# Summary and database
# ============================================================================

set summary [open $reports/7_2_summary.rpt w]
puts $summary [format "%-28s %8.1f ps" "worst setup slack, SS" [sta::worst_slack -max]]
puts $summary [format "%-28s %8.1f ps" "total negative slack, SS" [sta::total_negative_slack -max]]
puts $summary [format "%-28s %8.1f ps" "worst hold slack, FF" [sta::worst_slack -min]]
puts $summary [format "%-28s %8.1f ps" "total hold violation, FF" [sta::total_negative_slack -min]]
puts $summary [format "%-28s %8d" instances [llength [$block getInsts]]]
close $summary

write_db $::env(BUILD_DIR)/7_2_route.odb
