# ============================================================================
# lane_floorplan.tcl -- lane outline, bank column, pins, taps and grid
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_kit_layouts
read_verilog $::env(NETLIST)
link_design vdiv_lane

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
# Outline
# ============================================================================

# ----------------------------------------------------------------------------
# Cell area as placed after the scan swap
# ----------------------------------------------------------------------------

# Every DFFHQN or DFFLQN flop becomes the scan flop of its drive in the next
# stage, so the core is sized for the scan flops already.
set cell_area  0.0
set macro_area 0.0
set site ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_.*)$} [$master getName] -> edge drive flavour]} {
        set master [$db findMaster SDF${edge}${drive}_$flavour]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {$site eq ""} {
        set site [$master getSite]
    }
}

set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]
set tap_master  [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area    [expr {[microns [$tap_master getWidth]] * $row_height}]
set tap_spacing 25.0

# ----------------------------------------------------------------------------
# Outline as given, twice as tall as wide
# ----------------------------------------------------------------------------

# The outline is the lane's place in the unit's floorplan, sized once at 52%
# for release 1.0 and kept since, so every grade drops into the same top.
# The width is a common multiple of the site width and the row height, so
# that the core's rows and sites fill it exactly and the height is twice the
# width. Taps are two end caps a row and a checkerboard at the tap spacing.
set width  70.74
set height 141.48

set grid_dbu [$site getWidth]
while {$grid_dbu % [$site getHeight] != 0} {
    incr grid_dbu [$site getWidth]
}
set grid   [microns $grid_dbu]
set margin [expr {4 * $row_height}]
if {abs($width / $grid - round($width / $grid)) > 1e-6 || abs($height - 2.0 * $width) > 1e-6} {
    error "lane floorplan: outline $width x $height is off the $grid um grid or not 1:2"
}

set rows         [expr {round(($height - 2.0 * $margin) / $row_height)}]
set taps_per_row [expr {2 + ($width - 2.0 * $margin) / (2.0 * $tap_spacing)}]
set tap_total    [expr {$rows * $taps_per_row * $tap_area}]
set core_area    [expr {($width - 2.0 * $margin) * ($height - 2.0 * $margin)}]
set utilization  [expr {($cell_area + $macro_area + $tap_total) / $core_area}]
puts [format "lane floorplan: outline %.2f x %.2f um, utilization %.1f%% after the scan swap" \
    $width $height [expr {100.0 * $utilization}]]

set core_llx $margin
set core_lly $margin
set core_urx [expr {$width - $margin}]
set core_ury [expr {$height - $margin}]

initialize_floorplan \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] \
    -site      [$site getName]
source $platform/openRoad/make_tracks.tcl

# M1 carries the rails and cell pins, so signals start on M2.
set_routing_layers -signal M2-M6 -clock M2-M6

# ============================================================================
# Bank column
# ============================================================================

# ----------------------------------------------------------------------------
# Banks by master and role
# ----------------------------------------------------------------------------

set bank_order {dividend divisor result}
foreach role $bank_order {
    set bank($role) ""
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    foreach role $bank_order {
        if {[string match "*${role}*" [$inst getName]]} {
            if {$bank($role) ne ""} {
                error "floorplan: two $role banks, [$bank($role) getName] and [$inst getName]"
            }
            set bank($role) $inst
        }
    }
}
foreach role $bank_order {
    if {$bank($role) eq ""} {
        error "floorplan: no fakeregfile_128x64 instance named for the $role bank"
    }
}

# ----------------------------------------------------------------------------
# Column along the west edge
# ----------------------------------------------------------------------------

# Mirrored about the vertical axis, the banks' M4 pins face east into the
# logic. The spare height is shared equally above, between and below them.
set bank_halo   2.0
set bank_height [microns [[$bank(dividend) getMaster] getHeight]]
set bank_gap    [expr {($core_ury - $core_lly - 3 * $bank_height) / 4.0}]

# The banks' pins lie at the M4 track pitch, but place_macro -exact keeps
# them where the row grid puts them. Each bank is moved down a row at a time
# until its pins sit on the M4 tracks, since the router finds no way into a
# pin between tracks.
set pin_layer   [$tech findLayer M4]
set pin_tracks  [[$block findTrackGrid $pin_layer] getGridY]
set track_start [lindex $pin_tracks 0]
set track_pitch [expr {[lindex $pin_tracks 1] - [lindex $pin_tracks 0]}]
set pin_offset  ""
foreach mterm [[$bank(dividend) getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {$pin_offset eq "" && [$shape getTechLayer] eq $pin_layer} {
                set pin_offset [expr {([$shape yMin] + [$shape yMax]) / 2}]
            }
        }
    }
}
if {$pin_offset eq ""} {
    error "floorplan: the banks have no pin on M4"
}

set top_edge $core_ury
foreach role $bank_order {
    set bank_y [expr {$top_edge - $bank_gap - $bank_height}]
    set bank_y [expr {$core_lly + [snap_down [expr {$bank_y - $core_lly}] $row_height]}]
    set rows_down 0
    while {(round($bank_y * $dbu) + $pin_offset - $track_start) % $track_pitch != 0} {
        set bank_y [expr {$bank_y - $row_height}]
        if {[incr rows_down] > $track_pitch} {
            error "floorplan: no row puts the $role bank's pins on the M4 tracks"
        }
    }
    place_macro -macro_name [$bank($role) getName] \
        -location [list $core_llx $bank_y] -orientation MY -exact
    $bank($role) setPlacementStatus FIRM
    set top_edge $bank_y
}

# ============================================================================
# Taps
# ============================================================================

