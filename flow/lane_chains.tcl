# ============================================================================
# lane_chains.tcl -- scan chain order, stitching and trace
# ============================================================================

# ----------------------------------------------------------------------------
# Order by placement
# ----------------------------------------------------------------------------

# A register's clock branch is the nearest clock gate on its way back to the
# clock port, or the port where no gate stands on it.
proc clock_branch {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set next "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# Each chain takes a U-shaped ring of the core, down the west side, across
# the south and up the east side, so that it starts below scan_in at the west
# end of the north edge and ends below scan_out at the east end. The rings
# are nested and hold equal numbers of flops. The west side is taken at the
# macros' east edge, so that the outer ring passes the banks beside them and
# the flops between the banks join it.
#
# Every change of clock branch along a chain costs a lockup latch, so a ring
# is taken in slices along it, and within a slice the flops of one branch
# follow one another, each branch across the ring in the direction opposite
# to the one before. A slice begins with the branch that the slice before
# ended with.
proc order_scan_chains {chain_count slice} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set west  [$core xMin]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$box xMin] - [$core xMin] < [$box getDX] / 4} {
            set west [expr {max($west, [$box xMax])}]
        }
    }
    set east  [$core xMax]
    set south [$core yMin]
    set north [$core yMax]
    set slice [expr {$slice * [$block getDbUnitsPerMicron]}]

    set flops {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set from_west  [expr {$x - $west}]
        set from_east  [expr {$east - $x}]
        set from_south [expr {$y - $south}]
        set depth [expr {min($from_west, $from_east, $from_south)}]

        if {$from_west == $depth} {
            set along  [expr {$north - $y}]
            set across $x
        } elseif {$from_south == $depth} {
            set along  [expr {($north - $south) + $from_west}]
            set across $y
        } else {
            set along  [expr {($north - $south) + ($east - $west) + $from_south}]
            set across $x
        }
        lappend flops [list $inst $depth [expr {int(floor($along / $slice))}] $across \
                            [clock_branch [$inst findITerm CLK]]]
    }

    set total  [llength $flops]
    set base   [expr {$total / $chain_count}]
    set longer [expr {$total % $chain_count}]
    set flops  [lsort -real -index 1 $flops]

    set chains {}
    set first 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set count [expr {$base + ($chain < $longer ? 1 : 0)}]
        set ring [lrange $flops $first [expr {$first + $count - 1}]]
        incr first $count

        # lsort is stable, so this gives slices in order and each slice
        # sorted across the ring
        set ring [lsort -integer -index 2 [lsort -real -index 3 $ring]]
        set slices [dict create]
        foreach flop $ring {
            dict lappend slices [lindex $flop 2] $flop
        }
        set order {}
        set last_branch ""
        set reverse 0
        foreach index [lsort -integer [dict keys $slices]] {
            set runs [dict create]
            foreach flop [dict get $slices $index] {
                dict lappend runs [lindex $flop 4] [lindex $flop 0]
            }
            set branches [lsort -dictionary [dict keys $runs]]
            set position [lsearch -exact $branches $last_branch]
            if {$position > 0} {
                set branches [linsert [lreplace $branches $position $position] 0 $last_branch]
            }
            foreach branch $branches {
                set run [dict get $runs $branch]
                lappend order {*}[expr {$reverse ? [lreverse $run] : $run}]
                set reverse [expr {!$reverse}]
                set last_branch $branch
            }
        }
        lappend chains $order
    }
    return $chains
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

