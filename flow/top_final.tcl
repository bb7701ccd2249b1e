# ============================================================================
# top_final.tcl -- top fill, extraction, final reports and views
# ============================================================================

source [file join [file dirname [info script]] top_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] top_chains.tcl]

read_db $::env(BUILD_DIR)/5_4_vt.odb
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

# The rows were filled ahead of detailed routing.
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

proc timing_reports {stem} {
    global reports
    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/${stem}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/${stem}_hold.rpt
    report_checks -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
        -format end -digits 1 > $reports/${stem}_endpoints.rpt
}

proc summary_lines {channel label} {
    puts $channel [format "%-34s %8.1f ps" "worst setup slack, SS, $label" [sta::worst_slack -max]]
    puts $channel [format "%-34s %8.1f ps" "total negative slack, SS, $label" [sta::total_negative_slack -max]]
    puts $channel [format "%-34s %8.1f ps" "worst hold slack, FF, $label" [sta::worst_slack -min]]
    puts $channel [format "%-34s %8.1f ps" "total hold violation, FF, $label" [sta::total_negative_slack -min]]
}

set summary [open $reports/6_final_summary.rpt w]
timing_reports 6_final_flow
summary_lines $summary flow

report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $reports/6_final_electrical.rpt
report_clock_latency -include_internal_latency -digits 1 > $reports/6_final_clocks.rpt
report_clock_skew -setup -digits 1 >> $reports/6_final_clocks.rpt
report_clock_skew -hold -digits 1 >> $reports/6_final_clocks.rpt

# ----------------------------------------------------------------------------
# Clock arrival at the top's registers and at the lane pins
# ----------------------------------------------------------------------------

# Late arrival at SS and early arrival at FF, the lanes' own tree left out.
set late {}
set early {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match {u_lane[0-7]/*} [get_full_name $pin]]} {
        continue
    }
    lappend late  [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
}
puts $summary [format "%-34s %8.1f to %.1f ps" "clk at top registers, late" \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
puts $summary [format "%-34s %8.1f to %.1f ps" "clk at top registers, early" \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7} {
    set pin [get_pins $lane/clk]
    puts $summary [format "%-34s %8.1f ps late, %.1f ps early" "clk at $lane/clk" \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------

# The functional mode adds its case analysis to the same budgets.
read_constraints $::env(REPORT_SDC_FILE)
set_propagated_clock [all_clocks]
timing_reports 6_final_func
summary_lines $summary func
puts $summary [format "%-34s %8d" instances [llength [$block getInsts]]]
close $summary
