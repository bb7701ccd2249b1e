# ============================================================================
# top_global_route.tcl -- top global route and repair on its wires
# ============================================================================

source [file join [file dirname [info script]] top_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] top_chains.tcl]

read_db $::env(BUILD_DIR)/4_cts.odb
set_top_wires
set_routing_layers -signal M2-M7 -clock M2-M7
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

# ============================================================================
# Global route
# ============================================================================

set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# ============================================================================
# Repair on global routes
# ============================================================================

# ----------------------------------------------------------------------------
# Register port crossings in shift
# ----------------------------------------------------------------------------

# In shift the tester drives clk and reg_clk in phase, and the register
# port's crossings carry a hold check that the flow's constraints leave out.
# The two trees share no cells, so the derates on their latency take some
# 45 ps of each crossing's hold. Each register whose output crosses to the
# other clock gets a delay cell, which the repairs keep.
proc crossing_registers {} {
    set found {}
    foreach pin [all_registers -clock reg_clk -data_pins] {
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {[get_property $start is_port]} {
                continue
            }
            set register [get_cells -of_objects $start]
            if {[get_full_name $register] in $::clk_registers} {
                dict set found [get_full_name $register] 1
            }
        }
    }
    foreach pin [all_registers -clock reg_clk -output_pins] {
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
            set register [get_cells -of_objects $end]
            if {[get_full_name $register] in $::clk_registers} {
                dict set found [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
    }
    return [dict keys $found]
}

set clk_registers [lmap cell [all_registers -clock clk -cells] {get_full_name $cell}]
estimate_parasitics -global_routing
set delayed 0
foreach register [crossing_registers] {
    set output [get_pins -quiet $register/QN]
    if {$output eq ""} {
        continue
    }
    set net [get_full_name [get_nets -of_objects $output]]
    set cell [insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net $net \
        -buffer_name crossing_delay[incr delayed] -net_name crossing_delay$delayed]
    set_dont_touch $cell
}
puts "grt: $delayed crossing registers delayed"

# Hold at the lanes' operand pins is left to the routed repair. The
# estimates lengthen the long drops to the lanes' clock pins more than the
# top's own tree (about 60 ps against 44 at FF), so they overstate that
# hold, and the repairs here, setup repair's own hold pass included,
# buffered some 1,100 operand bits that extraction put 15 to 20 ps clear.
set_false_path -hold -to [get_pins u_lane*/opnd_*]

keep_grant_root
estimate_parasitics -global_routing
hold_scan_places 1
repair_design
repair_timing -setup -setup_margin $setup_guard -skip_pin_swap
recover_lvt 80
set_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -setup_margin $setup_guard -skip_pin_swap
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $dont_use_cells

# Hold buffers may use the kit's delay cells, which the general bar on
# fractional drives takes away. The grant's cone is kept meanwhile, so that
# the grant's short paths to the nearest registers are mended next to those
# registers and not on the branches that also reach the far ones. The
# estimates put the clock some 25% later than extraction does, and so
# overstate hold, so only ends that miss are mended here and the guard band
# is left to the routed repair.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
keep_grant_cone 1
repair_timing -hold -hold_margin 0 -setup_margin $setup_guard {*}$hold_repair_args
keep_grant_cone 0
keep_grant_root
hold_scan_places 0
unset_path_exceptions -hold -to [get_pins u_lane*/opnd_*]
set_dont_use {HB*xp67_ASAP7_75t_L}
detailed_placement

# Decap cells fill the rows ahead of detailed routing, which then routes
# around their metal. Fillers close what they leave.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
global_connect

# The cells that repair moved or added are routed again.
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# ============================================================================
# Checks, reports and database
# ============================================================================

check_macros
check_supplies {VDD VSS} placed
check_scan_chains $reports/5_1_scan_chains.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/5_1_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/5_1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $reports/5_1_electrical.rpt

set summary [open $reports/5_1_summary.rpt w]
puts $summary [format "%-28s %8.1f ps" "worst setup slack, SS" [sta::worst_slack -max]]
puts $summary [format "%-28s %8.1f ps" "total negative slack, SS" [sta::total_negative_slack -max]]
puts $summary [format "%-28s %8.1f ps" "worst hold slack, FF" [sta::worst_slack -min]]
puts $summary [format "%-28s %8.1f ps" "total hold violation, FF" [sta::total_negative_slack -min]]
puts $summary [format "%-28s %8d" instances [llength [$block getInsts]]]
close $summary

write_db $::env(BUILD_DIR)/5_1_global_route.odb
