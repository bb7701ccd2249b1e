# ============================================================================
# equiv_netlist.tcl -- placed lane netlist for the equivalence check
# ============================================================================

read_db $::env(PLACED_DB)

# The RTL has no scan chain, so the scan outputs come off this copy of the
# netlist as they come off the reference. Their drivers stay on inner nets.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# Taps and fillers have no function.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER* DECAP*} $::env(NETLIST)
