# ============================================================================
# kit.tcl -- ASAP7 views and wire values at the slow corner
# ============================================================================

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Timing views, SS 0.63 V 100 C
# ----------------------------------------------------------------------------

foreach flavour {LVT SLVT} {
    foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_${issue}.lib*]
    }
}

# The constraints' outside driver is an RVT buffer. Its library is read for
# that alone, and the flow bars its cells.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Physical views, for a floorplan from a netlist
# ----------------------------------------------------------------------------

# The R flavour is read for the tap cell alone.
proc read_kit_layouts {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} {
        read_lef $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $::platform/lef/fakeregfile_128x64.lef
}

# ----------------------------------------------------------------------------
# Wire values, once the layers are read
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which the grid's drop analysis
# needs. The values are those of the extraction rules.
proc set_kit_wires {} {
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
