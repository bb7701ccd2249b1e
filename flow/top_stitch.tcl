# ============================================================================
# top_stitch.tcl -- top scan chains stitched by placement
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] top_chains.tcl]

read_liberty $::env(LANE_DIR)/vdiv_lane_ss.lib
read_db $::env(BUILD_DIR)/3_1_global_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set lane_master [$db findMaster vdiv_lane]
set lanes {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $lane_master} {
        lappend lanes [list [$inst getName] $inst]
    }
}
set lanes [lmap entry [lsort -dictionary -index 0 $lanes] {lindex $entry 1}]
set first_lane [lindex $lanes 0]
set last_lane  [lindex $lanes end]

# ============================================================================
# Buffers of the unstitched scan path
# ============================================================================

# Timing-driven placement buffered the path from scan_in through the latches
# and lanes to scan_out, which the stitch takes apart. Those buffers stand
# where the old path ran, so they are removed first.
proc buffers_on {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend found [$inst getName]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set scan_buffers {}
for {set chain 0} {$chain < 8} {incr chain} {
    set entry_latch [$block findInst "g_chain\[$chain\].u_entry_latch.u_latch"]
    set exit_latch  [$block findInst "g_chain\[$chain\].u_exit_latch.u_latch"]
    foreach net [list [[$block findBTerm "scan_in\[$chain\]"] getNet] \
                      [[$entry_latch findITerm Q] getNet] \
                      [[$last_lane findITerm "scan_out\[$chain\]"] getNet] \
                      [[$exit_latch findITerm Q] getNet]] {
        lappend scan_buffers {*}[buffers_on $net]
    }
}
if {[llength $scan_buffers] > 0} {
    remove_buffers {*}$scan_buffers
}
puts "stitch: [llength $scan_buffers] buffers removed from the scan path"

# Links are planned on legal places and 14 um shorter than the rule, for
# the moves of repair and the tree.
set link_limit 26.0

detailed_placement

# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------


set lane_box   [$first_lane getBBox]
set lane_top   [um [$lane_box yMax]]
set column_end [um [$lane_box xMin]]
set core_low   [um [[$block getCoreArea] yMin]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Rows beside the lanes end at the west column, and the strip's rows start
# a halo above the lanes.
set column_right 0.0
set strip_bottom 1e9
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] <= $lane_top} {
        set column_right [expr {max($column_right, [um [$box xMax]])}]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMax]] > $column_right + 1.0} {
        set strip_bottom [expr {min($strip_bottom, [um [$box yMin]])}]
    }
}

# ============================================================================
# Scan items
# ============================================================================

# An item is a flop, or the two stages of a synchronizer, which stay
# together and in order.
set flop_clock [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock ni {clk reg_clk}} {
        error "stitch: [$inst getName] is clocked by neither clk nor reg_clk"
    }
    dict set flop_clock [$inst getName] $clock
}

set items {}
dict for {name clock} $flop_clock {
    if {[regexp {^(.*sync[^.]*\.)stable(.*)$} $name]} {
        continue
    }
    set members [list $name]
    if {[regexp {^(.*sync[^.]*\.)meta(.*)$} $name -> head tail]} {
        set second "${head}stable$tail"
        if {![dict exists $flop_clock $second]} {
            error "stitch: synchronizer $name has no second stage $second"
        }
        lappend members $second
    }
    set inst [$block findInst $name]
    lassign [box_center [$inst getBBox]] x y
    lappend items [list $members $x $y $clock [clock_branch [$inst findITerm CLK]]]
}

# ----------------------------------------------------------------------------
# Register port, west column and north strip
# ----------------------------------------------------------------------------

set register_items {}
set column_items   {}
set strip_items    {}
foreach item $items {
    lassign $item members x y clock branch
    if {$clock eq "reg_clk"} {
        lappend register_items $item
    } elseif {$x < $column_end && $y < $lane_top} {
        lappend column_items $item
    } else {
        lappend strip_items $item
    }
}

