# ============================================================================
# eco_insert.tcl -- functional ECO cones into the routed top
# ============================================================================

source [file join [file dirname [info script]] top_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] top_chains.tcl]
source [file join [file dirname [info script]] eco_keep.tcl]

read_db $::env(ECO_START)
set_top_wires
set_routing_layers -signal M2-M7 -clock M2-M7
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set unit    [$block getDbUnitsPerMicron]

# Cones from the patched netlist: eco_changed, eco_added, eco_gates, eco_leaves
source $::env(ECO_PATCH)

# The stall flop stands beside the head of the writeback buffer, whose
# register drives wb_valid, so that the grant gains one short load.
set beside {u_wb_buffer.wb_stall u_wb_buffer.full[0]}

# Instance names as the database holds them
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
    return [string map {\\[ [ \\] ]} [regsub {\$.*$} $name ""]]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc fill_cell {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# ============================================================================
# Start state
# ============================================================================

set start_cells [dict create]
set registers   [dict create]
foreach inst [$block getInsts] {
    if {[fill_cell $inst]} {
        continue
    }
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
    if {[[$inst getMaster] isSequential]} {
        dict set registers [plain_name [$inst getName]] $inst
    }
}
puts "eco: [dict size $start_cells] start cells, [dict size $registers] registers"

global_route -start_incremental

# ============================================================================
# New registers and gates
# ============================================================================

set counter 0
proc new_net {} {
    global block counter
    return [odb::dbNet_create $block eco_net_[incr counter]]
}

# Nets of the patch by name
set nets [dict create]
proc patch_net {name} {
    global nets
    if {![dict exists $nets $name]} {
        dict set nets $name [new_net]
    }
    return [dict get $nets $name]
}

set new_cells {}
set added_registers [dict create]
foreach entry $eco_added {
    lassign $entry name full_name master pins
    if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_.*)$} $master -> edge drive flavour]} {
        error "eco: $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDF${edge}${drive}_$flavour] [db_name $full_name]]
    dict set added_registers $name $inst
    dict set registers $name $inst
    lappend new_cells $inst
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [patch_net $net]
    }
}

set gate_count 0
foreach entry $eco_gates {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_cell_[incr gate_count]]
    lappend new_cells $inst
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [patch_net $net]
    }
}

# ============================================================================
# Changed registers
# ============================================================================

# The old data nets are kept for the sweep below.
set old_nets {}
set changed_registers {}
foreach entry $eco_changed {
    lassign $entry name pins
    if {![dict exists $registers $name]} {
        error "eco: changed register $name is not in the database"
    }
    set inst [dict get $registers $name]
    lappend changed_registers $inst
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect [patch_net $net]
    }
}

# ============================================================================
# Leaves
# ============================================================================

# A leaf net of the patch is merged into the database net of the register,
# port or lane pin that drives it. Buffers that repair put behind that
# driver carry the same signal, so each load joins the nearest of those nets
# once the new cells have a place.
proc equal_nets {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUFx* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && $output ni $found} {
                lappend found $output
                lappend queue $output
            }
        }
    }
    return $found
}