proc chain_latch {chain} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^g_chain\\\\?\\\[$chain\\\\?\\\]\\.u_lockup\\." [$inst getName]] &&
            [string match "DLL*" [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "scan: no lockup latch g_chain\[$chain\].u_lockup"
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan: port $name has no net"
    }
    return [$bterm getNet]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Chain k runs from scan_in[k] through its flops, each SI on the QN of the
# element before, into the D of its lockup latch, whose Q stays on
# scan_out[k]. Where two flops in a row hang on different clock branches, a
# lockup latch on the first one's clock net stands between them. It is put
# on the first flop, for the legalizer to settle beside it, so that each
# branch's registers stay together for the tree. The chain's own latch takes the last flop's
# clock net and is moved halfway between that flop and the port.
proc stitch_scan_chains {chains} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
    set chain 0
    set added 0
    foreach order $chains {
        set entry [port_net "scan_in\[$chain\]"]
        set latch [chain_latch $chain]
        if {[[$latch findITerm D] getNet] ne $entry} {
            error "scan: [$latch getName] is not fed by scan_in\[$chain\]"
        }

        set previous $entry
        set previous_flop ""
        set changes 0
        foreach flop $order {
            if {$previous_flop ne "" &&
                [clock_branch [$flop findITerm CLK]] ne [clock_branch [$previous_flop findITerm CLK]]} {
                set lockup [odb::dbInst_create $block $master "scan_chain${chain}_branch_lockup[incr changes]"]
                [$lockup findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
                [$lockup findITerm D] connect $previous
                set previous [output_net $lockup Q]
                set from [$previous_flop getBBox]
                $lockup setLocation [$from xMin] [$from yMin]
                $lockup setPlacementStatus PLACED
                incr added
            }
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [output_net $flop QN]
            set previous_flop $flop
        }
        [$latch findITerm D] disconnect
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] disconnect
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]

        set last [[lindex $order end] getBBox]
        set port [[$block findBTerm "scan_out\[$chain\]"] getBBox]
        set x [expr {([$last xMin] + [$port xMin]) / 2}]
        set y [expr {min([$last yMin], [[$block getCoreArea] yMax] - [[$latch getMaster] getHeight])}]
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        puts "scan: chain $chain changes clock branch $changes times"
        incr chain
    }
    global_connect
    puts "scan: $added lockup latches between clock branches"
}

# ----------------------------------------------------------------------------
# Trace from the ports
# ----------------------------------------------------------------------------

# Scan inputs (SI of a scan flop, D of a lockup latch) reached from a net,
# through buffers, hold delay cells and the inverter pairs that timing repair
# may put on a flop's output. Each load comes with the inverters before it.
proc scan_loads {net {inverters 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[regexp {^SDF[HL]} $master] && $pin eq "SI"} {
            lappend loads [list $iterm $inverters]
        } elseif {[string match "DLL*" $master] && $pin eq "D"} {
            lappend loads [list $iterm $inverters]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set count [expr {$inverters + [string match "INV*" $master]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet] $count]
                }
            }
        }
    }
    return $loads
}

