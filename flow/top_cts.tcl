# ============================================================================
# top_cts.tcl -- top clock trees and setup repair at SS
# ============================================================================

source [file join [file dirname [info script]] top_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] top_chains.tcl]
source [file join [file dirname [info script]] scan_runs.tcl]

read_db $::env(BUILD_DIR)/3_place.odb
set_top_wires
set_routing_layers -signal M2-M7 -clock M2-M7
read_constraints $::env(SDC_FILE)

set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# ============================================================================
# Clock trees
# ============================================================================

# Each clock gate stands among the registers it clocks, so that its branch
# leaves the tree beside its registers' neighbours on other branches.
set dbu [$block getDbUnitsPerMicron]
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst isFixed]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set x 0.0
    set y 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr sinks
    }
    if {$sinks == 0} {
        continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round($x / $sinks - [$master getWidth] / 2.0)}] \
                      [expr {round($y / $sinks - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    incr gates_moved
}
hold_scan_places 1
detailed_placement
hold_scan_places 0
puts "cts: $gates_moved clock gates moved to their registers' centre"

# The trunk runs on M5 and M6 along the strip, far below the platform's
# clock wire estimate of 51 ohm/um.
set_wire_rc -clock -layer M5

# The lanes are sinks of the clk tree with their own insertion delay, which
# their Liberty gives as max_clock_tree_path, so the top's registers are
# balanced against the lanes' flops. Skew is bounded, or the tree builder
# spends it on timing, and the bound keeps the port registers well inside
# sign-off's window.
set clock_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf  BUFx16f_ASAP7_75t_L \
    -buf_list  $clock_cells \
    -max_skew  30 \
    -max_slew  60

# A clock of ten registers or fewer may be left without a buffer, which
# sign-off fails, so each clock net that a port drives straight into
# registers gets one.
foreach clock_port {clk reg_clk tck} {
    set net [[$block findBTerm $clock_port] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 1} {
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $clock_port \
            -buffer_name ${clock_port}_root -net_name ${clock_port}_root
        puts "cts: $clock_port drove $loads pins, buffered"
    }
}
global_connect

# ============================================================================
# Budgets against the built tree
# ============================================================================

# Port budgets count from the registers' mean clock arrival, which the SDC
# reads only once the tree stands.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# reg_clk in step with clk
# ----------------------------------------------------------------------------

# In shift the tester drives clk and reg_clk in phase, and the register
# port's crossings are then timed as synchronous paths. The small reg_clk
# tree would clock its flops some 300 ps before the clk registers, so delay
# cells at its root bring its mean late arrival at SS to within 20 ps of
# clk's. Outside shift the crossings carry no hold check, and the port
# budgets follow each clock's own mean.
proc mean_late_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match {u_lane[0-7]/*} [get_full_name $pin]]} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

set gap [expr {[mean_late_arrival clk] - [mean_late_arrival reg_clk]}]
puts [format "cts: reg_clk arrives %.1f ps before clk" $gap]
for {set delay 1} {$gap > 20.0 && $delay <= 40} {incr delay} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net reg_clk \
        -buffer_name reg_clk_delay$delay -net_name reg_clk_delay$delay
    estimate_parasitics -placement
    set gap [expr {[mean_late_arrival clk] - [mean_late_arrival reg_clk]}]
}
puts [format "cts: %d delay cells on reg_clk, which now arrives %.1f ps before clk" [expr {$delay - 1}] $gap]
hold_scan_places 1
detailed_placement
hold_scan_places 0
global_connect
estimate_parasitics -placement


# Scan runs by clock leaf, latest first, where the links stay short. A link
# that the tree still leaves over scan_run_threshold ps apart at SS, about
# 4 ps at FF, where the scan check allows 7, gets a lockup latch, and so
# does every link between leaves of the ungated tree, 10 to 15 levels deep.
set scan_run_threshold 8.0
order_scan_runs 8 26.0
latch_wide_links 8 $scan_run_threshold 1
hold_scan_places 1
foreach inst [$block getInsts] {
    if {[string match *_skew_lockup* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
hold_scan_places 0
estimate_parasitics -placement

report_clock_latency -include_internal_latency -digits 1 > $reports/4_cts_latency.rpt
report_clock_skew -setup -digits 1 >> $reports/4_cts_latency.rpt
report_clock_skew -hold -digits 1 >> $reports/4_cts_latency.rpt

# ============================================================================
# Repair, setup at SS
# ============================================================================

keep_grant_root
hold_scan_places 1
repair_design
repair_timing -setup -setup_margin $setup_guard -skip_pin_swap
hold_scan_places 0

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ============================================================================
# Checks, reports and database
# ============================================================================

check_macros
check_supplies {VDD VSS} placed
check_scan_chains $reports/4_cts_scan_chains.rpt

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $reports/4_cts_electrical.rpt

set summary [open $reports/4_cts_summary.rpt w]
puts $summary [format "%-28s %8.1f ps" "worst setup slack, SS" [sta::worst_slack -max]]
puts $summary [format "%-28s %8.1f ps" "total negative slack, SS" [sta::total_negative_slack -max]]
puts $summary [format "%-28s %8.1f ps" "worst hold slack, FF" [sta::worst_slack -min]]
puts $summary [format "%-28s %8.1f ps" "total hold violation, FF" [sta::total_negative_slack -min]]
puts $summary [format "%-28s %8d" instances [llength [$block getInsts]]]
close $summary

write_db $::env(BUILD_DIR)/4_cts.odb