# ============================================================================
# Items to chains
# ============================================================================

for {set chain 0} {$chain < 8} {incr chain} {
    set total($chain) 0
    foreach segment {register climb strip descend} {
        set plan($chain,$segment) {}
    }
}

proc item_weight {item} {
    return [llength [lindex $item 0]]
}

# The items are cut along the sort key into groups of one item for each
# target, and sorted across the key within a group, so that every chain
# gets its share of each stretch. The last, partial group goes to the
# chains that are shortest so far.
proc deal {items key across targets} {
    global total plan
    set count [llength $targets]
    set sorted [lsort -real -index $key $items]
    for {set start 0} {$start < [llength $sorted]} {incr start $count} {
        set group [lsort -real -index $across [lrange $sorted $start [expr {$start + $count - 1}]]]
        if {[llength $group] == $count} {
            set order $targets
        } else {
            set order [lmap target $targets {
                list $target $total([lindex [split $target ,] 0])
            }]
            set order [lmap entry [lsort -integer -index 1 $order] {lindex $entry 0}]
        }
        foreach item $group target $order {
            if {$item eq ""} {
                continue
            }
            lappend plan($target) $item
            incr total([lindex [split $target ,] 0]) [item_weight $item]
        }
    }
}

set climbs    [lmap chain {0 1 2 3 4 5 6 7} {format %d,climb $chain}]
set descents  [lmap chain {0 1 2 3 4 5 6 7} {format %d,descend $chain}]
set registers [lmap chain {0 1 2 3 4 5 6 7} {format %d,register $chain}]
set strips    [lmap chain {0 1 2 3 4 5 6 7} {format %d,strip $chain}]

# The west half of the column climbs and the east half descends, since
# scan_in lies west of scan_out on the south edge. The register port's flops
# join the climbs, so where the column holds too few clk flops for four in
# each descent, the descents take two thirds of them.
deal $register_items 2 1 $registers
if {[llength $column_items] >= 2 * 4 * 8} {
    deal $column_items 2 1 [concat $climbs $descents]
} else {
    deal $column_items 2 1 [concat $climbs $descents $descents]
}

# ----------------------------------------------------------------------------
# North strip by lane slice and clock branch
# ----------------------------------------------------------------------------

# Every change of clock branch in a chain costs a lockup latch, so the strip
# is dealt by branch. Each slice above a lane holds runs of one branch, the
# branches stacked by their mean height and each run taken westward. That
# sequence is cut into one piece a chain, so a chain crosses the slice in a
# run or two and keeps its height from slice to slice. The pieces differ by
# one item at most, and the larger ones go to the chains shortest so far.
set slice_edges {}
foreach lane [lrange $lanes 1 end] {
    lappend slice_edges [um [[$lane getBBox] xMin]]
}

proc slice_of {x} {
    global slice_edges
    set slice 0
    foreach edge $slice_edges {
        if {$x >= $edge - 5.0} {
            incr slice
        }
    }
    return $slice
}

proc deal_strip {items targets} {
    global total plan
    set count [llength $targets]
    set slices [dict create]
    foreach item $items {
        dict lappend slices [slice_of [lindex $item 1]] $item
    }
    foreach slice [lsort -integer -decreasing [dict keys $slices]] {
        set runs [dict create]
        foreach item [dict get $slices $slice] {
            dict lappend runs [lindex $item 4] $item
        }
        set stacked {}
        dict for {branch members} $runs {
            set height 0.0
            foreach member $members {
                set height [expr {$height + [lindex $member 2]}]
            }
            lappend stacked [list [expr {$height / [llength $members]}] $branch \
                                 [lsort -real -decreasing -index 1 $members]]
        }
        set sequence {}
        foreach run [lsort -real -index 0 $stacked] {
            lappend sequence {*}[lindex $run 2]
        }

        set size [expr {[llength $sequence] / $count}]
        set extra [expr {[llength $sequence] % $count}]
        set by_total [lmap target $targets {
            list $target $total([lindex [split $target ,] 0])
        }]
        set larger [lrange [lmap entry [lsort -integer -index 1 $by_total] {lindex $entry 0}] 0 [expr {$extra - 1}]]
        set start 0
        foreach target $targets {
            set length [expr {$target in $larger ? $size + 1 : $size}]
            set piece [lrange $sequence $start [expr {$start + $length - 1}]]
            incr start $length
            foreach item [strip_piece $piece] {
                lappend plan($target) $item
                incr total([lindex [split $target ,] 0]) [item_weight $item]
            }
        }
    }
}