# Inverters from a net to another, through buffers and inverters, or -1 where
# the second is not reached
proc reaches_net {net goal {inverters 0}} {
    if {$net eq $goal} {
        return $inverters
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
            set count [expr {$inverters + [string match "INV*" $master]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [reaches_net [$output getNet] $goal $count]
                    if {$found >= 0} {
                        return $found
                    }
                }
            }
        }
    }
    return -1
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Follows every chain from its scan_in port, writes the order (chain,
# position, instance name without the database's escapes) and the link
# lengths, and stops the flow on a broken
# or unbalanced chain, a flop on no chain or a link over max_link um.
proc check_scan_chains {chain_count max_link order_file summary_file} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set faults {}
    set seen [dict create]
    set lengths {}
    set longest 0.0
    set total_wire 0.0

    set order [open $order_file w]
    puts $order [format "%-6s %-9s %s" chain position instance]

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net   [port_net "scan_in\[$chain\]"]
        set place [centre [[$block findBTerm "scan_in\[$chain\]"] getBBox]]
        set position 0
        set worst 0.0
        set previous_flop ""
        set latch_before ""
        set end_latch [chain_latch $chain]
        while {1} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                lappend faults "chain $chain, after position $position: [llength $loads] scan loads"
                break
            }
            lassign [lindex $loads 0] load inverters
            if {$inverters % 2} {
                lappend faults "chain $chain, after position $position: $inverters inverters on the link"
            }
            set inst [$load getInst]
            set link [expr {[distance $place [centre [$inst getBBox]]] / $dbu}]
            set worst [expr {max($worst, $link)}]
            set total_wire [expr {$total_wire + $link}]
            set place [centre [$inst getBBox]]
            if {[string match "DLL*" [[$inst getMaster] getName]] && $inst ne $end_latch} {
                if {$previous_flop eq "" || [clock_branch [$inst findITerm CLK]] ne [clock_branch [$previous_flop findITerm CLK]]} {
                    lappend faults "chain $chain: lockup latch [$inst getName] is not on the clock branch of the flop before it"
                }
                set latch_before $inst
                set net [[$inst findITerm Q] getNet]
                if {$net eq "NULL"} {
                    lappend faults "chain $chain: [$inst getName] has no Q net"
                    break
                }
                continue
            }
            if {[string match "SDF*" [[$inst getMaster] getName]] && $previous_flop ne "" && $latch_before eq "" &&
                [clock_branch [$inst findITerm CLK]] ne [clock_branch [$previous_flop findITerm CLK]]} {
                lappend faults "chain $chain: [$previous_flop getName] to [$inst getName] changes clock branch without a lockup latch"
            }
            if {[string match "DLL*" [[$inst getMaster] getName]]} {
                set out [port_net "scan_out\[$chain\]"]
                set inverters [reaches_net [[$inst findITerm Q] getNet] $out]
                if {$inverters < 0} {
                    lappend faults "chain $chain: [$inst getName] does not drive scan_out\[$chain\]"
                } elseif {$inverters % 2} {
                    lappend faults "chain $chain: $inverters inverters between [$inst getName] and scan_out\[$chain\]"
                }
                set link [expr {[distance $place [centre [[$block findBTerm "scan_out\[$chain\]"] getBBox]]] / $dbu}]
                set worst [expr {max($worst, $link)}]
                break
            }
            if {[dict exists $seen $inst]} {
                lappend faults "chain $chain: [$inst getName] is met twice"
                break
            }
            dict set seen $inst $chain
            set previous_flop $inst
            set latch_before ""
            incr position
            puts $order [format "%-6d %-9d %s" $chain $position [string map {\\ ""} [$inst getName]]]
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend faults "chain $chain: [$inst getName] has no QN net"
                break
            }
        }
        lappend lengths $position
        if {$worst > $max_link} {
            lappend faults [format "chain %d: a link of %.1f um" $chain $worst]
        }
        set longest [expr {max($longest, $worst)}]
    }
    close $order

    set flops 0
    foreach inst [$block getInsts] {
        if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
            incr flops
            if {![dict exists $seen $inst]} {
                if {[llength $faults] < 20} {
                    lappend faults "[$inst getName] is on no chain"
                }
            }
        }
    }
    set shortest_chain [tcl::mathfunc::min {*}$lengths]
    set longest_chain  [tcl::mathfunc::max {*}$lengths]
    if {$longest_chain - $shortest_chain > 1} {
        lappend faults "chain lengths $shortest_chain to $longest_chain"
    }

    set summary [open $summary_file w]
    puts $summary [format "%-24s %d" "scan flops" $flops]
    puts $summary [format "%-24s %d" "flops on chains" [dict size $seen]]
    puts $summary [format "%-24s %s" "chain lengths" $lengths]
    puts $summary [format "%-24s %.1f um" "longest link" $longest]
    puts $summary [format "%-24s %.1f um" "link limit" $max_link]
    puts $summary [format "%-24s %.0f um" "scan wire, Manhattan" $total_wire]
    foreach fault $faults {
        puts $summary "fault: $fault"
    }
    close $summary

    foreach fault $faults {
        puts "scan: $fault"
    }
    if {[llength $faults] > 0} {
        error "scan: [llength $faults] chain faults, see $summary_file"
    }
    puts [format "scan: %d chains of %d to %d flops, longest link %.1f um" \
        $chain_count $shortest_chain $longest_chain $longest]
}
