# ============================================================================
# top_scan.tcl -- top flops swapped to scan flops
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_liberty $::env(LANE_DIR)/vdiv_lane_ss.lib
read_db $::env(BUILD_DIR)/1_floorplan.odb

# The TAP and its status synchronizer stay unscanned.
swap_scan_flops scan_en {u_tap.*} $::env(BUILD_DIR)/reports/2_scan.rpt
check_supplies {VDD VSS} floorplan

write_db $::env(BUILD_DIR)/2_scan.odb