set leaf_roots [dict create]
set leaf_of    [dict create]
set ties {}
foreach entry $eco_leaves {
    lassign $entry net kind reference pin

    # A new register's output is a net of the patch already.
    if {$kind eq "register" && [dict exists $added_registers $reference]} {
        continue
    }
    switch $kind {
        register {
            if {![dict exists $registers $reference]} {
                error "eco: leaf register $reference is not in the database"
            }
            set iterm [[dict get $registers $reference] findITerm $pin]
            set root [$iterm getNet]
            if {$root eq "NULL"} {
                set root [new_net]
                $iterm connect $root
            }
        }
        port {
            set root [[$block findBTerm $reference] getNet]
        }
        block {
            set root [[[$block findInst $reference] findITerm $pin] getNet]
        }
        constant {
            set master [expr {$reference eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
            set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_[llength $ties]]
            lappend ties $tie
            lappend new_cells $tie
            set root [new_net]
            [$tie findITerm [expr {$reference eq "1" ? "H" : "L"}]] connect $root
        }
    }
    if {[dict exists $nets $net]} {
        set patch [dict get $nets $net]
        dict set leaf_roots $net [list $root $patch]
        dict set leaf_of [$patch getName] $root
    }
}

# ============================================================================
# Places
# ============================================================================

# Each new cell goes to the mean of its connections, the start cells fixed.
# The stall flop and the gates of its data cone stand at the buffer head, so
# that the grant's new load hangs on a short wire: spread away from the head
# they added a 30 um branch to a grant net, which cost the grant's paths
# 27 ps at SS. Legalization then finds free sites near these points.
set fixed [dict create]
lassign $beside stall_name head_name
set head_point [center [dict get $registers $head_name]]
set queue [list [dict get $added_registers $stall_name]]
while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    if {[dict exists $fixed $inst]} {
        continue
    }
    dict set fixed $inst $head_point
    set data [expr {[dict exists $added_registers $stall_name] && $inst eq [dict get $added_registers $stall_name]
                    ? [list [$inst findITerm D]] : [$inst getITerms]}]
    foreach iterm $data {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [net_driver [$iterm getNet]]
        if {$driver ne "" && [lsearch -exact $new_cells [$driver getInst]] >= 0
            && ![[[$driver getInst] getMaster] isSequential]} {
            lappend queue [$driver getInst]
        }
    }
}
puts "eco: [dict size $fixed] cells held at the buffer head"

proc connection_points {inst} {
    global position leaf_of
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set nets [list $net]
        if {[dict exists $leaf_of [$net getName]]} {
            lappend nets [dict get $leaf_of [$net getName]]
        }
        foreach one $nets {
            foreach other [$one getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $position $other_inst]} {
                    lappend points [dict get $position $other_inst]
                } elseif {[$other_inst isPlaced]} {
                    lappend points [center $other_inst]
                }
            }
        }
    }
    return $points
}

set position [dict create]
set die [$block getDieArea]
set middle [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
foreach inst $new_cells {
    dict set position $inst $middle
}
dict for {inst point} $fixed {
    dict set position $inst $point
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $fixed $inst]} {
            continue
        }
        set points [connection_points $inst]
        if {[llength $points] == 0} {
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set position $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

# Each leaf load joins the nearest net of its driver's buffers.
set merged 0
dict for {name pair} $leaf_roots {
    lassign $pair root patch
    set choices [equal_nets $root]
    foreach iterm [$patch getITerms] {
        set load [$iterm getInst]
        set point [expr {[dict exists $position $load] ? [dict get $position $load] : [center $load]}]
        set best $root
        set best_distance ""
        foreach choice $choices {
            set driver [net_driver $choice]
            if {$driver eq ""} {
                continue
            }
            set gap [distance $point [center [$driver getInst]]]
            if {$best_distance eq "" || $gap < $best_distance} {
                set best $choice
                set best_distance $gap
            }
        }
        $iterm disconnect
        $iterm connect $best
        incr merged
    }
    odb::dbNet_destroy $patch
}
puts "eco: $merged loads joined [dict size $leaf_roots] leaf signals"

# The rows are free of fill while the new cells are legalized, and are
# filled again after routing's repair.
set fill_before 0
foreach inst [$block getInsts] {
    incr fill_before [fill_cell $inst]
}
remove_fillers

foreach inst $new_cells {
    lassign [dict get $position $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Start cells are locked while the new cells are placed. The points above
# put a whole cone at one spot, so the placer first spreads the new cells
# over the free sites round it, and legalization follows.
proc lock_start_cells {lock} {
    global block start_cells
    dict for {name status} $start_cells {
        [$block findInst $name] setPlacementStatus [expr {$lock ? "LOCKED" : $status}]
    }
}
lock_start_cells 1
foreach inst [dict keys $fixed] {
    $inst setPlacementStatus LOCKED
}
global_placement -skip_initial_place -incremental -density 0.95 -skip_io
foreach inst [dict keys $fixed] {
    $inst setPlacementStatus PLACED
}
detailed_placement
lock_start_cells 0
check_placement -verbose

set moved {}
foreach inst $new_cells {
    lappend moved [expr {double([distance [$inst getLocation] [dict get $position $inst]]) / $unit}]
}
set legalization_most [tcl::mathfunc::max {*}$moved]
set legalization_mean [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}]
puts [format "eco: legalization moved new cells by %.1f um at most, %.1f um on average" \
    $legalization_most $legalization_mean]

# ============================================================================
# Old cones
# ============================================================================

# Gates whose outputs load nothing are removed, back from the old data nets.
set removed {}
set shortened [dict create]
set queue $old_nets
while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_sinks $net] > 0} {
        continue
    }
    set driver [net_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            continue
        }
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
                && [net_sinks [$iterm getNet]] > 0} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getNet] getName]
                dict set shortened [[$iterm getNet] getName] 1
            }
        }
        lappend removed [list [$inst getName] [$master getName]]
        dict unset start_cells [$inst getName]
        odb::dbInst_destroy $inst
        lappend queue {*}$inputs
    }
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed] gates of the old cones removed"

