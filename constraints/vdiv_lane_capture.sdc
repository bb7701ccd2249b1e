# ============================================================================
# vdiv_lane_capture.sdc -- lane scan capture at the grade's clock
# ============================================================================

source [file join [file dirname [info script]] grade.tcl]

set clk_period $core_period

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# In capture the flops take their functional inputs at speed.
set_case_analysis 0 [get_ports scan_en]

# Capture mode runs in the scan configuration, where the collars return their
# write data in place of the macros' read data.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] vdiv_lane.sdc]
