# ============================================================================
# top_place.tcl -- top repair, legal placement and setup report
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] top_chains.tcl]

read_liberty $::env(LANE_DIR)/vdiv_lane_ss.lib
read_db $::env(BUILD_DIR)/3_2_stitch.odb
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set_kit_wires
set_routing_layers -signal M2-M7 -clock M2-M7
read_constraints $::env(SDC_FILE)

set reports $::env(BUILD_DIR)/reports

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout repair
# ----------------------------------------------------------------------------

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL *_ASAP7_75t_R}

# Every port that switches meets a buffer before any logic.
buffer_ports
estimate_parasitics -placement
repair_design
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies {VDD VSS} placed
check_scan_chains $::env(BUILD_DIR)/reports/3_place_scan_chains.rpt

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

write_db  $::env(BUILD_DIR)/3_place.odb
write_def $::env(BUILD_DIR)/3_place.def

# ----------------------------------------------------------------------------
# Setup at SS in func
# ----------------------------------------------------------------------------

# The functional mode adds its case analysis to the same budgets.
read_constraints $::env(REPORT_SDC_FILE)
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/3_place_setup.rpt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format end \
    -digits 3 > $reports/3_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
    > $reports/3_place_electrical.rpt

# Utilization of cells, taps and macros over the core
set block [ord::get_db_block]
set placed_area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set placed_area [expr {$placed_area + double([$box getDX]) * [$box getDY]}]
    if {[string match "*_ASAP7_75t_SL" [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set die  [$block getDieArea]

set summary [open $reports/3_place_summary.rpt w]
puts $summary [format "%-24s %.3f x %.3f um" outline \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $summary [format "%-24s %.1f %%" utilization [expr {100.0 * $placed_area / [$core area]}]]
puts $summary [format "%-24s %.1f ps" "worst setup slack" [sta::worst_slack -max]]
puts $summary [format "%-24s %.1f ps" "total negative slack" [sta::total_negative_slack -max]]
puts $summary [format "%-24s %d" instances [llength [$block getInsts]]]
puts $summary [format "%-24s %d" "SLVT instances" $slvt]
close $summary