# Within a piece the runs are taken from the one reaching furthest east, and
# each run westward.
proc strip_piece {piece} {
    set runs [dict create]
    foreach item $piece {
        dict lappend runs [lindex $item 4] $item
    }
    set ordered {}
    dict for {branch members} $runs {
        set members [lsort -real -decreasing -index 1 $members]
        lappend ordered [list [lindex $members 0 1] $members]
    }
    set result {}
    foreach run [lsort -real -decreasing -index 0 $ordered] {
        lappend result {*}[lindex $run 1]
    }
    return $result
}

deal_strip $strip_items $strips

# ----------------------------------------------------------------------------
# Order within each stretch
# ----------------------------------------------------------------------------

# The column is climbed and descended in bins of 12 um, and within a bin
# the registers of one clock branch follow one another.
set column_bin 12.0
proc column_order {items descending} {
    global column_bin
    set sign [expr {$descending ? -1.0 : 1.0}]
    set keyed [lmap item $items {
        list [expr {floor($sign * [lindex $item 2] / $column_bin)}] [lindex $item 4] \
             [expr {$sign * [lindex $item 2]}] $item
    }]
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -dictionary -index 1 $keyed]
    set keyed [lsort -real -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 3}]
}

for {set chain 0} {$chain < 8} {incr chain} {
    set plan($chain,register) [lsort -real -index 2 $plan($chain,register)]
    set plan($chain,climb)    [column_order $plan($chain,climb) 0]
    set plan($chain,descend)  [column_order $plan($chain,descend) 1]
    if {[llength $plan($chain,descend)] < 4} {
        error "stitch: chain $chain descends through [llength $plan($chain,descend)] items"
    }
}

# ============================================================================
# Gaps filled with nearby flops of the chain
# ============================================================================

# A link is an element {segment members x y clock}, where fixed elements
# (ports, lane pins and the latches at both ends) have no members. Where two
# neighbours lie further apart than the limit, the nearest single flop of the
# neighbouring stretches, whose own neighbours lie close enough, is moved
# onto the line between them.
# A point beside a lane is taken to the nearer of the column and the strip.
proc rows_near {x y} {
    global column_right strip_bottom
    if {$x > $column_right - 1.0 && $y < $strip_bottom + 1.0} {
        if {$x - $column_right < $strip_bottom - $y} {
            set x [expr {$column_right - 1.0}]
        } else {
            set y [expr {$strip_bottom + 1.0}]
        }
    }
    return [list $x $y]
}

