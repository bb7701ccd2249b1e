# ============================================================================
# report_hold_cells.tcl -- hold cells by group and by class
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
# Clock branches
# ----------------------------------------------------------------------------

# A register's branch is the nearest clock gate on the way back from its
# clock pin, or the clock port if there is none. Tree buffers, inverters and
# the reg_clk delay cells are passed. Any other cell with more than one input
# ends the walk and names the branch itself.
set branch_of_net [dict create]

proc net_branch {net} {
    global branch_of_net
    set visited {}
    while {true} {
        set name [$net getName]
        if {[dict exists $branch_of_net $name]} {
            set branch [dict get $branch_of_net $name]
            break
        }
        lappend visited $name
        set branch ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set branch [$bterm getName]
            }
        }
        if {$branch ne ""} {
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "clock branch: net $name has no driver"
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[string match ICG* [[$inst getMaster] getName]] || [llength $inputs] != 1} {
            set branch [$inst getName]
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    regsub -all {\\} $branch {} branch
    foreach name $visited {
        dict set branch_of_net $name $branch
    }
    return $branch
}

proc cell_branch {cell} {
    set inst [sta::sta_to_db_inst $cell]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk} && [$iterm getNet] ne "NULL"} {
            return [net_branch [$iterm getNet]]
        }
    }
    error "clock branch: [get_full_name $cell] has no connected clock pin"
}

# ----------------------------------------------------------------------------
# Chain latches
# ----------------------------------------------------------------------------

# A latch is in a chain when its output reaches a scan input, a lane's
# scan_in, a scan_out port or another latch.
proc is_latch {cell} {
    regexp {^D[HL]L} [get_property $cell ref_name]
}

