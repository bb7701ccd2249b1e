# ============================================================================
# scan_runs.tcl -- scan runs of one clock branch ordered by clock leaf
# ============================================================================

# A run is a stretch of scan flops between two other scan elements (a lockup
# latch, a lane, a port). The stitch keeps every run on one clock branch.
# Once the tree stands, the flops of a run are stitched again leaf by leaf,
# from the leaf that the clock reaches last to the one it reaches first, so
# that a link inside a branch never captures later than it launches by more
# than the spread within one leaf. Inside a leaf the stitch order stays.

# Next scan input on a net, through buffers and inverters: {iterm inverters}
proc scan_run_loads {net {inverters 0}} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend loads [list $bterm $inverters]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set name   [$master getName]
        set pin    [[$iterm getMTerm] getName]
        if {[regexp {^SDF[HL]} $name] && $pin eq "SI"} {
            lappend loads [list $iterm $inverters]
        } elseif {[regexp {^(DLL|DHL)} $name] && $pin eq "D"} {
            lappend loads [list $iterm $inverters]
        } elseif {[$master isBlock] && [string match scan_in* $pin]} {
            lappend loads [list $iterm $inverters]
        } elseif {[regexp {^(BUF|HB|INV)} $name]} {
            set count [expr {$inverters + [string match INV* $name]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_run_loads [$output getNet] $count]
                }
            }
        }
    }
    return $loads
}

# Output net of a scan element reached at its scan input
proc scan_run_output {iterm} {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^SDF} $name]} {
        return [[$inst findITerm QN] getNet]
    }
    if {[regexp {^(DLL|DHL)} $name]} {
        return [[$inst findITerm Q] getNet]
    }
    regsub {scan_in} [[$iterm getMTerm] getName] scan_out pin
    return [[$inst findITerm $pin] getNet]
}

# Runs of chain k: lists of flops, each with the scan input pin that the run
# starts from
proc scan_runs {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set runs {}
    set run {}
    for {set step 0} {$step < 100000} {incr step} {
        set loads [scan_run_loads $net]
        if {[llength $loads] != 1} {
            error "scan runs: chain $chain has [llength $loads] scan loads on [$net getName]"
        }
        lassign [lindex $loads 0] load inverters
        if {$inverters % 2} {
            error "scan runs: chain $chain has $inverters inverters before an element on [$net getName]"
        }
        set port [string match *dbBTerm* $load]
        if {$port || ![regexp {^SDF} [[[$load getInst] getMaster] getName]]} {
            if {[llength $run] > 0} {
                lappend runs $run
                set run {}
            }
            if {$port} {
                return $runs
            }
        } else {
            lappend run [$load getInst]
        }
        set net [scan_run_output $load]
        if {$net eq "NULL"} {
            error "scan runs: chain $chain stops at [[$load getInst] getName]"
        }
    }
    error "scan runs: chain $chain does not end"
}

# The clock leaf of a flop and the arrival of its clock
proc scan_run_leaf {flop} {
    set net [[$flop findITerm CLK] getNet]
    set pin [sta::find_pin "[$flop getName]/CLK"]
    if {$pin eq "" || $pin eq "NULL"} {
        error "scan runs: no timing pin for [$flop getName]/CLK"
    }
    return [list [$net getName] [get_property $pin arrival_max_rise]]
}