# ============================================================================
# Clock and scan enable
# ============================================================================

# A clock pin is ungated when only buffers and inverters stand between it
# and the clk port.
proc ungated {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [dict exists $start_cells [$inst getName]]
        && [ungated [$inst findITerm CLK]]} {
        lappend scan_flops $inst
    }
}

proc nearest_flop {inst} {
    global scan_flops
    set best ""
    set best_distance ""
    set point [center $inst]
    foreach flop $scan_flops {
        set gap [distance $point [center $flop]]
        if {$best_distance eq "" || $gap < $best_distance} {
            set best $flop
            set best_distance $gap
        }
    }
    return $best
}

set clock_nets [dict create]
dict for {name inst} $added_registers {
    set neighbour [nearest_flop $inst]
    set clock [[$neighbour findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    dict set clock_nets [$clock getName] 1
}
puts "eco: [dict size $added_registers] flops on [dict size $clock_nets] leaf clock nets"

# ============================================================================
# Scan stitching
# ============================================================================

# Links between two clk flops of the frozen chains, from their report. Each
# new flop takes the place in a link that lengthens it least, on a chain
# that is not already the longest, so that the chains stay even.
set links {}
set lengths [lrepeat 8 0]
set chain -1
set channel [open $::env(ECO_START_CHAINS)]
set previous {}
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+)$} $line -> chain]} {
        set previous {}
        continue
    }
    if {![regexp {^\s+(port|flop|latch|lane)\s+(\S+)\s+(\S*)\s+[-0-9.]+\s+[-0-9.]+} $line -> kind name clock]} {
        continue
    }
    if {$kind eq "flop"} {
        lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    }
    if {$kind eq "flop" && [lindex $previous 0] eq "flop" && $clock eq "clk" && [lindex $previous 2] eq "clk"} {
        lappend links [list $chain [lindex $previous 1] $name]
    }
    set previous [list $kind $name $clock]
}
close $channel
if {[llength $links] == 0} {
    error "eco: no flop-to-flop links read from $::env(ECO_START_CHAINS)"
}

