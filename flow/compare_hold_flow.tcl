# ============================================================================
# compare_hold_flow.tcl -- top hold slack at FF as the ECO reads it
# ============================================================================

set flow   [file dirname [file normalize [info script]]]
set root   [file dirname $flow]
set script [file tail [info script]]
set started [clock milliseconds]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold compare: $name is not set"
    }
    return $::env($name)
}

proc input_file {path} {
    set path [file normalize $path]
    if {![file readable $path]} {
        error "hold compare: $path cannot be read"
    }
    return $path
}

proc plain {name} {
    string map {\\ ""} $name
}

# ============================================================================
# Inputs
# ============================================================================

set mode       [setting MODE]
set database   [input_file [setting DATABASE]]
set parasitics [input_file [setting SPEF]]
set out        [file normalize [setting OUT]]
set sdc        [file join $root constraints vdiv_top_$mode.sdc]
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
    set sdc $::env(SDC_FILE)
}
set sdc        [input_file $sdc]
set eco_script [input_file [file join $flow top_eco.tcl]]
set fast_view  [input_file [file join [setting LANE_DIR] vdiv_lane_ff.lib]]
file delete -force $out
file mkdir [file dirname $out]

# The corners script falls back to the lane's slow view when the fast one is
# missing, which would time the lanes' hold with slow arcs. The fast view is
# therefore required above.
source [file join $flow top_corners.tcl]
source [file join $flow checks.tcl]

read_db $database
set_top_wires

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each ECO mode writes its SPEF before it repairs, so a mode that adds cells
# leaves its own SPEF short of the new nets. A driver without loads needs no
# parasitics. Any other bare driver means the file does not fit the database.
read_spef $parasitics

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated} \
        $annotation -> unannotated names partial]} {
    error "hold compare: parasitic annotation not understood"
}
set bare {}
foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$pin ne "" && $net eq "NULL"} {
        continue
    }
    if {$net eq "" || [llength [sta::net_load_pins $net]]} {
        lappend bare $name
    }
}
if {[llength $bare] + $partial > 0} {
    error "hold compare: $parasitics does not fit $database, [llength $bare] loaded drivers bare\
        and $partial in part ([lrange $bare 0 4])"
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
cd $root
read_constraints $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Hold slack by endpoint
# ============================================================================

# A path end is not valid once another query has timed the design again, so
# each search is read out whole before anything else is asked.
proc hold_by_endpoint {} {
    set found [dict create]
    foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 10000000 \
            -endpoint_path_count 1] {
        set pin   [get_property $end endpoint]
        set name  [plain [get_full_name $pin]]
        set slack [expr {[$end slack] * 1e12}]
        if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
            dict set found $name [list $slack [plain [get_full_name [get_property $end startpoint]]] $pin]
        }
    }
    if {![dict size $found]} {
        error "hold compare: no hold path at the fast corner"
    }
    return $found
}

set plain_slack [hold_by_endpoint]

# ----------------------------------------------------------------------------
# Lane-fed uncertainty
# ----------------------------------------------------------------------------

# The registers behind the lane outputs are found by the ECO's own procedure,
# read from its script, so the set and the value follow any change there.
# On a repaired database it can find fewer registers than the ECO found on
# its input, since hold cells may now stand between a lane output and a
# register. Those registers are timed here with the common uncertainty.
set channel [open $eco_script]
set eco_text [read $channel]
close $channel

set start [string first "proc lane_fed_clock_pins " $eco_text]
if {$start < 0} {
    error "hold compare: $eco_script defines no lane_fed_clock_pins"
}
set body ""
foreach line [split [string range $eco_text $start end] \n] {
    append body $line \n
    if {[info complete $body]} {
        break
    }
}
eval $body

set settings [regexp -all -inline -line {^\s*set_clock_uncertainty -hold (\S+) \$lane_fed$} $eco_text]
if {[llength $settings] != 2 || ![string is double -strict [lindex $settings 1]]} {
    error "hold compare: $eco_script sets the lane-fed hold uncertainty [expr {[llength $settings] / 2}] times"
}
set lane_fed_ps [lindex $settings 1]

