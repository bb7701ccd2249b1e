# ============================================================================
# top_chains.tcl -- top scan chain trace and rule check
# ============================================================================

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_center {box} {
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Clock source of a register pin
# ----------------------------------------------------------------------------

# Walks back through the tree's buffers, inverters and gates to the port.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next "NULL"
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# A register's clock branch is the nearest clock gate on that way back, or
# the port where no gate stands on it.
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

# ----------------------------------------------------------------------------
# Next scan element on a net
# ----------------------------------------------------------------------------

# Scan elements are scan flops at SI, latches at D, lane scan inputs and the
# scan output ports. Buffers and inverters that repair put on a link are
# followed, any other load is functional.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set pin    [[$iterm getMTerm] getName]
            set cell   [$master getName]
            if {[string match SDF* $cell] && $pin eq "SI"} {
                lappend found [list flop $iterm]
            } elseif {[string match DLL* $cell] && $pin eq "D"} {
                lappend found [list latch $iterm]
            } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                lappend found [list lane $iterm]
            } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc output_net {kind iterm} {
    set inst [$iterm getInst]
    switch $kind {
        flop  {return [[$inst findITerm QN] getNet]}
        latch {return [[$inst findITerm Q] getNet]}
        lane  {
            regsub {scan_in} [[$iterm getMTerm] getName] scan_out pin
            return [[$inst findITerm $pin] getNet]
        }
    }
}

proc output_point {kind iterm} {
    set inst [$iterm getInst]
    switch $kind {
        flop  {return [box_center [[$inst findITerm QN] getBBox]]}
        latch {return [box_center [[$inst findITerm Q] getBBox]]}
        lane  {
            regsub {scan_in} [[$iterm getMTerm] getName] scan_out pin
            return [box_center [[$inst findITerm $pin] getBBox]]
        }
    }
}

# ----------------------------------------------------------------------------
# Chain trace and rules
# ----------------------------------------------------------------------------

# Chain lengths of the lane, from its stitch report
proc lane_chain_lengths {} {
    set path [file join $::env(LANE_DIR) reports 3_2_scan.rpt]
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -line {^chain lengths\s+([0-9 ]+)$} $text -> lengths]} {
        error "scan: no chain lengths in $path"
    }
    return [lsort -integer -unique $lengths]
}

# Scan flops and latches are held in place while repair runs, since its
# moves off sagging rails can take a cell 20 um and stretch a link past the
# limit. The clock and scan enable keep their buffers.
proc hold_scan_places {hold} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(SDF|DLL)} [[$inst getMaster] getName]]} {
            $inst setPlacementStatus [expr {$hold ? "FIRM" : "PLACED"}]
            incr count
        }
    }
    puts "scan: $count scan cells [expr {$hold ? {held} : {released}}]"
}

