# ============================================================================
# mode_sdc.tcl -- self-contained constraints of one mode
# ============================================================================

source [file join [file dirname [info script]] lane_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]

# ----------------------------------------------------------------------------
# Final database at SS
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which the
# constraints find by a procedure of the sign-off installation. Written out
# here, they hold the reference pin that the procedure chose, so the chip's
# timer needs no such procedure.
read_corner_views slow
if {[info exists ::env(LANE_VIEW)]} {
    read_liberty -corner slow $::env(LANE_VIEW)
}
read_db $::env(BUILD_DIR)/6_final.odb
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Constraints as read
# ----------------------------------------------------------------------------

write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
puts "mode_sdc: $::env(SDC_FILE) written as $::env(SDC_OUT)"
