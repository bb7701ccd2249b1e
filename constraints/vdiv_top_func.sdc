# ============================================================================
# vdiv_top_func.sdc -- top functional mode at the grade's clock
# ============================================================================

source [file join [file dirname [info script]] grade.tcl]

set clk_period        $core_period
set reg_clk_period    5000
set reg_clk_in_phase  0

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# No scan shift.
set_case_analysis 0 [get_ports scan_en]

# The TAP registers test_mode and bist_mode are unscanned flops with an
# asynchronous clear and an inverted output only, so QN at 1 holds each at 0.
# The collars then pass the macros' read data, and no BIST run is requested.
set_case_analysis 1 [get_pins {u_tap.test_mode$*/QN}]
set_case_analysis 1 [get_pins {u_tap.bist_mode$*/QN}]

source [file join [file dirname [info script]] vdiv_top.sdc]
