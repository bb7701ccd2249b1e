# ============================================================================
# top_floorplan.tcl -- top outline, lane row, pins, taps and grid
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_kit_layouts
read_lef $::env(LANE_DIR)/vdiv_lane.lef
read_liberty $::env(LANE_DIR)/vdiv_lane_ss.lib
read_verilog $::env(NETLIST)
link_design vdiv_top

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# ============================================================================
# Outline from the lane
# ============================================================================

# ----------------------------------------------------------------------------
# Lanes by master, in the order of their names
# ----------------------------------------------------------------------------

set lane_master [$db findMaster vdiv_lane]
set lanes {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $lane_master} {
        lappend lanes [list [$inst getName] $inst]
    }
}
set lanes [lmap entry [lsort -dictionary -index 0 $lanes] {lindex $entry 1}]
set lane_count [llength $lanes]
if {$lane_count == 0} {
    error "floorplan: no instance of vdiv_lane"
}
set lane_width  [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

set site ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set site [[$inst getMaster] getSite]
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# ----------------------------------------------------------------------------
# West column, north strip and channels
# ----------------------------------------------------------------------------

# A channel follows the west column and each lane but the last. Every lane
# starts on a common multiple of the site width and the M5 pitch, so that its
# north pins and the top's pins above them share their tracks.
set site_dbu  [$site getWidth]
set pitch_dbu [[$tech findLayer M5] getPitch]
set common    $site_dbu
while {$common % $pitch_dbu != 0} {
    incr common $site_dbu
}
set lane_step [microns $common]

set margin      [expr {8 * $row_height}]
set north_strip [snap_up 20.0 $row_height]
set lane_pitch  [snap_down [expr {$lane_width + 10.0}] $lane_step]
set channel     [expr {$lane_pitch - $lane_width}]
set west_column [expr {[snap_up [expr {$margin + 40.0 + $channel}] $lane_step] - $margin - $channel}]
if {$channel > 12.0} {
    error "floorplan: channel of $channel um is wider than 12 um"
}

set core_width  [expr {$west_column + $lane_count * $lane_pitch}]
set core_height [expr {$lane_height + $north_strip}]
set width       [expr {$core_width + 2 * $margin}]
set height      [expr {$core_height + 2 * $margin}]

set core_llx $margin
set core_lly $margin
set core_urx [expr {$width - $margin}]
set core_ury [expr {$height - $margin}]

initialize_floorplan \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] \
    -site      [$site getName]
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal M2-M7 -clock M2-M7

# ============================================================================
# Lane row along the south
# ============================================================================

set lane_x [expr {$core_llx + $west_column + $channel}]
foreach lane $lanes {
    place_macro -macro_name [$lane getName] -location [list $lane_x $core_lly] -orientation R0 -exact
    $lane setPlacementStatus FIRM
    set lane_x [expr {$lane_x + $lane_pitch}]
}

# ----------------------------------------------------------------------------
# Rows in the top's own areas
# ----------------------------------------------------------------------------

# Beside the lanes, rows keep only the west column, so that the top's cells
# stay out of the channels. Rows start again a halo above the lanes.
set halo        2.0
set band_top    [expr {$core_lly + [snap_up [expr {$lane_height + $halo}] $row_height]}]
set column_sites [expr {int(round($west_column / $site_width))}]
foreach row [$block getRows] {
    set origin [$row getOrigin]
    if {[microns [lindex $origin 1]] >= $band_top} {
        continue
    }
    set name   [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $column_sites $spacing
}

# ============================================================================
# Taps
# ============================================================================

set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
tapcell \
    -distance       25.0 \
    -tapcell_master [$tap_master getName] \
    -endcap_master  [$tap_master getName] \
    -halo_width_x   $halo \
    -halo_width_y   $halo

# ============================================================================
# Pins
# ============================================================================

proc bus_name {name} {
    regsub {\[[0-9]+\]$} $name "" base
    return $base
}

proc bit_index {name} {
    if {[regexp {\[([0-9]+)\]$} $name -> index]} {
        return $index
    }
    return 0
}

# Track positions of a layer across the given span
proc tracks {layer_name low high} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set positions [$grid getGridX]
    } else {
        set positions [$grid getGridY]
    }
    set found {}
    foreach position $positions {
        set position [microns $position]
        if {$position >= $low && $position <= $high} {
            lappend found $position
        }
    }
    return $found
}

