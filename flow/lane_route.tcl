# ============================================================================
# lane_route.tcl -- lane global and detailed routing, and fill
# ============================================================================

source [file join [file dirname [info script]] lane_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_corner_views {slow fast}
read_db $::env(BUILD_DIR)/4_cts.odb
set block [ord::get_db_block]
set_kit_wires
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set reports $::env(BUILD_DIR)/reports

# ============================================================================
# Global routing
# ============================================================================

set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $reports/5_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/5_global_route_slack.rpt
report_worst_slack -min -digits 1 >> $reports/5_global_route_slack.rpt
report_tns -digits 1 >> $reports/5_global_route_slack.rpt

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

# The routes of the nets that repair touches are updated at the end of the
# incremental session.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use {HB*_ASAP7_75t_L}
repair_timing -hold -hold_margin 10
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $reports/5_global_route_slack.rpt
report_worst_slack -min -digits 1 >> $reports/5_global_route_slack.rpt
report_tns -digits 1 >> $reports/5_global_route_slack.rpt
check_placement -verbose

# ============================================================================
# Detailed routing
# ============================================================================

detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each gap takes the flavour of its neighbours, so the fill comes in every
# flavour placed, the taps' R among them.
set fillers {}
foreach flavour {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_macros
check_supplies {VDD VSS} routed

write_db $::env(BUILD_DIR)/5_route.odb
