# ============================================================================
# lane_views.tcl -- abstract and SS timing model of the placed lane
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $::env(BUILD_DIR)/3_place.odb
set_kit_wires

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------

# The model would count the clock port's driving cell into every arc, so
# set_driving_cell does nothing while the views' constraints are read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints $::env(SDC_FILE)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

# ----------------------------------------------------------------------------
# Timing model, slow corner alone
# ----------------------------------------------------------------------------

estimate_parasitics -placement
write_timing_model -library_name vdiv_lane_ss -cell_name vdiv_lane \
    $::env(BUILD_DIR)/vdiv_lane_ss.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The M6 band is a blockage for the lane's own router. It is taken out in
# this session, which saves no database, so that the abstract leaves the
# band's tracks to the top.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef $::env(BUILD_DIR)/vdiv_lane.lef