# The ECO sets the lane-fed extra outside shift only.
set shift_skip [regexp {if \{\$mode ne "shift"\} \{\s*\n\s*set lane_fed} $eco_text]

set lane_fed [lane_fed_clock_pins]
if {![llength $lane_fed]} {
    error "hold compare: no register takes a lane output"
}
if {!($shift_skip && $::env(MODE) eq "shift")} {
    set_clock_uncertainty -hold $lane_fed_ps $lane_fed
}
set lane_fed_cells [dict create]
foreach pin $lane_fed {
    dict set lane_fed_cells [plain [get_full_name [$pin instance]]] 1
}

set repaired_slack [hold_by_endpoint]

if {[lsort [dict keys $plain_slack]] ne [lsort [dict keys $repaired_slack]]} {
    error "hold compare: the lane-fed uncertainty changed the set of hold endpoints"
}

# ============================================================================
# Classes
# ============================================================================

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------

# A register's branch is the nearest clock gate on the way back from its
# clock pin, or the clock port. Buffers, inverters and delay cells are
# passed, and any other cell with more than one input names the branch.
set branch_of_net [dict create]

proc net_branch {net} {
    global branch_of_net
    set visited {}
    while {true} {
        set name [$net getName]
        if {[dict exists $branch_of_net $name]} {
            set branch [dict get $branch_of_net $name]
            break
        }
        lappend visited $name
        set branch ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set branch [$bterm getName]
            }
        }
        if {$branch ne ""} {
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "hold compare: clock net $name has no driver"
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[string match ICG* [[$inst getMaster] getName]] || [llength $inputs] != 1} {
            set branch [$inst getName]
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    set branch [plain $branch]
    foreach name $visited {
        dict set branch_of_net $name $branch
    }
    return $branch
}

proc cell_branch {cell} {
    set inst [sta::sta_to_db_inst $cell]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk} && [$iterm getNet] ne "NULL"} {
            return [net_branch [$iterm getNet]]
        }
    }
    error "hold compare: [get_full_name $cell] has no connected clock pin"
}

# ----------------------------------------------------------------------------
# Lane outputs and chain latches
# ----------------------------------------------------------------------------

proc is_lane_pin {name} {
    regexp {^u_lane\d+/} $name
}

proc is_latch {cell} {
    regexp {^D[HL]L} [get_property $cell ref_name]
}

set lane_outputs {}
foreach cell [get_cells -filter "ref_name == vdiv_lane"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        lappend lane_outputs $pin
    }
}
if {![llength $lane_outputs]} {
    error "hold compare: $database places no lane"
}

set lane_reached [dict create]
foreach pin [get_fanout -from $lane_outputs -endpoints_only -flat -trace_arcs enabled] {
    dict set lane_reached [plain [get_full_name $pin]] 1
}

# A latch is in a chain when its output reaches a scan input, a lane's
# scan_in, a scan_out port or another latch.
set chain_latches [dict create]
foreach cell [all_registers -level_sensitive -cells] {
    if {![is_latch $cell]} {
        continue
    }
    foreach end [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] \
            -endpoints_only -flat] {
        set name [plain [get_full_name $end]]
        if {[get_property $end is_port]} {
            set scan [string match scan_out* $name]
        } elseif {[is_lane_pin $name]} {
            set scan [string match */scan_in* $name]
        } else {
            set scan [expr {[get_property $end lib_pin_name] eq "SI" || [is_latch [$end instance]]}]
        }
        if {$scan} {
            dict set chain_latches [plain [get_full_name $cell]] 1
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Endpoint class
# ----------------------------------------------------------------------------

# A scan link stays inside its branch when every start in its fan-in is a
# register of the top on the capturing register's branch. A port, a lane or
# a register on another branch makes it a link between branches.
proc scan_class {pin} {
    set end_branch [cell_branch [$pin instance]]
    foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
        if {[get_property $start is_port] || [is_lane_pin [plain [get_full_name $start]]]} {
            return scan_between
        }
        if {[cell_branch [$start instance]] ne $end_branch} {
            return scan_between
        }
    }
    return scan_inside
}

proc endpoint_class {name pin} {
    if {[get_property $pin is_port]} {
        return output_port
    }
    if {[is_lane_pin $name]} {
        return lane_input
    }
    if {[dict exists $::lane_reached $name]} {
        return lane_output
    }
    set cell [$pin instance]
    set pin_name [get_property $pin lib_pin_name]
    set master [get_property $cell ref_name]
    if {([string match SDF* $master] && $pin_name eq "SI") ||
        ([is_latch $cell] && [dict exists $::chain_latches [plain [get_full_name $cell]]])} {
        return [scan_class $pin]
    }
    return functional
}

# ============================================================================
# Table
# ============================================================================

set channel [open $out.part w]
puts $channel "# $script: mode $mode at FF, database $database, parasitics $parasitics,\
    constraints $sdc, lane view $fast_view, lane-fed hold uncertainty $lane_fed_ps ps\
    on [llength $lane_fed] registers from $eco_script"
puts $channel [join {endpoint class slack_ps plain_slack_ps lane_fed start} \t]
set counts [dict create]
dict for {name found} $repaired_slack {
    lassign $found slack start pin
    set class [endpoint_class $name $pin]
    dict incr counts $class
    set fed 0
    if {![get_property $pin is_port] && ![is_lane_pin $name]} {
        set fed [dict exists $lane_fed_cells [plain [get_full_name [$pin instance]]]]
    }
    puts $channel [join [list $name $class [format %.2f $slack] \
        [format %.2f [lindex [dict get $plain_slack $name] 0]] $fed $start] \t]
}
close $channel
file rename -force $out.part $out

puts "hold compare: [dict size $repaired_slack] endpoints in mode $mode\
    ([join [lmap {class count} [lsort -stride 2 $counts] {string cat $class " " $count}] {, }]),\
    [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s, see $out"
