# ============================================================================
# lane_views.tcl -- abstract and timing model of the routed lane
# ============================================================================

source [file join [file dirname [info script]] lane_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]

# One corner a session, since a model written with several corners loaded
# takes the slow clock-to-output at every corner.
set corner $::env(CORNER)
read_corner_views [list $corner]
read_db $::env(BUILD_DIR)/6_final.odb
read_spef $::env(BUILD_DIR)/6_final.spef

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------

# The model would count the clock port's driving cell into every arc, so
# set_driving_cell does nothing while the views' constraints are read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -corner $corner -library_name vdiv_lane_$::env(CORNER_TAG) -cell_name vdiv_lane \
    $::env(BUILD_DIR)/vdiv_lane_$::env(CORNER_TAG).lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The final database no longer holds the M6 band's blockage, so the
# abstract leaves the band's tracks to the top.
if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef $::env(ABSTRACT)
}