# Each pin takes the free track nearest to its wish, and keeps the given
# number of tracks clear on either side.
proc track_free {taken index gap} {
    for {set near [expr {$index - $gap}]} {$near <= $index + $gap} {incr near} {
        if {[dict exists $taken $near]} {
            return 0
        }
    }
    return 1
}

proc place_on_tracks {wishes layer_name edge positions gap} {
    global width height
    set taken [dict create]
    set count [llength $positions]
    foreach wish $wishes {
        lassign $wish name target
        set below [lsearch -sorted -real -bisect $positions $target]
        set above [expr {$below + 1}]
        set best -1
        while {$best < 0 && ($below >= 0 || $above < $count)} {
            if {$above >= $count || ($below >= 0 &&
                    $target - [lindex $positions $below] <= [lindex $positions $above] - $target)} {
                if {[track_free $taken $below $gap]} {
                    set best $below
                }
                incr below -1
            } else {
                if {[track_free $taken $above $gap]} {
                    set best $above
                }
                incr above
            }
        }
        if {$best < 0} {
            error "floorplan: no free $layer_name track for $name on the $edge edge"
        }
        dict set taken $best 1
        set position [lindex $positions $best]
        switch $edge {
            north {set location [list $position $height]}
            south {set location [list $position 0]}
            west  {set location [list 0 $position]}
        }
        place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    }
}

# ----------------------------------------------------------------------------
# Ports by edge
# ----------------------------------------------------------------------------

set edge_of {
    opnd_*   north  wb_*     north
    issue_*  west   wake_*   west   clk      west   rst_n    west
    reg_*    south  tck      south  tms      south  tdi      south
    tdo      south  trst_n   south  scan_*   south
}
foreach edge {north west south} {
    set ports($edge) {}
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set base [bus_name $name]
    set found ""
    foreach {pattern edge} $edge_of {
        if {[string match $pattern $base]} {
            set found $edge
            break
        }
    }
    if {$found eq ""} {
        error "floorplan: port $name has no edge"
    }
    lappend ports($found) $bterm
}

# ----------------------------------------------------------------------------
# North: each lane's bits above the lane's own pins
# ----------------------------------------------------------------------------

# A port that feeds exactly one lane pin is placed straight above it. The
# writeback data and byte enables come from the top's buffer and stand above
# the drain pins of their lane. Ports shared by all lanes go to the middle of
# the edge, where the grant's tree is balanced.
proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc lane_pin_x {lane pin} {
    set iterm [$lane findITerm $pin]
    if {$iterm eq "NULL"} {
        error "floorplan: [$lane getName] has no pin $pin"
    }
    return [pin_x $iterm]
}

set drain_width 0
foreach mterm [$lane_master getMTerms] {
    if {[bus_name [$mterm getName]] eq "drain_data"} {
        incr drain_width
    }
}

set anchored {}
set nearby   {}
foreach bterm $ports(north) {
    set name [$bterm getName]
    set base [bus_name $name]
    set bit  [bit_index $name]
    set lane_iterms {}
    if {[$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getInst] getMaster] eq $lane_master} {
                lappend lane_iterms $iterm
            }
        }
    }
    if {[llength $lane_iterms] == 1} {
        lappend anchored [list $name [pin_x [lindex $lane_iterms 0]]]
    } elseif {$base eq "wb_data"} {
        set lane [lindex $lanes [expr {$bit / $drain_width}]]
        lappend anchored [list $name [lane_pin_x $lane "drain_data\[[expr {$bit % $drain_width}]\]"]]
    } elseif {$base eq "wb_be"} {
        set bytes [expr {$drain_width / 8}]
        set lane [lindex $lanes [expr {$bit / $bytes}]]
        set byte_middle [expr {8 * ($bit % $bytes) + 4}]
        lappend nearby [list $name [lane_pin_x $lane "drain_data\[$byte_middle\]"]]
    } else {
        lappend nearby [list $name [expr {$width / 2.0}] shared]
    }
}

