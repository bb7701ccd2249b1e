# ============================================================================
# report_hold_cells.tcl -- hold cells by start and end group
# ============================================================================

source [file join [file dirname [info script]] $::env(CORNERS_SCRIPT)]

read_db $::env(DATABASE)
set_top_wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------

# A register is named by its unit (the first part of its hierarchical name)
# and its clock. Lockup latches and the lanes' pins are groups of their own.
set register_clock [dict create]
foreach clock {clk reg_clk tck} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set register_clock [get_full_name $cell] $clock
    }
}

proc unit_of {name} {
    regsub {^\\} $name {} name
    if {[regexp {^(u_[A-Za-z0-9_]+?)(_\d+)?[./\[]} $name -> unit]} {
        return $unit
    }
    if {[regexp {^([A-Za-z]+)} $name -> stem]} {
        return $stem
    }
    return $name
}

proc pin_group {pin side} {
    global register_clock
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        regsub {\[\d+\]$} $name {} base
        foreach prefix {opnd_ issue_ wake_ scan_in scan_out reg_ wb_data wb_be wb_tag wb_group} {
            if {[string match ${prefix}* $base]} {
                return "port ${prefix}*"
            }
        }
        return "port $base"
    }
    if {[regexp {^u_lane[0-7]/(.*)$} $name -> lane_pin]} {
        regsub {\[\d+\]$} $lane_pin {} lane_pin
        regsub {\d+$} $lane_pin {} lane_pin
        return "lane $lane_pin"
    }
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set pin_name [get_property $pin lib_pin_name]
    if {[string match DLL* $master] || [string match DHL* $master]} {
        return "lockup latch"
    }
    set clock [expr {[dict exists $register_clock $cell_name] ? [dict get $register_clock $cell_name] : "?"}]
    set group "[unit_of $cell_name] ($clock)"
    if {$side eq "end" && $pin_name ne "D"} {
        append group " $pin_name"
    }
    return $group
}

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

# repair_timing names its hold buffers hold<N>. The delay cells that the flow
# puts on crossings and on reg_clk are counted apart.
set pairs [dict create]
set starts [dict create]
set ends [dict create]
set count 0
set others [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} {
        if {[regexp {^(crossing_delay|reg_clk_delay)\d+$} $name -> kind]} {
            dict incr others $kind
        }
        continue
    }
    incr count
    set input [get_pins $name/A]
    set output [get_pins $name/Y]

    set start_groups {}
    foreach start [get_fanin -to $input -startpoints_only -flat] {
        lappend start_groups [pin_group $start start]
    }
    set end_groups {}
    foreach end [get_fanout -from $output -endpoints_only -flat] {
        lappend end_groups [pin_group $end end]
    }
    set start_groups [lsort -unique $start_groups]
    set end_groups [lsort -unique $end_groups]
    set start_key [expr {[llength $start_groups] > 3 ? "several ([llength $start_groups] groups)" : [join $start_groups ", "]}]
    set end_key [expr {[llength $end_groups] > 3 ? "several ([llength $end_groups] groups)" : [join $end_groups ", "]}]
    dict incr pairs [list $start_key $end_key]
    foreach group $start_groups {
        dict incr starts $group
    }
    foreach group $end_groups {
        dict incr ends $group
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $::env(REPORT) w]
puts $channel "Hold cells of $::env(DATABASE)"
puts $channel [format "%-40s %6d" "hold buffers from repair" $count]
dict for {kind number} $others {
    puts $channel [format "%-40s %6d" "$kind cells" $number]
}
puts $channel ""
puts $channel "By start and end group (a cell counts once)"
puts $channel [format "%6s  %-44s  %s" cells start end]
foreach {key number} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
    lassign $key start end
    puts $channel [format "%6d  %-44s  %s" $number $start $end]
}
foreach {title table} [list "By start group" $starts "By end group" $ends] {
    puts $channel ""
    puts $channel "$title (a cell counts under each of its groups)"
    foreach {group number} [lsort -stride 2 -index 1 -integer -decreasing $table] {
        puts $channel [format "%6d  %s" $number $group]
    }
}
close $channel
puts "hold cells: $count, see $::env(REPORT)"
