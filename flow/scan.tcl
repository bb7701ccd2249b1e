# ============================================================================
# scan.tcl -- scan flop swap by database edit
# ============================================================================

# Each DFFHQN or DFFLQN flop is replaced by the SDFH or SDFL flop of the same
# drive and flavour, under the same name. D, CLK and QN keep their nets, SE
# joins the scan enable and SI loops back to the flop's own QN until the
# chains are stitched by location. Flops matching keep_pattern stay as they
# are.
proc swap_scan_flops {scan_enable_port keep_pattern report_file} {
    set db    [ord::get_db]
    set block [ord::get_db_block]

    set scan_enable [[$block findBTerm $scan_enable_port] getNet]
    if {$scan_enable eq "NULL"} {
        error "scan: port $scan_enable_port has no net"
    }

    set swapped [dict create]
    set kept    [dict create]
    set faults  {}
    foreach inst [$block getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {$keep_pattern ne "" && [string match $keep_pattern $name]} {
            if {[string match "DFF*" $master]} {
                dict incr kept $master
            }
            continue
        }
        if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_.*)$} $master -> edge drive flavour]} {
            if {[string match "DFF*" $master]} {
                lappend faults "$name ($master) has no scan twin"
            }
            continue
        }
        set scan_master [$db findMaster SDF${edge}${drive}_$flavour]
        if {$scan_master eq "NULL"} {
            lappend faults "$name ($master): SDF${edge}${drive}_$flavour is not in the library"
            continue
        }

        set nets [dict create]
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set status [$inst getPlacementStatus]
        set orient [$inst getOrient]
        set location [$inst getLocation]
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $scan_master $name]
        foreach pin {CLK D QN} {
            [$flop findITerm $pin] connect [dict get $nets $pin]
        }
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm SI] connect [dict get $nets QN]
        if {$status ne "NONE"} {
            $flop setOrient $orient
            $flop setLocation {*}$location
            $flop setPlacementStatus $status
        }
        dict incr swapped $master
    }

    global_connect

    set report [open $report_file w]
    set total 0
    dict for {master count} $swapped {
        puts $report [format "%-28s %6d  swapped" $master $count]
        incr total $count
    }
    dict for {master count} $kept {
        puts $report [format "%-28s %6d  kept" $master $count]
    }
    puts $report [format "%-28s %6d" "scan flops" $total]
    foreach fault $faults {
        puts $report $fault
    }
    close $report
    puts "scan: $total flops swapped to scan flops"

    if {[llength $faults] > 0} {
        error "scan: [llength $faults] flops left without scan, see $report_file"
    }
    return $total
}