proc fill_gaps {links limit} {
    set moved {}
    for {set round 0} {$round < 500} {incr round} {
        set gap -1
        for {set index 0} {$index < [llength $links] - 1} {incr index} {
            set here  [lindex $links $index]
            set there [lindex $links [expr {$index + 1}]]
            if {[lindex $here 0] eq "lane" && [lindex $there 0] eq "lane_out"} {
                continue
            }
            set span [manhattan [lrange $here 2 3] [lrange $there 2 3]]
            set allowed $limit
            if {$span > $allowed} {
                set gap $index
                break
            }
        }
        if {$gap < 0} {
            return [list $links $moved]
        }
        set parts [expr {int(ceil($span / $limit))}]
        lassign [lrange $here 2 3] x0 y0
        lassign [lrange $there 2 3] x1 y1
        set target [rows_near [expr {$x0 + ($x1 - $x0) / $parts}] [expr {$y0 + ($y1 - $y0) / $parts}]]

        set segments {}
        set clock ""
        foreach end [list $there $here] {
            if {[llength [lindex $end 1]] > 0} {
                lappend segments [lindex $end 0]
                if {$clock eq ""} {
                    set clock [lindex $end 4]
                }
            }
        }

        # Donors come from the stretches at the gap, else from any stretch
        # of the chain on the same clock, else on any clock, since a lockup
        # latch then joins the clocks.
        set best -1
        set best_distance 1e9
        set stretches [lsort -unique [lmap link $links {lindex $link 0}]]
        set clocks [lsort -unique [lmap link $links {lindex $link 4}]]
        foreach {choice choice_clocks} [list $segments [list $clock] $stretches [list $clock] $stretches $clocks] {
            if {$best >= 0} {
                break
            }
            for {set index 0} {$index < [llength $links]} {incr index} {
                if {$index == $gap || $index == $gap + 1} {
                    continue
                }
                set link [lindex $links $index]
                if {[lindex $link 0] ni $choice || [llength [lindex $link 1]] != 1 ||
                    [lindex $link 4] ni $choice_clocks || [lindex $link 1] in $moved} {
                    continue
                }
                # Spare flops stay in their modules.
                if {[string match spare_* [lindex $link 1 0]]} {
                    continue
                }
                if {$index > 0 && $index < [llength $links] - 1} {
                    set before [lindex $links [expr {$index - 1}]]
                    set after  [lindex $links [expr {$index + 1}]]
                    if {[manhattan [lrange $before 2 3] [lrange $after 2 3]] > $limit} {
                        continue
                    }
                    # A latch at a fixed point takes only its own clock.
                    if {[llength [lindex $after 1]] == 0 && [lindex $before 4] ne [lindex $after 4]} {
                        continue
                    }
                }
                set distance [manhattan [lrange $link 2 3] $target]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
        }
        if {$best < 0} {
            error "stitch: no flop can bridge [format %.1f $span] um from [lindex $here 1] ([lindex $here 0]) to [lindex $there 1] ([lindex $there 0])"
        }
        # A donor from another stretch joins the one it is moved into.
        set donor [lreplace [lindex $links $best] 0 0 [lindex $segments 0]]
        set donor [lreplace $donor 2 3 {*}$target]
        lappend moved [lindex $donor 1]
        set links [lreplace $links $best $best]
        if {$best < $gap} {
            incr gap -1
        }
        set links [linsert $links [expr {$gap + 1}] $donor]
    }
    error "stitch: gaps still open after 500 moves"
}

proc links_of {segment items} {
    return [lmap item $items {
        lassign $item members x y clock branch
        list $segment $members $x $y $clock $branch
    }]
}

# The register port's flops join the climb where they stand, in bins of the
# column's height with each clock branch together.
proc climb_order {links} {
    global column_bin
    set keyed [lmap link $links {
        list [expr {floor([lindex $link 3] / $column_bin)}] [lindex $link 5] [lindex $link 3] $link
    }]
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -dictionary -index 1 $keyed]
    set keyed [lsort -real -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 3}]
}

proc pin_point {iterm} {
    return [box_center [$iterm getBBox]]
}

