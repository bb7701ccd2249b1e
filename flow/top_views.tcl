# ============================================================================
# top_views.tcl -- abstract and timing model of the routed top
# ============================================================================

source [file join [file dirname [info script]] checks.tcl]

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# One corner, with the lanes' view of that corner
# ----------------------------------------------------------------------------

# One corner a session, since a model written with several corners loaded
# takes the slow clock-to-output at every corner and hides hold misses.
set corner  $::env(CORNER)
set tag     $::env(CORNER_TAG)
set letters [string toupper $tag]
set lib     $platform/lib/NLDM

define_corners $corner
foreach flavour {LVT SLVT} {
    foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        read_liberty -corner $corner [glob $lib/asap7sc7p5t_${group}_${flavour}_${letters}_nldm_${issue}.lib*]
    }
}
read_liberty -corner $corner $lib/asap7sc7p5t_INVBUF_RVT_${letters}_nldm_220122.lib.gz
read_liberty -corner $corner $lib/fakeregfile_128x64.lib
read_liberty -corner $corner $::env(LANE_DIR)/vdiv_lane_${tag}.lib

read_db $::env(BUILD_DIR)/6_final.odb
read_spef $::env(SPEF_FILE)

# ----------------------------------------------------------------------------
# Functional constraints without driving cells
# ----------------------------------------------------------------------------

# The models carry the functional mode, constraints/vdiv_top_func.sdc. The
# clock port's driving cell would count into every arc, so set_driving_cell
# does nothing while they are read.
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

write_timing_model -corner $corner -library_name vdiv_top_$tag -cell_name vdiv_top \
    $::env(BUILD_DIR)/vdiv_top_$tag.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef $::env(ABSTRACT)
}
