# ============================================================================
# metal_final.tcl -- metal-changed top checks, databases and reports
# ============================================================================

source [file join [file dirname [info script]] top_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] top_chains.tcl]

# The spliced DEF is read on the kit's layouts and the lane's abstract.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(LANE_DIR)/vdiv_lane.lef
read_def $::env(BUILD_DIR)/7_2_route.def
set_top_wires
set_routing_layers -signal M2-M7 -clock M2-M7
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose
check_macros
check_supplies {VDD VSS} routed
check_scan_chains $reports/scan_chains.rpt

detailed_route -check_only -output_drc $reports/6_final_drc.rpt

# ============================================================================
# Databases and netlist
# ============================================================================

# Written before extraction, which drops the router's patches.
write_db      $::env(BUILD_DIR)/6_final.odb
write_def     $::env(BUILD_DIR)/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(BUILD_DIR)/6_final.v

# ============================================================================
# Timing on extracted wires
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef
read_spef $::env(BUILD_DIR)/6_final.spef

# Setup at SS and hold at FF, in the flow's constraints and then with the
# functional mode's case analysis added, as in the frozen top's reports.
set summary [open $reports/6_final_summary.rpt w]
foreach {label sdc} [list flow {} func $::env(REPORT_SDC_FILE)] {
    if {$sdc ne ""} {
        read_constraints $sdc
        set_propagated_clock [all_clocks]
    }
    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/6_final_${label}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/6_final_${label}_hold.rpt
    puts $summary [format "%-34s %8.1f ps" "worst setup slack, SS, $label" [sta::worst_slack -max]]
    puts $summary [format "%-34s %8.1f ps" "total negative slack, SS, $label" [sta::total_negative_slack -max]]
    puts $summary [format "%-34s %8.1f ps" "worst hold slack, FF, $label" [sta::worst_slack -min]]
    puts $summary [format "%-34s %8.1f ps" "total hold violation, FF, $label" [sta::total_negative_slack -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $reports/6_final_electrical.rpt
puts $summary [format "%-34s %8d" instances [llength [$block getInsts]]]
close $summary