# Entry and exit latches stand just inside the core above their ports, and
# the lane latch in the first rows above lane 0's scan input.
set moves {}
for {set chain 0} {$chain < 8} {incr chain} {
    lassign [box_center [[$block findBTerm "scan_in\[$chain\]"] getBBox]] in_x
    lassign [box_center [[$block findBTerm "scan_out\[$chain\]"] getBBox]] out_x
    set lane_in  [pin_point [$first_lane findITerm "scan_in\[$chain\]"]]
    set lane_out [pin_point [$last_lane findITerm "scan_out\[$chain\]"]]
    set entry_point [list $in_x [expr {$core_low + 3 * $row_height}]]
    set exit_point  [list $out_x [expr {$core_low + 3 * $row_height}]]
    set lane_point  [list [lindex $lane_in 0] [expr {$lane_top + 3.0}]]
    set fixed_point($chain,entry) $entry_point
    set fixed_point($chain,exit)  $exit_point
    set fixed_point($chain,lane)  $lane_point

    # The register port's flops join the climb where they stand. The lane's
    # lockup latch is on clk and has no scan multiplexer in front of it, so
    # the climb must end on a clk flop: the highest one is moved to its end.
    set climb [climb_order [concat [links_of register $plan($chain,register)] \
                                   [links_of climb $plan($chain,climb)]]]
    if {[lindex $climb end 4] ne "clk"} {
        set last_clk [lindex [lsearch -all -exact -index 4 $climb clk] end]
        if {$last_clk eq ""} {
            error "stitch: chain $chain climbs through no clk flop"
        }
        set climb [concat [lreplace $climb $last_clk $last_clk] [list [lindex $climb $last_clk]]]
    }
    set front [concat [list [list entry {} {*}$entry_point clk clk]] $climb \
                      [list [list lane {} {*}$lane_point clk lane]]]
    set descent [links_of descend $plan($chain,descend)]
    set back  [concat [list [list lane_out {} {*}$lane_out clk lane]] \
                      [links_of strip $plan($chain,strip)] \
                      $descent \
                      [list [list exit {} {*}$exit_point clk exit]]]
    # The two halves are filled together, so that a climb far from the
    # register port's flops can take donors from the strip.
    lassign [fill_gaps [concat $front $back] $link_limit] links moved
    set split [lsearch -exact -index 0 $links lane_out]
    set front [lrange $links 0 [expr {$split - 1}]]
    set back  [lrange $links $split end]
    set descent [llength [lsearch -all -index 0 $back descend]]
    if {$descent < 4} {
        error "stitch: chain $chain descends through $descent flops"
    }
    set order($chain,front) $front
    set order($chain,back)  $back
    foreach link [concat $front $back] {
        if {[lindex $link 1] in $moved} {
            lappend moves [list [lindex $link 1] {*}[lrange $link 2 3]]
        }
    }
}

# ============================================================================
# Database edits
# ============================================================================

proc place_center {inst x y} {
    set master [$inst getMaster]
    set llx [expr {round($x * $::dbu - [$master getWidth] / 2.0)}]
    set lly [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
    $inst setLocation $llx $lly
    $inst setPlacementStatus PLACED
}

foreach move $moves {
    lassign $move members x y
    place_center [$block findInst [lindex $members 0]] $x $y
}

# A lockup latch takes the clock net of the register that launches into it,
# behind that register's clock gate, so that it opens half a cycle after
# that register's edge. It stands halfway to the next register.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
proc add_latch {name clock_net x y} {
    set latch [odb::dbInst_create [ord::get_db_block] $::latch_master $name]
    [$latch findITerm CLK] connect $clock_net
    place_center $latch $x $y
    return $latch
}

proc clock_net_of {link} {
    set inst [[ord::get_db_block] findInst [lindex $link 1 end]]
    return [[$inst findITerm CLK] getNet]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    return $net
}

# Each element takes the previous net at its scan input and hands on the net
# of its output. A flop whose output had no load gets a net of its own.
proc hook {element net stem} {
    set block [ord::get_db_block]
    lassign $element kind object
    switch $kind {
        flop {
            set inst [$block findInst $object]
            set input [$inst findITerm SI]
            $input disconnect
            $input connect $net
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [new_net ${stem}_q]
            }
            return [$output getNet]
        }
        latch {
            set input [$object findITerm D]
            $input disconnect
            $input connect $net
            set output [$object findITerm Q]
            if {[$output getNet] eq "NULL"} {
                $output connect [new_net ${stem}_q]
            }
            return [$output getNet]
        }
    }
}

