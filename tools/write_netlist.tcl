# ============================================================================
# write_netlist.tcl -- netlist of a database, parasitics optional
# ============================================================================

# laypnr -exit -no_splash tools/write_netlist.tcl, with DB and NETLIST set.
# With SPEF set, the placement estimate of the wires is written there too,
# for timing before the layout is routed. EXTRA_LIBERTY lists the views of
# hardened blocks that the database instantiates.

read_db $::env(DB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER* DECAP*} $::env(NETLIST)

if {[info exists ::env(SPEF)]} {
    source [file join [file dirname [info script]] .. flow kit.tcl]
    if {[info exists ::env(EXTRA_LIBERTY)]} {
        foreach liberty $::env(EXTRA_LIBERTY) {
            read_liberty $liberty
        }
    }
    set_kit_wires
    estimate_parasitics -placement -spef_file $::env(SPEF)
}