set chain_latches [dict create]
foreach cell [all_registers -level_sensitive -cells] {
    if {![is_latch $cell]} {
        continue
    }
    foreach end [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] \
            -endpoints_only -flat] {
        set name [get_full_name $end]
        if {[get_property $end is_port]} {
            set scan [string match scan_out* $name]
        } elseif {[regexp {^u_lane\d+/} $name]} {
            set scan [string match */scan_in* $name]
        } else {
            set owner [get_cells -of_objects $end]
            set scan [expr {[get_property $end lib_pin_name] eq "SI" || [is_latch $owner]}]
        }
        if {$scan} {
            dict set chain_latches [get_full_name $cell] 1
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Start and end kinds
# ----------------------------------------------------------------------------

# Each returns {kind detail branch}. The kind decides the class: scan, lane
# or other. A port has no clock pin and is a branch of its own, so a scan
# link into scan_out counts as one between branches.
proc start_kind {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        regsub {\[\d+\]$} $name {} base
        return [list other "port $base" $base]
    }
    set cell [get_cells -of_objects $pin]
    if {[regexp {^u_lane\d+/} $name]} {
        return [list lane "lane output" [cell_branch $cell]]
    }
    set master [get_property $cell ref_name]
    if {[regexp {^SDF} $master]} {
        return [list scan "scan flop" [cell_branch $cell]]
    }
    if {[is_latch $cell]} {
        return [list scan "latch" [cell_branch $cell]]
    }
    return [list other "flop ([regsub {x.*} $master {}])" [cell_branch $cell]]
}

proc end_kind {pin} {
    global chain_latches
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        regsub {\[\d+\]$} $name {} base
        if {$base eq "scan_out"} {
            return [list scan "port scan_out" scan_out]
        }
        return [list other "port $base" $base]
    }
    set cell [get_cells -of_objects $pin]
    set pin_name [get_property $pin lib_pin_name]
    if {[regexp {^u_lane\d+/} $name]} {
        regsub {\[\d+\]$} $pin_name {} pin_name
        if {$pin_name eq "scan_in"} {
            return [list scan "lane scan_in" [cell_branch $cell]]
        }
        return [list lane "lane input" [cell_branch $cell]]
    }
    set master [get_property $cell ref_name]
    if {[regexp {^SDF} $master] && $pin_name eq "SI"} {
        return [list scan "flop SI" [cell_branch $cell]]
    }
    if {[is_latch $cell]} {
        if {[dict exists $chain_latches [get_full_name $cell]]} {
            return [list scan "chain latch" [cell_branch $cell]]
        }
        return [list other "latch" [cell_branch $cell]]
    }
    if {[string match ICG* $master]} {
        return [list other "clock gate $pin_name" ""]
    }
    if {[regexp {^(SDF|DFF)} $master]} {
        return [list other "flop $pin_name" ""]
    }
    return [list other "[regsub {x.*} $master {}] $pin_name" ""]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Every start in a cell's fan-in reaches every end in its fan-out through the
# cell, so each pair is a path and has one class. A cell whose pairs fall in
# several classes counts once, in the first of them in this order.
set class_order {lane_output lane_input scan_between scan_inside functional}
set class_title {
    scan_inside  "scan links inside one clock branch"
    scan_between "scan links between clock branches"
    functional   "functional paths inside the top"
    lane_output  "paths from a lane output"
    lane_input   "paths into a lane input"
}

proc pair_class {start end} {
    lassign $start start_kind - start_branch
    lassign $end end_kind - end_branch
    if {$start_kind eq "lane"} {
        return lane_output
    }
    if {$end_kind eq "lane"} {
        return lane_input
    }
    if {$start_kind eq "scan" && $end_kind eq "scan"} {
        return [expr {$start_branch eq $end_branch ? "scan_inside" : "scan_between"}]
    }
    return functional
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
set classes [dict create]
set mixed [dict create]
set kinds [dict create]
set branch_pairs [dict create]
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
    set start_kinds {}
    foreach start [get_fanin -to $input -startpoints_only -flat] {
        lappend start_groups [pin_group $start start]
        lappend start_kinds [start_kind $start]
    }
    set end_groups {}
    set end_kinds {}
    foreach end [get_fanout -from $output -endpoints_only -flat] {
        lappend end_groups [pin_group $end end]
        lappend end_kinds [end_kind $end]
    }

    set found {}
    set crossings {}
    foreach start [lsort -unique $start_kinds] {
        foreach end [lsort -unique $end_kinds] {
            set class [pair_class $start $end]
            lappend found $class
            if {$class eq "scan_between"} {
                lappend crossings "[lindex $start 2] > [lindex $end 2]"
            }
        }
    }
    set class none
    foreach candidate $class_order {
        if {$candidate in $found} {
            set class $candidate
            break
        }
    }
    dict incr classes $class
    if {[llength [lsort -unique $found]] > 1} {
        dict incr mixed $class
    }
    set start_details [lsort -unique [lmap kind $start_kinds {lindex $kind 1}]]
    set end_details [lsort -unique [lmap kind $end_kinds {lindex $kind 1}]]
    dict incr kinds [list $class [join $start_details ", "] [join $end_details ", "]]
    foreach key [lsort -unique $crossings] {
        dict incr branch_pairs $key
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
puts $channel "[file tail [info script]]: hold cells of $::env(DATABASE)"
puts $channel [format "%-40s %6d" "hold buffers from repair" $count]
dict for {kind number} $others {
    puts $channel [format "%-40s %6d" "$kind cells" $number]
}

puts $channel ""
puts $channel "By class in order of precedence (a cell counts once, a mixed cell in the first class that it reaches)"
puts $channel [format "%6s  %6s  %s" cells mixed class]
foreach class [concat $class_order none] {
    set number [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
    set shared [expr {[dict exists $mixed $class] ? [dict get $mixed $class] : 0}]
    if {$class eq "none"} {
        set title "without a start or an end"
    } else {
        set title [dict get $class_title $class]
    }
    puts $channel [format "%6d  %6d  %s" $number $shared $title]
}
puts $channel [format "%6d  %6d  %s" $count [tcl::mathop::+ 0 {*}[dict values $mixed]] "all hold buffers"]

puts $channel ""
puts $channel "By class, start kind and end kind (a cell counts once)"
puts $channel [format "%6s  %-13s  %-34s  %s" cells class start end]
foreach {key number} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    lassign $key class start end
    puts $channel [format "%6d  %-13s  %-34s  %s" $number $class $start $end]
}

puts $channel ""
puts $channel "Scan links between clock branches, by launching and capturing branch"
puts $channel "(a cell counts under each of its pairs)"
foreach {key number} [lsort -stride 2 -index 1 -integer -decreasing $branch_pairs] {
    puts $channel [format "%6d  %s" $number $key]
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
set summary [lmap class $class_order {
    format "%s %d" $class [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
}]
puts "hold cells: $count ([join $summary {, }]), see $::env(REPORT)"
