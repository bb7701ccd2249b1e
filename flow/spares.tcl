# ============================================================================
# spares.tcl -- spare cell modules on a grid
# ============================================================================

# Cells of one module, by kind, with their masters and the tie value of
# their inputs. The flop's D is tied low, and its scan pins are stitched.
set spare_cells {
    inv_0    INVx1_ASAP7_75t_L    low
    inv_1    INVx1_ASAP7_75t_L    low
    nand2_0  NAND2x1_ASAP7_75t_L  high
    nand2_1  NAND2x1_ASAP7_75t_L  high
    nor2_0   NOR2x1_ASAP7_75t_L   low
    nor2_1   NOR2x1_ASAP7_75t_L   low
    aoi21    AOI21x1_ASAP7_75t_L  high
    oai21    OAI21x1_ASAP7_75t_L  low
    ao22     AO22x1_ASAP7_75t_L   high
    xor2     XOR2x1_ASAP7_75t_L   low
    buf      BUFx4_ASAP7_75t_L    low
    flop     SDFHx1_ASAP7_75t_L   low
    tiehi    TIEHIx1_ASAP7_75t_L  {}
    tielo    TIELOx1_ASAP7_75t_L  {}
}

proc spare_um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Points at the centres of an even grid over a region {x0 y0 x1 y1} (um),
# with the count on each axis that brings the pitch nearest to the target.
proc spare_grid {region pitch} {
    lassign $region x0 y0 x1 y1
    set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
    set rows    [expr {max(1, round(($y1 - $y0) / $pitch))}]
    set step_x  [expr {($x1 - $x0) / $columns}]
    set step_y  [expr {($y1 - $y0) / $rows}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x0 + ($column + 0.5) * $step_x}] [expr {$y0 + ($row + 0.5) * $step_y}]]
        }
    }
    puts [format "spares: %d x %d modules at %.1f x %.1f um over %.1f x %.1f um" \
        $columns $rows $step_x $step_y [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    return $points
}

# ----------------------------------------------------------------------------
# Free places
# ----------------------------------------------------------------------------

# Placed standard-cell area in bins of one micron, and the boxes that no
# standard cell may take: macros, hardened blocks, their halos and hard
# placement blockages.
proc spare_occupancy {} {
    global spare_bins spare_obstacles
    array unset spare_bins
    set spare_obstacles {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
            set halo 1.0
            lappend spare_obstacles [list [expr {[spare_um [$box xMin]] - $halo}] [expr {[spare_um [$box yMin]] - $halo}] \
                                          [expr {[spare_um [$box xMax]] + $halo}] [expr {[spare_um [$box yMax]] + $halo}]]
            continue
        }
        if {[$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set bin_x [expr {int(floor([spare_um [$box xMin]]))}]
        set bin_y [expr {int(floor([spare_um [$box yMin]]))}]
        set area [expr {[spare_um [$box getDX]] * [spare_um [$box getDY]]}]
        if {[info exists spare_bins($bin_x,$bin_y)]} {
            set spare_bins($bin_x,$bin_y) [expr {$spare_bins($bin_x,$bin_y) + $area}]
        } else {
            set spare_bins($bin_x,$bin_y) $area
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        lappend spare_obstacles [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
    }
}

proc spare_overlaps {first second} {
    lassign $first a0 b0 a1 b1
    lassign $second c0 d0 c1 d1
    return [expr {$a0 < $c1 && $c0 < $a1 && $b0 < $d1 && $d0 < $b1}]
}

# Rows by their height step from the lowest, each step with its segments
proc spare_rows {} {
    global spare_rows spare_row_base spare_row_height
    array unset spare_rows
    set rows [[ord::get_db_block] getRows]
    set spare_row_height [spare_um [[[lindex $rows 0] getSite] getHeight]]
    set spare_row_base 1e12
    foreach row $rows {
        set spare_row_base [expr {min($spare_row_base, [spare_um [[$row getBBox] yMin]])}]
    }
    foreach row $rows {
        set box [$row getBBox]
        set step [expr {round(([spare_um [$box yMin]] - $spare_row_base) / $spare_row_height)}]
        lappend spare_rows($step) [list [spare_um [$box xMin]] [spare_um [$box xMax]] $row]
    }
}

# The row that holds a point, or NULL
proc spare_row_at {x y} {
    global spare_rows spare_row_base spare_row_height
    set step [expr {int(floor(($y - $spare_row_base) / $spare_row_height))}]
    if {![info exists spare_rows($step)]} {
        return NULL
    }
    foreach segment $spare_rows($step) {
        lassign $segment low high row
        if {$x >= $low && $x <= $high} {
            return $row
        }
    }
    return NULL
}

# A footprint {x0 y0 x1 y1} is free when both its rows exist along its
# whole width and it meets no obstacle. Its cost is the placed area that it
# covers, plus a little for its distance from the grid point.
proc spare_cost {footprint point} {
    global spare_bins spare_obstacles
    lassign $footprint x0 y0 x1 y1
    foreach y [list [expr {$y0 + 0.01}] [expr {$y1 - 0.01}]] {
        foreach x [list $x0 $x1] {
            if {[spare_row_at $x $y] eq "NULL"} {
                return -1
            }
        }
    }
    foreach obstacle $spare_obstacles {
        if {[spare_overlaps $footprint $obstacle]} {
            return -1
        }
    }
    set covered 0.0
    for {set bin_x [expr {int(floor($x0)) - 1}]} {$bin_x <= int(floor($x1))} {incr bin_x} {
        for {set bin_y [expr {int(floor($y0)) - 1}]} {$bin_y <= int(floor($y1))} {incr bin_y} {
            if {[info exists spare_bins($bin_x,$bin_y)]} {
                set covered [expr {$covered + $spare_bins($bin_x,$bin_y)}]
            }
        }
    }
    lassign $point px py
    set middle_x [expr {($x0 + $x1) / 2.0}]
    set middle_y [expr {($y0 + $y1) / 2.0}]
    return [expr {$covered + 0.05 * (abs($middle_x - $px) + abs($middle_y - $py))}]
}

# The least crowded free footprint of a module within a few microns of the
# grid point, on whole rows. The search widens until one is found.
proc spare_place_for {point width height} {
    global spare_row_height
    set row_height $spare_row_height
    lassign $point px py
    foreach reach {3.0 6.0 12.0} {
        set best ""
        set best_cost 1e12
        for {set dy [expr {-$reach}]} {$dy <= $reach} {set dy [expr {$dy + $row_height}]} {
            set row [spare_row_at $px [expr {$py + $dy}]]
            if {$row eq "NULL"} {
                continue
            }
            set y0 [spare_um [[$row getBBox] yMin]]
            for {set dx [expr {-$reach}]} {$dx <= $reach} {set dx [expr {$dx + 0.5}]} {
                set x0 [expr {$px + $dx - $width / 2.0}]
                set footprint [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
                set cost [spare_cost $footprint $point]
                if {$cost >= 0 && $cost < $best_cost} {
                    set best $footprint
                    set best_cost $cost
                }
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    error "spares: no free place within 12 um of [format {(%.1f, %.1f)} $px $py]"
}

# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------

# Registers of the level's logic on one of the clock ports' own nets, as
# {x y inst}. A spare flop takes the scan enable of the nearest, and its
# clock where it lies within 15 um. Farther away it takes the first port's
# clock, the core clock.
proc spare_flops {clock_ports} {
    global spare_flop_places
    set block [ord::get_db_block]
    set clock_nets [lmap port $clock_ports {[$block findBTerm $port] getNet}]
    set spare_flop_places {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        if {[[$inst findITerm CLK] getNet] ni $clock_nets} {
            continue
        }
        set box [$inst getBBox]
        lappend spare_flop_places [list [spare_um [$box xMin]] [spare_um [$box yMin]] $inst]
    }
    if {[llength $spare_flop_places] == 0} {
        error "spares: no register on [join $clock_ports {, }]"
    }
}

proc spare_neighbour_flop {x y} {
    global spare_flop_places
    set best NULL
    set best_distance 1e12
    foreach place $spare_flop_places {
        lassign $place flop_x flop_y inst
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Cells go into two rows from the footprint's west end, the first row
# filled to half the module's width.
proc spare_module {index point clock_ports report} {
    global spare_cells
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set name  [format spare_%02d $index]

    set masters {}
    set width 0.0
    foreach {kind master_name tie} $spare_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: $master_name is not in the library"
        }
        dict set masters $kind $master
        set width [expr {$width + [spare_um [$master getWidth]]}]
    }
    set row_height [spare_um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set site_width [spare_um [[[lindex [$block getRows] 0] getSite] getWidth]]
    set half [expr {ceil($width / 2.0 / $site_width) * $site_width + 4 * $site_width}]
    set footprint [spare_place_for $point $half [expr {2 * $row_height}]]
    lassign $footprint x0 y0
    set origin [spare_um [[[spare_row_at $x0 [expr {$y0 + 0.01}]] getBBox] xMin]]
    set x0 [expr {$origin + ceil(($x0 - $origin) / $site_width - 0.001) * $site_width}]

    # Ties
    set nets [dict create]
    foreach {value kind} {high tiehi low tielo} {
        set tie [odb::dbInst_create $block [dict get $masters $kind] ${name}_$kind]
        set net [odb::dbNet_create $block ${name}_$value]
        [$tie findITerm [expr {$value eq "high" ? "H" : "L"}]] connect $net
        dict set nets $value $net
    }

    # Gates and the flop
    lassign [spare_neighbour_flop {*}$point] neighbour distance
    set clock [[$neighbour findITerm CLK] getNet]
    if {$distance > 15.0} {
        set clock [[$block findBTerm [lindex $clock_ports 0]] getNet]
    }
    foreach {kind master_name tie} $spare_cells {
        if {$tie eq ""} {
            continue
        }
        set inst [odb::dbInst_create $block [dict get $masters $kind] ${name}_$kind]
        if {$kind eq "flop"} {
            [$inst findITerm D] connect [dict get $nets low]
            [$inst findITerm CLK] connect $clock
            [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
            set output [odb::dbNet_create $block ${name}_flop_qn]
            [$inst findITerm QN] connect $output
            [$inst findITerm SI] connect $output
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [dict get $nets $tie]
            }
        }
    }

    # Places, and the keep on every gate and tie; the flop stays free for
    # the clock tree and the stitch.
    set x $x0
    set y $y0
    set row 0
    foreach {kind master_name tie} $spare_cells {
        set inst [$block findInst ${name}_$kind]
        set cell_width [spare_um [[$inst getMaster] getWidth]]
        if {$row == 0 && $x + $cell_width > $x0 + $half} {
            set row 1
            set x $x0
            set y [expr {$y0 + $row_height}]
        }
        set site_row [spare_row_at [expr {$x + 0.01}] [expr {$y + 0.01}]]
        $inst setOrient [$site_row getOrient]
        $inst setLocation [spare_dbu $x] [spare_dbu $y]
        $inst setPlacementStatus PLACED
        set x [expr {$x + $cell_width}]
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
        puts $report [format "%-10s %-8s %-24s %-22s %8.2f %8.2f %s" $name $kind ${name}_$kind $master_name \
            [spare_um [lindex [$inst getLocation] 0]] [spare_um [lindex [$inst getLocation] 1]] \
            [expr {$kind eq "flop" ? [$clock getName] : "-"}]]
    }
    dict for {value net} $nets {
        $net setDoNotTouch 1
    }
}

# Modules at every grid point of each region {x0 y0 x1 y1 pitch}. A spare
# flop takes the clock of the nearest register on one of the clock ports'
# own nets.
proc add_spare_modules {regions clock_ports report_file} {
    spare_occupancy
    spare_rows
    spare_flops $clock_ports
    set report [open $report_file w]
    puts $report [format "%-10s %-8s %-24s %-22s %8s %8s %s" module kind instance master x y clock]
    set index 0
    foreach region $regions {
        foreach point [spare_grid [lrange $region 0 3] [lindex $region 4]] {
            spare_module $index $point $clock_ports $report
            incr index
        }
    }
    close $report
    global_connect
    puts "spares: $index modules added"
    return $index
}
