# ============================================================================
# vdiv_lane_func.sdc -- lane functional mode at the grade's clock
# ============================================================================

source [file join [file dirname [info script]] grade.tcl]

set clk_period $core_period

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# No scan shift, and the collars pass the macros' read data.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] vdiv_lane.sdc]