# Shared ports line up eastward from the middle in the netlist's order, four
# M5 tracks apart.
set shared_step [expr {4 * [microns $pitch_dbu]}]
set wishes $anchored
set offset 0
foreach wish $nearby {
    lassign $wish name target kind
    if {$kind eq "shared"} {
        set target [expr {$target + $offset * $shared_step}]
        incr offset
    }
    lappend wishes [list $name $target]
}

set north_tracks [tracks M5 $core_llx $core_urx]
place_on_tracks $wishes M5 north $north_tracks 1

# ----------------------------------------------------------------------------
# West and south: spread in order over the west column
# ----------------------------------------------------------------------------

proc ordered_ports {bterms order} {
    set result {}
    foreach pattern $order {
        set group {}
        foreach bterm $bterms {
            set name [$bterm getName]
            if {[string match $pattern [bus_name $name]] && $name ni $result} {
                lappend group [list $name [bus_name $name] [bit_index $name]]
            }
        }
        foreach entry [lsort -dictionary -index 1 [lsort -integer -index 2 $group]] {
            lappend result [lindex $entry 0]
        }
    }
    return $result
}

proc spread {names low high} {
    set wishes {}
    set count [llength $names]
    set step [expr {($high - $low) / max($count, 1)}]
    set index 0
    foreach name $names {
        lappend wishes [list $name [expr {$low + ($index + 0.5) * $step}]]
        incr index
    }
    return $wishes
}

# The clock enters at the north end of the west edge, next to the strip
# along which its trunk runs.
set west_order [ordered_ports $ports(west) {wake_* issue_* rst_n clk}]
place_on_tracks [spread $west_order $core_lly $core_ury] M4 west [tracks M4 $core_lly $core_ury] 1

set south_order [ordered_ports $ports(south) {scan_in scan_en tck tms tdi tdo trst_n reg_* scan_out}]
set south_end [expr {$core_llx + $west_column}]
place_on_tracks [spread $south_order $core_llx $south_end] M5 south [tracks M5 $core_llx $south_end] 1

# ============================================================================
# Power grid
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails, straps and meshes
# ----------------------------------------------------------------------------

# M8 and M9 repeat eight times within the bump pitch, so that a pad of 20 um
# over any bump covers at least two straps of its own supply. At four
# repeats the static drop read 4.2% on VDD, whose pads covered one strap.
set bump_pitch   50.0
set mesh_pitch   [expr {$bump_pitch / 8}]
set mesh_width   1.6
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.5
# M7 joins the lanes' M6 straps to the mesh. Each lane draws its current at
# its own pins, so M7 stands at half the pitch of the top's M5 and M6 areas.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0

# Vias above M6 need a wider cut pitch than the defaults for the spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Lanes joined at their M6 pins
# ----------------------------------------------------------------------------

define_pdn_grid -name lanes -voltage_domains CORE -macro -cells vdiv_lane \
    -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# M5 and M6 straps stay in the top's own areas. Blockages over the lanes
# keep them out while the grid is built, and are taken away after it, so that
# the top's buses can use the lanes' free M6 tracks.
set strap_blockages {}
foreach lane $lanes {
    set box [$lane getBBox]
    set grow [expr {round($halo * $dbu)}]
    foreach layer_name {M5 M6} {
        lappend strap_blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
            [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
}

pdngen

foreach blockage $strap_blockages {
    odb::dbObstruction_destroy $blockage
}

# ============================================================================
# Checks and database
# ============================================================================

check_macros
check_supplies {VDD VSS} floorplan

set report [open $::env(BUILD_DIR)/reports/1_floorplan.rpt w]
puts $report [format "%-22s %10.3f x %.3f um" "lane" $lane_width $lane_height]
puts $report [format "%-22s %10.3f um" "west column" $west_column]
puts $report [format "%-22s %10.3f um" "north strip" $north_strip]
puts $report [format "%-22s %10.3f um" "channel" $channel]
puts $report [format "%-22s %10.3f x %.3f um" "outline" $width $height]
close $report

write_db  $::env(BUILD_DIR)/1_floorplan.odb
write_def $::env(BUILD_DIR)/1_floorplan.def