# Traces chain k from scan_in[k] to scan_out[k] and checks hop length, lane
# order, lockup latches at lane entries and at changes of clock or clock
# branch, synchronizer
# stages and chain lengths. The lane chains differ by one flop at most, so
# the worst case of the lane's share is taken. Writes the order to the
# report and stops the flow on any fault.
proc check_scan_chains {report_file {limit 40.0}} {
    set lane_chain_lengths [lane_chain_lengths]
    set block  [ord::get_db_block]
    set faults {}
    set chained [dict create]
    set lengths {}
    set longest_hop 0.0
    set report [open $report_file w]

    for {set chain 0} {$chain < 8} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net  [$port getNet]
        set point [box_center [$port getBBox]]
        set elements {}
        set lanes_seen {}
        set flops 0
        set previous [list port "scan_in\[$chain\]" "" $point ""]
        puts $report "chain $chain"
        puts $report [format "  %-6s %-56s %-8s %8s %8s %7s" kind element clock x y hop]
        puts $report [format "  %-6s %-56s %-8s %8.2f %8.2f" port "scan_in\[$chain\]" "" {*}$point]
        set ended 0
        for {set step 0} {$step < 20000} {incr step} {
            if {$net eq "NULL"} {
                lappend faults "chain $chain breaks after [lindex $previous 1]"
                break
            }
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                lappend faults "chain $chain has [llength $loads] scan loads after [lindex $previous 1]"
                break
            }
            lassign [lindex $loads 0] kind object
            if {$kind eq "port"} {
                set name [$object getName]
                set in_point [box_center [$object getBBox]]
                set clock ""
                set branch ""
            } else {
                set inst [$object getInst]
                set name [$inst getName]
                set in_point [box_center [$object getBBox]]
                set clock ""
                set branch ""
                if {$kind ne "lane"} {
                    set clock [clock_root [$inst findITerm CLK]]
                    set branch [clock_branch [$inst findITerm CLK]]
                }
                if {$kind eq "lane"} {
                    set name "$name/[[$object getMTerm] getName]"
                }
            }
            set hop [manhattan [lindex $previous 3] $in_point]
            set longest_hop [expr {max($longest_hop, $hop)}]
            if {$hop > $limit} {
                lappend faults [format "chain %d: %.1f um from %s to %s" $chain $hop [lindex $previous 1] $name]
            }
            puts $report [format "  %-6s %-56s %-8s %8.2f %8.2f %7.2f" $kind $name $clock {*}$in_point $hop]

            # Rules between this element and the one before
            lassign $previous previous_kind previous_name previous_clock previous_point previous_branch
            if {$kind eq "lane" && $previous_kind ni {latch lane}} {
                lappend faults "chain $chain enters $name from $previous_name without a lockup latch"
            }
            if {$kind eq "flop" && $previous_kind eq "flop" && $clock ne $previous_clock} {
                lappend faults "chain $chain changes clock from $previous_name to $name without a lockup latch"
            }
            if {$kind eq "flop" && $previous_kind eq "flop" && $branch ne $previous_branch} {
                lappend faults "chain $chain changes clock branch from $previous_name to $name without a lockup latch"
            }
            if {$kind eq "latch" && $previous_kind in {flop latch} && $clock ne $previous_clock} {
                lappend faults "chain $chain: latch $name on $clock takes $previous_name on $previous_clock"
            }
            if {$previous_kind eq "flop" && [regexp {^(.*sync[^.]*\.)meta(.*)$} $previous_name -> head tail]} {
                if {$name ne "${head}stable$tail"} {
                    lappend faults "chain $chain: $previous_name is followed by $name, not by its second stage"
                }
            }

            if {$kind eq "port"} {
                if {$name ne "scan_out\[$chain\]"} {
                    lappend faults "chain $chain ends at $name"
                }
                set ended 1
                break
            }
            if {$kind eq "lane"} {
                lappend lanes_seen [$inst getName]
            }
            if {$kind eq "flop"} {
                incr flops
                if {[dict exists $chained $name]} {
                    lappend faults "$name stands in chains [dict get $chained $name] and $chain"
                    break
                }
                dict set chained $name $chain
                set last_flop $name
            }
            set net [output_net $kind $object]
            regsub {/scan_in} $name {/scan_out} output_name
            set previous [list $kind $output_name $clock [output_point $kind $object] $branch]
        }
        if {!$ended} {
            lappend faults "chain $chain does not reach scan_out\[$chain\]"
        }
        set expected [lmap lane {0 1 2 3 4 5 6 7} {format u_lane%d $lane}]
        if {$lanes_seen ne $expected} {
            lappend faults "chain $chain passes lanes {$lanes_seen}"
        }
        if {[info exists last_flop] && [regexp {sync[^.]*\.meta} $last_flop]} {
            lappend faults "chain $chain ends on the first synchronizer stage $last_flop"
        }
        lappend lengths $flops
        puts $report ""
    }

    # Every scan flop in exactly one chain
    set loose 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
            if {$loose < 10} {
                lappend faults "[$inst getName] is in no chain"
            }
            incr loose
        }
    }
    if {$loose > 10} {
        lappend faults "[expr {$loose - 10}] more scan flops are in no chain"
    }

    # Lengths with the lane chains at their shortest and longest
    set lane_short [expr {8 * [tcl::mathfunc::min {*}$lane_chain_lengths]}]
    set lane_long  [expr {8 * [tcl::mathfunc::max {*}$lane_chain_lengths]}]
    set shortest [expr {[tcl::mathfunc::min {*}$lengths] + $lane_short}]
    set longest  [expr {[tcl::mathfunc::max {*}$lengths] + $lane_long}]
    set spread   [expr {100.0 * ($longest - $shortest) / $shortest}]
    puts $report [format "%-8s %10s %14s" chain "top flops" "with lanes"]
    for {set chain 0} {$chain < 8} {incr chain} {
        set top [lindex $lengths $chain]
        puts $report [format "%-8d %10d %8d - %d" $chain $top [expr {$top + $lane_short}] [expr {$top + $lane_long}]]
    }
    puts $report [format "%-24s %.2f %%" "worst length spread" $spread]
    puts $report [format "%-24s %.2f um" "longest connection" $longest_hop]
    if {$spread > 1.0} {
        lappend faults [format "chain lengths spread by %.2f %%" $spread]
    }
    foreach fault $faults {
        puts $report "fault: $fault"
        puts "scan: $fault"
    }
    close $report
    if {[llength $faults] > 0} {
        error "scan: [llength $faults] chain faults, see $report_file"
    }
    puts [format "scan: 8 chains of %s top flops, longest connection %.1f um, spread %.2f %%" \
        [join $lengths /] $longest_hop $spread]
    return $lengths
}