proc pin_point {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set limit [expr {30.0 * $unit}]
set stitched 0
dict for {name inst} $added_registers {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set best ""
    set best_cost ""
    set index 0
    foreach link $links {
        lassign $link chain from to
        set from_inst [$block findInst $from]
        set to_inst   [$block findInst $to]
        set in_hop  [distance [pin_point $from_inst QN] [pin_point $inst SI]]
        set out_hop [distance [pin_point $inst QN] [pin_point $to_inst SI]]
        if {$in_hop <= $limit && $out_hop <= $limit && [lindex $lengths $chain] <= $shortest + 8} {
            set cost [expr {$in_hop + $out_hop - [distance [pin_point $from_inst QN] [pin_point $to_inst SI]]}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "eco: no scan link within reach of $name"
    }
    lassign [lindex $links $best] chain from to
    set to_inst [$block findInst $to]
    set link_net [[$to_inst findITerm SI] getNet]
    [$to_inst findITerm SI] disconnect
    [$inst findITerm SI] connect $link_net
    [$to_inst findITerm SI] connect [[$inst findITerm QN] getNet]
    set links [lreplace $links $best $best [list $chain $from [$inst getName]] [list $chain [$inst getName] $to]]
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    incr stitched
}
puts "eco: $stitched flops stitched, top flops per chain [join $lengths /]"

check_scan_chains $reports/7_1_scan_chains.rpt

# ============================================================================
# Repair of the new cells
# ============================================================================

# Only new cells are sized, and only nets that join a new cell are buffered,
# so that every start cell keeps its master and place and no start path is
# padded. The counter's carry chain is as deep as the frozen counters',
# which the flow's repair closed.
set added [dict create]
foreach inst $new_cells {
    dict set added [$inst getName] 1
}
estimate_parasitics -placement
keep_start_cells 1
keep_start_nets 1
repair_design
repair_timing -setup -setup_margin $setup_guard
keep_start_nets 0
keep_grant_root
keep_start_cells 0
lock_start_cells 1
detailed_placement
lock_start_cells 0

# ============================================================================
# Global route of the changed nets
# ============================================================================

global_connect
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $start_cells [$inst getName]]} {
            odb::dbWire_destroy $wire
            incr touched
            break
        }
    }
}
dict for {name flag} $shortened {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: wires of $touched changed nets taken out"
global_route -end_incremental -congestion_report_file $reports/7_1_congestion.rpt

# ============================================================================
# Timing on global routes
# ============================================================================

# The insertion is judged here, ahead of detailed routing: the new paths on
# the global routes' estimates, and the worst slack of the whole top.
estimate_parasitics -global_routing
set new_ends {}
dict for {name inst} $added_registers {
    lappend new_ends [get_pins [$inst getName]/D]
}
foreach inst $changed_registers {
    lappend new_ends [get_pins [$inst getName]/D]
}
report_checks -path_delay max -corner slow -to $new_ends -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/7_1_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/7_1_hold.rpt

# ============================================================================
# Report and database
# ============================================================================

set report [open $reports/7_1_insert.rpt w]
puts $report [format "%-32s %6d" "registers added" [dict size $added_registers]]
puts $report [format "%-32s %6d" "registers changed" [llength $changed_registers]]
puts $report [format "%-32s %6d" "gates added" [expr {$gate_count + [llength $ties]}]]
puts $report [format "%-32s %6d" "gates removed" [llength $removed]]
puts $report [format "%-32s %6d" "fill cells taken out" $fill_before]
puts $report [format "%-32s %6d" "leaf clock nets with new sinks" [dict size $clock_nets]]
puts $report [format "%-32s %6d" "nets with wires taken out" $touched]
puts $report [format "%-32s %6.1f um" "legalization, most" $legalization_most]
puts $report [format "%-32s %6.1f um" "legalization, mean" $legalization_mean]
puts $report [format "%-32s %6.1f ps" "worst setup slack, SS" [sta::worst_slack -max]]
set new_slack [tcl::mathfunc::min {*}[lmap pin $new_ends {get_property $pin slack_max}]]
puts $report [format "%-32s %6.1f ps" "worst setup slack, new ends" $new_slack]
puts $report [format "%-32s %6.1f ps" "worst hold slack, FF" [sta::worst_slack -min]]
foreach entry $removed {
    puts $report "removed  [lindex $entry 0]  [lindex $entry 1]"
}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![fill_cell $inst]} {
        puts $report "added    [$inst getName]  [[$inst getMaster] getName]"
    }
}
dict for {name inst} $added_registers {
    puts $report "sink     [$inst getName]  [[[$inst findITerm CLK] getNet] getName]"
}
close $report

write_db $::env(BUILD_DIR)/7_1_insert.odb