tapcell \
    -distance       $tap_spacing \
    -tapcell_master [$tap_master getName] \
    -endcap_master  [$tap_master getName] \
    -halo_width_x   $bank_halo \
    -halo_width_y   $bank_halo

# ============================================================================
# Pins on the north edge
# ============================================================================

# ----------------------------------------------------------------------------
# Order from west to east
# ----------------------------------------------------------------------------

# Buses keep the netlist's order among themselves and run in bit order.
proc bit_index {name} {
    if {[regexp {\[([0-9]+)\]$} $name -> index]} {
        return $index
    }
    return 0
}

proc bus_name {name} {
    regsub {\[[0-9]+\]$} $name "" base
    return $base
}

set groups {scan_in opnd inputs outputs scan_out}
foreach group $groups {
    set members($group) {}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set base [bus_name $name]
    if {$base eq "scan_in"} {
        set group scan_in
    } elseif {$base eq "scan_out"} {
        set group scan_out
    } elseif {[string match "opnd_*" $base] && [$bterm getIoType] eq "INPUT"} {
        set group opnd
    } elseif {[$bterm getIoType] eq "INPUT"} {
        set group inputs
    } else {
        set group outputs
    }
    lappend members($group) [list $base [bit_index $name] $name]
}

set pin_order {}
foreach group $groups {
    set buses {}
    foreach member $members($group) {
        if {[lindex $member 0] ni $buses} {
            lappend buses [lindex $member 0]
        }
    }
    foreach base $buses {
        set bits {}
        foreach member $members($group) {
            if {[lindex $member 0] eq $base} {
                lappend bits $member
            }
        }
        foreach member [lsort -integer -index 1 $bits] {
            lappend pin_order [lindex $member 2]
        }
    }
}

# ----------------------------------------------------------------------------
# Spread over the M5 tracks of the core's width
# ----------------------------------------------------------------------------

set pin_layer  [$tech findLayer M5]
set pin_tracks {}
foreach x [[$block findTrackGrid $pin_layer] getGridX] {
    set x [microns $x]
    if {$x >= $core_llx && $x <= $core_urx} {
        lappend pin_tracks $x
    }
}
set pin_count [llength $pin_order]
set track_step [expr {double([llength $pin_tracks] - 1) / ($pin_count - 1)}]
if {$track_step < 2.0} {
    error "floorplan: $pin_count pins need more than the [llength $pin_tracks] M5 tracks of the north edge"
}

set index 0
foreach name $pin_order {
    set x [lindex $pin_tracks [expr {int(round($index * $track_step))}]]
    place_pin -pin_name $name -layer M5 -location [list $x $height] -force_to_die_boundary
    incr index
}

# ============================================================================
# Power grid
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# M6 strap pitch from the M6 share
# ----------------------------------------------------------------------------

# A strap blocks every M6 track whose wire would come closer than the
# spacing that the layer's table asks beside a strap this wide, which is more
# than the plain spacing. The pitch keeps each pair of straps under 11 % of
# the M6 tracks, below the 12 % at which the top keeps its third of M6.
set m6_layer   [$tech findLayer M6]
set m6_pitch   [microns [$m6_layer getPitch]]
set m6_width   0.288
set m6_spacing 0.096
set m6_wide    [microns [$m6_layer getSpacing [expr {round($m6_width * $dbu)}] [expr {round(10.0 * $dbu)}]]]
set m6_keepout [expr {$m6_wide + [microns [$m6_layer getWidth]] / 2.0}]
set m6_blocked [expr {ceil((2 * $m6_width + $m6_spacing + 2 * $m6_keepout) / $m6_pitch)}]
set m6_share   0.11
set m6_strap_pitch [expr {ceil($m6_blocked / $m6_share) * $m6_pitch}]

# ----------------------------------------------------------------------------
# Rails, straps and bank connections
# ----------------------------------------------------------------------------

define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_strap_pitch -offset 0.5
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Each bank draws its whole current through its M4 rails. Dense M5 straps
# over the bank join every rail to the M6 straps above, where the lane's
# own M5 pitch would reach only one or two of them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# ============================================================================
# M6 kept for the top
# ============================================================================

# The lane's router leaves M6 free over the northern 40 % of the lane. With
# the lane's straps taken off, over a third of the lane's M6 tracks stay for
# the top's buses.
set band_bottom [expr {0.6 * $height}]
odb::dbObstruction_create $block $m6_layer \
    0 [expr {round($band_bottom * $dbu)}] [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]

# ============================================================================
# Checks and database
# ============================================================================

check_macros
check_supplies {VDD VSS} floorplan

set report [open $::env(BUILD_DIR)/reports/1_floorplan.rpt w]
puts $report [format "%-22s %10.2f um2" "cell area as scanned" $cell_area]
puts $report [format "%-22s %10.2f um2" "macro area" $macro_area]
puts $report [format "%-22s %10.2f um2" "tap area estimate" $tap_total]
puts $report [format "%-22s %10.1f %%" "utilization" [expr {100.0 * $utilization}]]
puts $report [format "%-22s %10.3f x %.3f um" "outline" $width $height]
puts $report [format "%-22s %10.3f x %.3f um" "core" [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]
puts $report [format "%-22s %10.3f um" "M6 strap pitch" $m6_strap_pitch]
puts $report [format "%-22s %10.1f %%" "M6 tracks in straps" [expr {100.0 * $m6_blocked * $m6_pitch / $m6_strap_pitch}]]
puts $report [format "%-22s %10.3f um" "M6 band from" $band_bottom]
close $report

write_db  $::env(BUILD_DIR)/1_floorplan.odb
write_def $::env(BUILD_DIR)/1_floorplan.def
