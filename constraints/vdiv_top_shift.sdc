# ============================================================================
# vdiv_top_shift.sdc -- top scan shift at 100 MHz
# ============================================================================

source [file join [file dirname [info script]] grade.tcl]

set clk_period        10000
set reg_clk_period    10000
set reg_clk_in_phase  1

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# In shift every scan flop takes its scan input, and every clock gate is held
# open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# The TAP register test_mode is an unscanned flop with an asynchronous clear
# and an inverted output only, so QN at 0 holds it at 1. That is the scan
# configuration, in which the collars return their write data.
set_case_analysis 0 [get_pins {u_tap.test_mode$*/QN}]

source [file join [file dirname [info script]] vdiv_top.sdc]
