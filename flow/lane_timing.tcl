# ============================================================================
# lane_timing.tcl -- routed lane timing in one mode, SS and FF
# ============================================================================

source [file join [file dirname [info script]] lane_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_corner_views {slow fast}
read_db $::env(BUILD_DIR)/6_final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/6_final.spef
}

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set mode    $::env(MODE)
set reports $::env(BUILD_DIR)/reports

# ----------------------------------------------------------------------------
# Setup at SS, hold at FF
# ----------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/6_${mode}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/6_${mode}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $reports/6_${mode}_electrical.rpt

set summary [open $reports/6_${mode}_summary.rpt w]
puts $summary [format "%-8s %-18s %10.1f ps" $mode "setup WNS, SS" [sta::worst_slack -max -corner slow]]
puts $summary [format "%-8s %-18s %10.1f ps" $mode "setup TNS, SS" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "%-8s %-18s %10.1f ps" $mode "hold WNS, FF" [sta::worst_slack -min -corner fast]]
puts $summary [format "%-8s %-18s %10.1f ps" $mode "hold TNS, FF" [sta::total_negative_slack -min -corner fast]]
close $summary
