# ============================================================================
# vdiv_top_flow.sdc -- top constraints for synthesis and layout
# ============================================================================

source [file join [file dirname [info script]] grade.tcl]

set clk_period        $core_period
set reg_clk_period    5000
set reg_clk_in_phase  0

# scan_en and the TAP registers carry no case analysis here, so that
# synthesis and layout time the scan links, the collar bypass and the BIST
# paths at the functional periods. Hold repair then covers the shift paths,
# which sign-off times in the shift mode at 100 MHz with the same hold
# requirement.

source [file join [file dirname [info script]] vdiv_top.sdc]

# ----------------------------------------------------------------------------
# scan_en at the functional period
# ----------------------------------------------------------------------------

# scan_en changes only in shift, where the modes time it at 10 ns with a 3 ns
# budget. At the functional period its 30% budget would leave 875 ps to cross
# the die, so repair would chase a bound that no mode has. Here it gets the
# whole functional period, still far inside the shift requirement.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
