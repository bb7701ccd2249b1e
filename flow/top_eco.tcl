# ============================================================================
# top_eco.tcl -- routed hold and setup repair in one mode
# ============================================================================

source [file join [file dirname [info script]] top_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $::env(ECO_IN)
set_top_wires
set_routing_layers -signal M2-M7 -clock M2-M7

set mode    $::env(MODE)
set reports $::env(BUILD_DIR)/reports

# The budgets' reference pin is chosen when the constraints are read, so the
# routed wires are extracted and read first.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/5_3_eco_$mode.spef
read_spef $::env(BUILD_DIR)/5_3_eco_$mode.spef

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The repair's guard bands, class by class, come from the difference between
# the hold that this repair reads and flat timing's at FF on revision 3.0's
# layout (runs/measure_3_0.rst, flow/compare_hold.py), above the floor of
# 5 ps: scan links inside one branch read at most 3.1 ps more here, lane
# inputs 5.8 ps, functional paths inside the top 7.3 ps near the floor, and
# paths from a lane output 9.3 ps. Shift repairs every end to the scan
# links' guard. The other modes leave the scan inputs, which carry no data
# there, to the shift mode, and repair the rest to the functional guard,
# with 2 ps more hold uncertainty on the registers that take a lane output
# through up to three gates.
proc lane_fed_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set nets [list [list [$iterm getNet] 0]]
            set seen [dict create]
            while {[llength $nets] > 0} {
                lassign [lindex $nets 0] net depth
                set nets [lrange $nets 1 end]
                if {[dict exists $seen [$net getName]]} {
                    continue
                }
                dict set seen [$net getName] 1
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set load_inst [$load getInst]
                    set master [[$load_inst getMaster] getName]
                    if {[string match SDF* $master]} {
                        if {[[$load getMTerm] getName] ne "SI"} {
                            lappend pins [sta::find_pin "[$load_inst getName]/CLK"]
                        }
                    } elseif {$depth < 3 && ![regexp {^(DLL|DHL|ICG)} $master] && ![[$load_inst getMaster] isBlock]} {
                        foreach output [$load_inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend nets [list [$output getNet] [expr {$depth + 1}]]
                            }
                        }
                    }
                }
            }
        }
    }
    return [lsort -unique $pins]
}
if {$mode ne "shift"} {
    set lane_fed [lane_fed_clock_pins]
    set_clock_uncertainty -hold 12 $lane_fed
    puts "eco: [llength $lane_fed] registers take a lane output, hold uncertainty 12 ps"

    # The scan inputs carry no data outside shift, where the shift mode's
    # repair has closed them to their guard; left timed here, they would
    # take the functional guard on every scan link.
    set scan_inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend scan_inputs [sta::find_pin "[$inst getName]/SI"]
        }
    }
    set_false_path -hold -to $scan_inputs
    puts "eco: [llength $scan_inputs] scan inputs left to the shift mode"
}

# ============================================================================
# Repair in the mode's own constraints
# ============================================================================

# The route stage repairs against the flow's constraints, which leave the
# modes' case analysis out and treat reg_clk as asynchronous. Each mode moves
# the port budgets' reference a few ps, and in shift the tester drives clk
# and reg_clk in phase, so the register port's crossings get a hold check.
# The clock estimates ahead of routing were some 25% long, so the reg_clk
# delay cells leave reg_clk later than clk at SS. Each mode is repaired here
# on the routed wires to the same guard bands.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set repair_rounds       2
set repair_setup_margin $setup_guard
set repair_hold_margin  [expr {$mode eq "shift" ? $hold_guard : $functional_hold_guard}]
set repair_hold_args    $hold_repair_args
set repair_rc_rules     $platform/rcx_patterns.rules
set repair_top_layer    M7

set hold_cells_before 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_cells_before
    }
}

keep_grant_cone 1
source $::env(ROUTE_REPAIR_HOOK)
keep_grant_cone 0
keep_grant_root
set_dont_use $dont_use_cells

global_connect
check_supplies {VDD VSS} routed

# ============================================================================
# Summary and database
# ============================================================================

set block [ord::get_db_block]
set hold_cells 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
    }
}

set summary [open $reports/5_3_eco_$mode.rpt w]
puts $summary [format "%-28s %8.1f ps" "worst setup slack, SS" [sta::worst_slack -max]]
puts $summary [format "%-28s %8.1f ps" "worst hold slack, FF" [sta::worst_slack -min]]
puts $summary [format "%-28s %8d" "hold cells added" [expr {$hold_cells - $hold_cells_before}]]
puts $summary [format "%-28s %8d" instances [llength [$block getInsts]]]
close $summary

write_db $::env(ECO_OUT)