proc scan_run_distance {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    return [expr {double(abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])) /
                  [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The scan element that drives a net, back through buffers and inverters:
# an instance, or the port
proc scan_run_driver {net} {
    for {set step 0} {$step < 20} {incr step} {
        foreach bterm [$net getBTerms] {
            return $bterm
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan runs: [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
    error "scan runs: no element drives [$net getName]"
}

# Distance in um from a scan element's pin (an instance pin or a port) to a
# flop
proc scan_run_point_distance {object flop} {
    set box_a [$object getBBox]
    set box_b [$flop getBBox]
    return [expr {double(abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])) /
                  [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Stitches every run of the chains again leaf by leaf. A run keeps its order
# where the new one would take a link, or the run's ends, further than
# max_link um. Returns the number of runs whose order changed.
proc order_scan_runs {chain_count {max_link 1e9}} {
    set block [ord::get_db_block]
    set changed 0
    set kept 0
    set removed 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        foreach run [scan_runs $chain] {
            # A synchronizer's two stages stay next to each other.
            if {[llength $run] < 2 || [lsearch -regexp [lmap flop $run {$flop getName}] {sync[^.]*\.(meta|stable)}] >= 0} {
                continue
            }
            set leaves [dict create]
            set arrival [dict create]
            foreach flop $run {
                lassign [scan_run_leaf $flop] leaf time
                dict lappend leaves $leaf $flop
                dict lappend arrival $leaf $time
            }
            set keyed {}
            dict for {leaf flops} $leaves {
                set times [dict get $arrival $leaf]
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                lappend keyed [list $mean $flops]
            }
            set order {}
            foreach entry [lsort -real -decreasing -index 0 $keyed] {
                lappend order {*}[lindex $entry 1]
            }
            if {$order eq $run} {
                continue
            }
            # The elements before and after the run, found through the buffers
            # on its links, stay within reach of its new ends.
            set before [scan_run_driver [[[lindex $run 0] findITerm SI] getNet]]
            set after [lindex [scan_run_loads [[[lindex $run end] findITerm QN] getNet]] 0 0]
            set too_long [expr {[scan_run_point_distance $before [lindex $order 0]] > $max_link ||
                                [scan_run_point_distance $after [lindex $order end]] > $max_link}]
            for {set index 1} {$index < [llength $order] && !$too_long} {incr index} {
                if {[scan_run_distance [lindex $order $index-1] [lindex $order $index]] > $max_link} {
                    set too_long 1
                }
            }
            if {$too_long} {
                incr kept
                continue
            }
            incr changed

            # The run's input comes from the element before it, and the run's
            # last output goes on to the element after it.
            set input [[[lindex $run 0] findITerm SI] getNet]
            set next_loads [scan_run_loads [[[lindex $run end] findITerm QN] getNet]]
            set next [lindex $next_loads 0 0]
            set old_nets {}
            foreach flop $run {
                lappend old_nets [[$flop findITerm SI] getNet]
                [$flop findITerm SI] disconnect
            }
            lappend old_nets [$next getNet]
            $next disconnect
            set net $input
            foreach flop $order {
                [$flop findITerm SI] connect $net
                set net [[$flop findITerm QN] getNet]
            }
            $next connect $net

            # Buffers that fed only the old links
            foreach old $old_nets {
                while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
                    set driver [$old getFirstOutput]
                    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
                        break
                    }
                    set inst [$driver getInst]
                    set upstream [[$inst findITerm A] getNet]
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $old
                    incr removed
                    set old $upstream
                }
            }
        }
    }
    puts "scan runs: $changed runs stitched again by clock leaf, $kept kept for their link lengths, $removed link buffers removed"
    return $changed
}

# A link inside a run whose capturing flop the tree clocks more than
# threshold ps after the launching one, at SS, gets a lockup latch on the
# launching flop's clock, put on that flop for the legalizer to settle.
# With ungated_leaves set, so does every link between two ungated flops on
# different leaves, since the estimates of a deep tree's leaves are too
# rough to judge them. Returns the number of latches added.
# Master of the first clock gate, buffer or port on a flop's way back to its
# clock port that is not a buffer or inverter: an ICG name for a gated flop
proc ungated_driver_master {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return port
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return $master
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return none
}

proc latch_wide_links {chain_count threshold {ungated_leaves 0}} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
    set added 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        foreach run [scan_runs $chain] {
            for {set index 1} {$index < [llength $run]} {incr index} {
                set launch  [lindex $run $index-1]
                set capture [lindex $run $index]

                # A synchronizer's first stage may feed its second stage only.
                if {[regexp {^(.*sync[^.]*\.)meta(.*)$} [$launch getName] -> head tail] &&
                    [$capture getName] eq "${head}stable$tail"} {
                    continue
                }
                lassign [scan_run_leaf $launch] launch_leaf launch_time
                lassign [scan_run_leaf $capture] capture_leaf capture_time
                set skew [expr {$capture_time - $launch_time}]
                set ungated [expr {[llength [[[$launch findITerm CLK] getNet] getBTerms]] > 0 ||
                                   ![string match ICG* [ungated_driver_master $launch]]}]
                set leaf_change [expr {$ungated_leaves && $ungated && $launch_leaf ne $capture_leaf}]
                if {$skew <= $threshold && !$leaf_change} {
                    continue
                }
                set latch [odb::dbInst_create $block $master "scan_chain${chain}_skew_lockup[incr added]"]
                [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
                set link [[$capture findITerm SI] getNet]
                [$capture findITerm SI] disconnect
                [$latch findITerm D] connect $link
                set net [odb::dbNet_create $block "scan_chain${chain}_skew_lockup${added}_q"]
                [$latch findITerm Q] connect $net
                [$capture findITerm SI] connect $net
                set box [$launch getBBox]
                $latch setLocation [$box xMin] [$box yMin]
                $latch setPlacementStatus PLACED
                puts [format "scan runs: %s to %s %.1f ps apart, lockup latch %s" \
                    [$launch getName] [$capture getName] $skew [$latch getName]]
            }
        }
    }
    puts "scan runs: $added lockup latches on links the tree leaves over $threshold ps apart"
    return $added
}
