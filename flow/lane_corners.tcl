# ============================================================================
# lane_corners.tcl -- ASAP7 views by corner, after placement
# ============================================================================

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Timing views of the named corners
# ----------------------------------------------------------------------------

# slow is SS 0.63 V 100 C, typical TT, fast FF. The RVT buffer is the
# constraints' outside driver, and the register file has one typical view,
# which every corner reads with the SDC's wider derate.
proc read_corner_views {corners} {
    array set process {slow SS typical TT fast FF}
    set lib $::platform/lib/NLDM
    define_corners {*}$corners
    foreach corner $corners {
        set letters $process($corner)
        foreach flavour {LVT SLVT} {
            foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
                read_liberty -corner $corner \
                    [glob $lib/asap7sc7p5t_${group}_${flavour}_${letters}_nldm_${issue}.lib*]
            }
        }
        read_liberty -corner $corner $lib/asap7sc7p5t_INVBUF_RVT_${letters}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib/fakeregfile_128x64.lib
    }
}

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------

# As at placement: the platform's values, and M8 and M9 from the extraction
# rules.
proc set_kit_wires {} {
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
