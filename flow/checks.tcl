# ============================================================================
# checks.tcl -- checks that stop the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# The object queries are wrapped while the SDC is read, so that a query
# without -quiet that finds nothing stops the flow instead of leaving a
# warning.
proc read_constraints {sdc_file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
    set ::unmatched_queries {}
    foreach query $queries {
        rename ::$query ::checked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [checked_QUERY {*}$args]
            if {$found eq "" && "-quiet" ni $args} {
                lappend ::unmatched_queries "QUERY $args"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $sdc_file} message]
    foreach query $queries {
        rename ::$query ""
        rename ::checked_$query ::$query
    }
    if {$status} {
        error $message
    }
    foreach query $::unmatched_queries {
        puts "unmatched: $query"
    }
    if {[llength $::unmatched_queries] > 0} {
        error "constraints: [llength $::unmatched_queries] queries in $sdc_file match nothing"
    }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints, unclocked registers, loops
# ----------------------------------------------------------------------------

proc check_constraints {report_file} {
    check_setup -verbose > $report_file
    set channel [open $report_file]
    set gaps [regexp -all -line {^Warning: There (is|are) } [read $channel]]
    close $channel
    if {$gaps > 0} {
        error "constraints: check_setup found $gaps kinds of gaps, see $report_file"
    }
}

# ----------------------------------------------------------------------------
# Macros placed, on the grid, inside the core and apart
# ----------------------------------------------------------------------------

proc check_macros {} {
    set block [ord::get_db_block]
    set grid  [[[ord::get_db] getTech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid != 0} {
                lappend faults "$name lies off the manufacturing grid"
            }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name reaches outside the core"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    foreach fault $faults {
        puts "macro: $fault"
    }
    if {[llength $faults] > 0} {
        error "macros: [llength $faults] faults"
    }
    puts "macros: [llength $macros] placed legally"
}

# ----------------------------------------------------------------------------
# Supply pins on their nets, and each grid in one piece
# ----------------------------------------------------------------------------

proc check_supplies {nets stage} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                if {$faults < 20} {
                    puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
                }
                incr faults
            }
        }
    }
    if {$faults > 0} {
        error "supplies: $faults supply pins unconnected"
    }
    foreach net $nets {
        if {$stage eq "floorplan"} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
}
