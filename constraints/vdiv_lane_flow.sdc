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

# Operand inputs are padded for 10 ps more hold than sign-off asks. The top
# feeds them through from its ports with a budget counted from its own mean
# clock arrival, the lanes at the east end of the trunk are clocked after
# that mean, and flat timing reads hold into their input registers some
# 5 ps worse than the lane's timing view gives.
set_input_delay {*}$outside -min -10 $operand_inputs
