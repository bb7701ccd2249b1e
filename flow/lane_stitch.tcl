# ============================================================================
# lane_stitch.tcl -- scan chains stitched by placement
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] lane_chains.tcl]

read_db $::env(BUILD_DIR)/3_1_global_place.odb

set reports $::env(BUILD_DIR)/reports

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The lane has no synchronizer, so the chains need no fixed stages.
set chain_count 8
set chains [order_scan_chains $chain_count 12.0]
stitch_scan_chains $chains
check_scan_chains $chain_count 40.0 $reports/3_2_scan_chains.rpt $reports/3_2_scan.rpt

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

check_macros
check_supplies {VDD VSS} floorplan

write_db $::env(BUILD_DIR)/3_2_stitch.odb