proc midpoint {a b} {
    return [list [expr {([lindex $a 2] + [lindex $b 2]) / 2.0}] [expr {([lindex $a 3] + [lindex $b 3]) / 2.0}]]
}

proc item_elements {link} {
    return [lmap member [lindex $link 1] {list flop $member}]
}

set added 0
for {set chain 0} {$chain < 8} {incr chain} {
    set changes($chain) 0
    set stem scan_chain$chain
    set entry_latch [$block findInst "g_chain\[$chain\].u_entry_latch.u_latch"]
    set exit_latch  [$block findInst "g_chain\[$chain\].u_exit_latch.u_latch"]
    if {$entry_latch eq "NULL" || $exit_latch eq "NULL"} {
        error "stitch: chain $chain has no entry or exit latch"
    }
    place_center $entry_latch {*}$fixed_point($chain,entry)
    place_center $exit_latch  {*}$fixed_point($chain,exit)

    # ------------------------------------------------------------------------
    # Entry latch, column climb with the register port, lane latch
    # ------------------------------------------------------------------------

    set lane_input [$first_lane findITerm "scan_in\[$chain\]"]
    set net [[$entry_latch findITerm Q] getNet]
    $lane_input disconnect

    set links [lrange $order($chain,front) 1 end-1]
    set previous_link ""
    foreach link $links {
        if {$previous_link ne "" && [lindex $link 5] ne [lindex $previous_link 5]} {
            set name ${stem}_branch_lockup[incr changes($chain)]
            set latch [add_latch $name [clock_net_of $previous_link] {*}[rows_near {*}[midpoint $previous_link $link]]]
            set net [hook [list latch $latch] $net $name]
            incr added
        }
        foreach element [item_elements $link] {
            set net [hook $element $net ${stem}_[incr link_count]]
        }
        set previous_link $link
    }
    set latch [add_latch ${stem}_lane_lockup [clock_net_of $previous_link] {*}$fixed_point($chain,lane)]
    set net [hook [list latch $latch] $net ${stem}_lane_lockup]
    $lane_input connect $net
    incr added

    # ------------------------------------------------------------------------
    # Last lane, north strip, column descent, exit latch
    # ------------------------------------------------------------------------

    # The lane hands the chain on from its own lockup latch.
    set net [[$last_lane findITerm "scan_out\[$chain\]"] getNet]
    set links [lrange $order($chain,back) 1 end-1]
    set previous_link ""
    foreach link $links {
        if {$previous_link ne "" && [lindex $link 5] ne [lindex $previous_link 5]} {
            set name ${stem}_branch_lockup[incr changes($chain)]
            set latch [add_latch $name [clock_net_of $previous_link] {*}[rows_near {*}[midpoint $previous_link $link]]]
            set net [hook [list latch $latch] $net $name]
            incr added
        }
        foreach element [item_elements $link] {
            set net [hook $element $net ${stem}_[incr link_count]]
        }
        set previous_link $link
    }
    hook [list latch $exit_latch] $net ${stem}_exit
}

global_connect
detailed_placement
check_placement
puts "stitch: [llength $moves] flops moved into gaps, $added lockup latches added"
puts "stitch: changes of clock branch by chain [lmap chain {0 1 2 3 4 5 6 7} {set changes($chain)}]"

# ============================================================================
# Checks, report and database
# ============================================================================

check_scan_chains $::env(BUILD_DIR)/reports/3_2_scan_chains.rpt [expr {$link_limit + 6.0}]
check_supplies {VDD VSS} floorplan

set moved_report [open $::env(BUILD_DIR)/reports/3_2_scan_moves.rpt w]
foreach move $moves {
    lassign $move members x y
    puts $moved_report [format "%-60s %8.2f %8.2f" [lindex $members 0] $x $y]
}
close $moved_report

write_db $::env(BUILD_DIR)/3_2_stitch.odb
