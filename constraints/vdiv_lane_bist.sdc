# ============================================================================
# vdiv_lane_bist.sdc -- lane memory BIST at the grade's clock
# ============================================================================

source [file join [file dirname [info script]] grade.tcl]

set clk_period $core_period

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# BIST runs outside the scan configuration, with no scan shift.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The collar select bist_active comes from a scanned register in the top and
# stays free here, so this mode times both of its values and its edges.

source [file join [file dirname [info script]] vdiv_lane.sdc]
