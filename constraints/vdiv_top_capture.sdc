# ============================================================================
# vdiv_top_capture.sdc -- top scan capture at the grade's clock
# ============================================================================

source [file join [file dirname [info script]] grade.tcl]

set clk_period        $core_period
set reg_clk_period    5000
set reg_clk_in_phase  0

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# In capture the flops take their functional inputs at speed.
set_case_analysis 0 [get_ports scan_en]

# The TAP register test_mode is an unscanned flop with an asynchronous clear
# and an inverted output only, so QN at 0 holds it at 1. That is the scan
# configuration, in which the collars return their write data.
set_case_analysis 0 [get_pins {u_tap.test_mode$*/QN}]

source [file join [file dirname [info script]] vdiv_top.sdc]
