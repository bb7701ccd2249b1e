# ============================================================================
# vdiv_lane_shift.sdc -- lane scan shift at 100 MHz
# ============================================================================

set clk_period 10000

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# In shift every scan flop takes its scan input, and every clock gate is held
# open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# Shift mode runs in the scan configuration, where the collars return their
# write data in place of the macros' read data.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] vdiv_lane.sdc]
