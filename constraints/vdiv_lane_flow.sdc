# ============================================================================
# vdiv_lane_flow.sdc -- lane constraints for synthesis and layout
# ============================================================================

source [file join [file dirname [info script]] grade.tcl]

set clk_period $core_period

# scan_en and test_mode carry no case analysis here, so that synthesis and
# layout time the scan links and the collar bypass at the functional period.
# Hold repair then covers the shift paths, which sign-off times in the shift
# mode at 100 MHz with the same hold requirement.

source [file join [file dirname [info script]] vdiv_lane.sdc]
