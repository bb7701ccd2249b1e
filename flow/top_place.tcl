# ============================================================================
# top_place.tcl -- top repair, legal placement and setup report
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] top_chains.tcl]

read_liberty $::env(LANE_DIR)/vdiv_lane_ss.lib
read_db $::env(BUILD_DIR)/3_2_stitch.odb
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set_kit_wires
set_routing_layers -signal M2-M7 -clock M2-M7
read_constraints $::env(SDC_FILE)

set reports $::env(BUILD_DIR)/reports

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout repair
# ----------------------------------------------------------------------------

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL *_ASAP7_75t_R}

# Every port that switches meets a buffer before any logic.
buffer_ports

# ----------------------------------------------------------------------------
# Shared operand fields
# ----------------------------------------------------------------------------

# opnd_valid, opnd_tag and opnd_group reach every lane from the middle of the
# north edge and have the least setup margin of the lanes' inputs. Left to
# repair, their buffering took four to seven repeaters to the far lane from
# one placement to the next. Each gets a fixed repeater chain each way along
# the strip, one repeater above each lane pin, and its nets are kept.
proc lane_pin {lane name} {
    set iterm [[[ord::get_db_block] findInst u_lane$lane] findITerm $name]
    if {$iterm eq "NULL"} {
        error "place: u_lane$lane has no pin $name"
    }
    return $iterm
}

proc net_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
            lappend found {*}[net_buffers [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set trunk_y [expr {[[[[ord::get_db_block] findInst u_lane0] getBBox] yMax] / double($dbu)}]
set trunk_nets 0
create_ndr -name opnd_trunk -width *2 -spacing *2
foreach port [lsort [get_ports {opnd_valid opnd_tag[*] opnd_group[*]}]] {
    set name [get_full_name $port]
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [net_buffers [$bterm getNet]]
    if {[llength $old] > 0} {
        remove_buffers $old
    }
    set kept {}

    # From the far lane inward: a repeater above lane 6 drives lanes 6 and 7,
    # one above lane 5 drives lane 5 and the first, and so on to the middle.
    foreach chain {{6 7 5 4} {1 0 2 3}} {
        lassign $chain near far
        set loads [list [lane_pin $near $name] [lane_pin $far $name]]
        foreach lane [concat $near [lrange $chain 2 end]] {
            set pin [lane_pin $lane $name]
            set box [$pin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            if {$lane != $near} {
                lappend loads $pin
            }
            set pins [lmap iterm $loads {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
            set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins \
                -location [list $x [expr {$trunk_y + 2.5}]] -buffer_name opnd_trunk -net_name opnd_trunk]
            set inst [sta::sta_to_db_inst $buffer]
            lappend kept [[$inst findITerm Y] getNet]
            set loads [list [$inst findITerm A]]
        }
    }

    # Loads in the top take a buffer of their own beside the port, so that the
    # port's buffer drives the two chains alone.
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set others {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {![string match opnd_trunk* [[$iterm getInst] getName]]} {
            lappend others [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $others] > 0} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $others \
            -location [list $port_x [expr {$trunk_y + 17.0}]] -buffer_name opnd_local -net_name opnd_local
    }
    set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [[$bterm getNet] getName] \
        -location [list $port_x [expr {$trunk_y + 20.0}]] -buffer_name opnd_input -net_name opnd_input]
    set inst [sta::sta_to_db_inst $buffer]
    lappend kept [$bterm getNet] [[$inst findITerm Y] getNet]
    foreach net $kept {
        $net setDoNotTouch 1
        assign_ndr -ndr opnd_trunk -net [$net getName]
    }
    incr trunk_nets
}
puts "place: $trunk_nets shared operand fields on repeater chains"

estimate_parasitics -placement
repair_design
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies {VDD VSS} placed
check_scan_chains $::env(BUILD_DIR)/reports/3_place_scan_chains.rpt

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

write_db  $::env(BUILD_DIR)/3_place.odb
write_def $::env(BUILD_DIR)/3_place.def

# ----------------------------------------------------------------------------
# Setup at SS in func
# ----------------------------------------------------------------------------

# The functional mode adds its case analysis to the same budgets.
read_constraints $::env(REPORT_SDC_FILE)
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/3_place_setup.rpt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format end \
    -digits 3 > $reports/3_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
    > $reports/3_place_electrical.rpt

# Utilization of cells, taps and macros over the core
set block [ord::get_db_block]
set placed_area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set placed_area [expr {$placed_area + double([$box getDX]) * [$box getDY]}]
    if {[string match "*_ASAP7_75t_SL" [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set die  [$block getDieArea]

set summary [open $reports/3_place_summary.rpt w]
puts $summary [format "%-24s %.3f x %.3f um" outline \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $summary [format "%-24s %.1f %%" utilization [expr {100.0 * $placed_area / [$core area]}]]
puts $summary [format "%-24s %.1f ps" "worst setup slack" [sta::worst_slack -max]]
puts $summary [format "%-24s %.1f ps" "total negative slack" [sta::total_negative_slack -max]]
puts $summary [format "%-24s %d" instances [llength [$block getInsts]]]
puts $summary [format "%-24s %d" "SLVT instances" $slvt]
close $summary
