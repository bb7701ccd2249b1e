# ============================================================================
# lane_cts.tcl -- lane clock tree and timing repair at SS and FF
# ============================================================================

source [file join [file dirname [info script]] lane_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] scan_runs.tcl]

read_corner_views {slow fast}
read_db $::env(BUILD_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_kit_wires
set_routing_layers -signal M2-M6 -clock M2-M6
read_constraints $::env(SDC_FILE)

set reports $::env(BUILD_DIR)/reports

# ============================================================================
# Port buffers
# ============================================================================

# Sign-off wants a buffer, an inverter or a register at each switching port.
# The lane number's ports reach logic and the scan outputs come straight from
# the lockup latches, so such ports get a buffer here.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set clock_ports [lmap source [get_property [get_clocks *] sources] {get_full_name $source}]

proc buffer_bare_ports {block clock_ports} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            if {![regexp {^(SDF|DFF|BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {$bare} {
            insert_buffer -net [get_nets [escaped [$net getName]]] -buffer_cell BUFx2_ASAP7_75t_L \
                -buffer_name port_buffer -net_name port_net
            puts "cts: buffer at port [$bterm getName]"
        }
    }
    global_connect
}

buffer_bare_ports $block $clock_ports

# ============================================================================
# Clock tree
# ============================================================================

# ----------------------------------------------------------------------------
# Bank clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the banks a branch of their own, clocked well
# ahead of the registers. Their clock pins are taken off while the tree is
# built and then joined to the register tree near them. A bank clock behind
# its own clock gate stays on the gate, and the gate's clock pin is taken
# off in its place.
set bank_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} {
            continue
        }
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match "ICG*" [[[$driver getInst] getMaster] getName]]} {
            set iterm [[$driver getInst] findITerm CLK]
        }
        if {[lsearch -exact [lmap entry $bank_clocks {lindex $entry 0}] $iterm] >= 0} {
            continue
        }
        lappend bank_clocks [list $iterm $inst]
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, where the tree is routed, not with the
# platform's clock value, which is three times as resistive.
set_wire_rc -clock -layer M5

# Leaves are sized to sign-off's clock-pin slew limit of 60 ps and drive up
# to 40 registers, where the builder on its own aims at 36 ps and leaves of
# about 24 (320 leaf buffers in revision 2.0, 230 so).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list $clock_buffers \
    -max_skew 30 \
    -max_slew 60 \
    -sink_clustering_enable \
    -sink_clustering_size 40

# ----------------------------------------------------------------------------
# Bank clock pins onto the register tree
# ----------------------------------------------------------------------------

# A leaf counts if the way back from its driver to the clock port passes
# buffers and inverters alone, so that no clock gate stands before it.
proc ungated_leaf {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV)} [$master getName]]} {
            return 0
        }
        set net ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            return 0
        }
    }
    return 1
}

set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DLL)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ni $leaves && [$net getFirstOutput] ne "NULL" && [ungated_leaf $net]} {
        lappend leaves $net
    }
}

# Each bank gets a buffer of its own, of the nearest leaf's cell, on the net
# that feeds that leaf's parent. The bank then takes its clock with the
# earliest registers, which leaves its 50 ps of input hold less to pad,
# without loading a leaf of registers. A bank's clock gates stand in that
# buffer's place, sized up to drive the macro's 25 fF clock pin within its
# slew limit, so the macro keeps the same arrival behind its gate.
set bank_gate_cell ICGx4_ASAP7_75t_L
set bank_buffers {}
foreach entry $bank_clocks {
    lassign $entry iterm bank
    set gated [expr {[$iterm getInst] ne $bank}]
    if {[dict exists $bank_buffers $bank]} {
        set source [dict get $bank_buffers $bank]
        if {$gated} {
            [$iterm getInst] swapMaster [[ord::get_db] findMaster $bank_gate_cell]
            [[$iterm getInst] findITerm CLK] connect $source
        } else {
            $iterm connect $source
        }
        continue
    }
    set box [$iterm getBBox]
    set best ""
    set best_distance 0
    foreach net $leaves {
        set driver [[[$net getFirstOutput] getInst] getBBox]
        set distance [expr {abs([$driver xMin] - [$box xMin]) + abs([$driver yMin] - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf for [$bank getName]"
    }

    set leaf_buffer [[$best getFirstOutput] getInst]
    set master [$leaf_buffer getMaster]
    set source [[$leaf_buffer findITerm A] getNet]
    set parent [$source getFirstOutput]
    if {$parent ne "NULL" && [string match "BUF*" [[[$parent getInst] getMaster] getName]]} {
        set source [[[$parent getInst] findITerm A] getNet]
    }
    if {$gated} {
        set gate [$iterm getInst]
        $gate swapMaster [[ord::get_db] findMaster $bank_gate_cell]
        [$gate findITerm CLK] connect $source
        dict set bank_buffers $bank $source
        puts [format "cts: %s gated by %s on %s beside %s, %.1f um away" [$bank getName] [$gate getName] \
            [$source getName] [$leaf_buffer getName] [expr {double($best_distance) / $dbu}]]
        continue
    }
    set name "clkbuf_bank_[llength [dict keys $bank_buffers]]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} {
            $buffer_pin connect $source
        } elseif {[$buffer_pin isOutputSignal]} {
            $buffer_pin connect $net
        }
    }
    $buffer setLocation [expr {[$box xMax] + round(1.0 * $dbu)}] [$box yMin]
    $buffer setPlacementStatus PLACED
    $iterm connect $net
    dict set bank_buffers $bank $net
    puts [format "cts: %s clocked by %s beside %s, %.1f um away" [$bank getName] $name \
        [$leaf_buffer getName] [expr {double($best_distance) / $dbu}]]
}
global_connect

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan runs by clock leaf, latest first. A link that the tree still leaves
# over scan_run_threshold ps apart at SS, about 4 ps at FF, where the scan
# check allows 7, gets a lockup latch.
set scan_run_threshold 8.0
order_scan_runs 8
latch_wide_links 8 $scan_run_threshold
estimate_parasitics -placement

report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_clock_latency -digits 1 >> $reports/4_cts_skew.rpt
report_worst_slack -max -digits 1 > $reports/4_cts_before_repair.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts_before_repair.rpt
report_tns -digits 1 >> $reports/4_cts_before_repair.rpt

# ============================================================================
# Timing repair
# ============================================================================

# SLVT is allowed here alone. Hold repair may also take the LVT delay cells,
# which the platform's bar on *xp* cells would keep out, and pads ends at FF
# to 10 ps, which the repair after global routing checks again.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
repair_design
repair_timing -setup -setup_margin 10
unset_dont_use {HB*_ASAP7_75t_L}
repair_timing -hold -hold_margin 10
global_connect

# Setup repair may take out a port buffer whose own load is small (lane_id
# at 1.111 ns), and sign-off wants one at every port.
buffer_bare_ports $block $clock_ports

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies {VDD VSS} placed

# ----------------------------------------------------------------------------
# Database and reports
# ----------------------------------------------------------------------------

write_db $::env(BUILD_DIR)/4_cts.odb

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/4_cts_slack.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts_slack.rpt
report_tns -digits 1 >> $reports/4_cts_slack.rpt
report_clock_skew -digits 1 >> $reports/4_cts_slack.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/4_cts_hold.rpt
