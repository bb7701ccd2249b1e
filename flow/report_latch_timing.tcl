# ============================================================================
# report_latch_timing.tcl -- latch borrowing and setup slack at SS
# ============================================================================

set flow [file dirname [file normalize [info script]]]
set script [file tail [info script]]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "latch timing: $name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [file normalize [setting $name]]
    if {![file readable $path]} {
        error "latch timing: $name $path cannot be read"
    }
    return $path
}

proc ps {seconds} {
    format %.1f [expr {round($seconds * 1e13) / 10.0}]
}

# ============================================================================
# Table over the modes
# ============================================================================

# Each mode's session leaves a TSV beside its report. Given their list, this
# script only gathers them into one table.
if {[info exists ::env(LATCH_RESULTS)]} {
    set rows {}
    set borrowers {}
    set databases {}
    foreach file $::env(LATCH_RESULTS) {
        if {![file readable $file]} {
            error "latch timing: no results $file, the session did not finish"
        }
        set channel [open $file]
        set items [dict create]
        set latches {}
        foreach line [split [string trim [read $channel]] \n] {
            set fields [split $line \t]
            switch -- [lindex $fields 0] {
                borrow {
                    lappend latches [lrange $fields 1 end]
                }
                mode - database - worst - worst_registers - latches - untimed {
                    dict set items [lindex $fields 0] [lrange $fields 1 end]
                }
                default {
                    error "latch timing: $file: unknown line '$line'"
                }
            }
        }
        close $channel
        foreach item {mode database worst worst_registers latches untimed} {
            if {![dict exists $items $item]} {
                error "latch timing: $file gives no $item"
            }
        }
        set mode [lindex [dict get $items mode] 0]
        lappend databases [lindex [dict get $items database] 0]
        set largest --
        if {[llength $latches]} {
            set largest [lindex [lsort -real -decreasing -index 1 $latches] 0 1]
        }
        lappend rows [list $mode [lindex [dict get $items worst] 0] [lindex [dict get $items worst_registers] 0] \
            [llength $latches] $largest [lindex [dict get $items latches] 0] [lindex [dict get $items untimed] 0]]
        dict set borrowers $mode $latches
    }

    set channel [open [setting REPORT] w]
    puts $channel "$script: latch borrowing at SS of [join [lsort -unique $databases] {, }]"
    puts $channel ""
    puts $channel "Worst setup slack and borrowing by mode, in ps. The register column counts flip-flops,"
    puts $channel "macros, outputs and gate enables, and leaves the latches out."
    set line [format "%-8s %10s %10s %10s %10s %8s %8s" mode all registers borrowing largest latches untimed]
    puts $channel $line
    puts $channel [string repeat - [string length $line]]
    foreach row $rows {
        puts $channel [format "%-8s %10s %10s %10s %10s %8s %8s" {*}$row]
    }
    dict for {mode latches} $borrowers {
        puts $channel ""
        puts $channel "Latches that borrow in $mode: [llength $latches]"
        foreach latch $latches {
            lassign $latch name borrowed slack
            puts $channel [format "  %-44s borrows %7s ps, slack %7s ps" $name $borrowed $slack]
        }
    }
    close $channel
    puts "latch timing: [llength $rows] modes, see [setting REPORT]"
    exit 0
}

# ============================================================================
# Views at SS
# ============================================================================

set mode       [setting MODE]
set database   [input_file DATABASE]
set parasitics [input_file SPEF_FILE]
set lane_view  [file join [setting LANE_DIR] vdiv_lane_ss.lib]
set sdc        [file normalize [file join $flow .. constraints vdiv_top_$mode.sdc]]
set report     [file normalize [setting REPORT]]
file delete -force $report [file rootname $report].tsv
foreach path [list $lane_view $sdc] {
    if {![file readable $path]} {
        error "latch timing: $path cannot be read"
    }
}

source [file join $flow kit.tcl]
source [file join $flow checks.tcl]
read_liberty $lane_view
read_db $database

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The parasitics are read ahead of the constraints, so the port budgets'
# reference pin is chosen on extracted wires, as sign-off chooses it.
read_spef $parasitics

# A driver without loads needs no parasitics, such as a spare gate's output.
# Any other driver left bare means the file does not fit the database.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated} \
        $annotation -> unannotated names partial]} {
    error "latch timing: parasitic annotation not understood"
}
set bare {}
foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$pin ne "" && $net eq "NULL"} {
        continue
    }
    if {$net eq "" || [llength [sta::net_load_pins $net]]} {
        lappend bare $name
    }
}
if {[llength $bare] + $partial > 0} {
    error "latch timing: $parasitics leaves [llength $bare] loaded drivers bare and $partial in part\
        ([lrange $bare 0 4])"
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Latches
# ============================================================================

proc latch_role {name} {
    foreach {pattern role} {*u_entry_latch* entry *u_exit_latch* exit *lockup* lockup} {
        if {[string match $pattern $name]} {
            return $role
        }
    }
    return other
}

# report_checks prints the borrowed time, which the path objects do not give.
# The report's arrival must equal the path's, or the figures are not trusted.
proc borrowed_time {pin end} {
    with_output_to_variable text {report_checks -to $pin -path_delay max -format full -digits 4}
    set scale [sta::unit_scale time]
    if {![regexp -line {^\s*(-?[\d.]+)\s+data arrival time} $text -> arrival]} {
        error "latch timing: no arrival in the report to [get_full_name $pin]"
    }
    if {abs($arrival * $scale - [$end data_arrival_time]) > 1e-15} {
        error "latch timing: the report to [get_full_name $pin] gives arrival $arrival, the path [$end data_arrival_time]"
    }
    if {![$end is_latch_check]} {
        return {-- --}
    }
    if {![regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+time borrowed from endpoint} $text -> borrowed]} {
        error "latch timing: no borrowed time in the report to [get_full_name $pin]"
    }
    set limit --
    if {[regexp -line {^max time borrow\s+(-?[\d.]+)} $text -> limit]} {
        set limit [ps [expr {$limit * $scale}]]
    }
    return [list [ps [expr {$borrowed * $scale}]] $limit]
}

set latch_pins [dict create]
foreach pin [all_registers -level_sensitive -data_pins] {
    dict set latch_pins [get_full_name $pin] $pin
}
if {![dict size $latch_pins]} {
    error "latch timing: $database has no latch"
}

set rows {}
set borrowing {}
set untimed 0
foreach name [lsort -dictionary [dict keys $latch_pins]] {
    set pin [dict get $latch_pins $name]
    set cell [get_cells -of_objects $pin]
    set latch [get_full_name $cell]
    set master [get_property $cell ref_name]
    set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        incr untimed
        lappend rows [list $latch [latch_role $latch] $master untimed -- -- -- --]
        continue
    }
    set end [lindex $ends 0]
    lassign [borrowed_time $pin $end] borrowed limit
    set slack [ps [$end slack]]
    lappend rows [list $latch [latch_role $latch] $master [get_full_name [get_property $end startpoint]] \
        [ps [$end data_arrival_time]] $borrowed $limit $slack]
    if {$borrowed ne "--" && $borrowed > 0} {
        lappend borrowing [list $latch $borrowed $slack]
    }
}

# ============================================================================
# Worst setup slack
# ============================================================================

# Paths are ranked by endpoint within each group, so one more than the
# latches' count reaches the worst other endpoint of every group.
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
set register_end ""
foreach end [find_timing_paths -path_delay max -group_path_count [expr {[dict size $latch_pins] + 1}] \
        -endpoint_path_count 1 -sort_by_slack] {
    if {![dict exists $latch_pins [get_full_name [get_property $end endpoint]]]} {
        set register_end $end
        break
    }
}
if {$worst eq "" || $register_end eq ""} {
    error "latch timing: no setup path found in $mode"
}

# ============================================================================
# Report
# ============================================================================

set channel [open $report w]
puts $channel "$script: latch setup at SS in $mode of $database"
puts $channel "parasitics $parasitics, drivers without them $unannotated, none with loads"
puts $channel "constraints $sdc"
puts $channel ""
puts $channel [format "%-28s %8s ps  %s" "worst setup slack" [ps [$worst slack]] \
    [get_full_name [get_property $worst endpoint]]]
puts $channel [format "%-28s %8s ps  %s" "without the latches" [ps [$register_end slack]] \
    [get_full_name [get_property $register_end endpoint]]]
puts $channel [format "%-28s %8d" "latches" [dict size $latch_pins]]
puts $channel [format "%-28s %8d" "latches without a setup path" $untimed]
puts $channel [format "%-28s %8d" "latches that borrow" [llength $borrowing]]

puts $channel ""
puts $channel "Worst setup path into each latch's D, times in ps"
set line [format "%-38s %-6s %-18s %-46s %8s %8s %8s %8s" latch role master "start point" arrival borrowed limit slack]
puts $channel $line
puts $channel [string repeat - [string length $line]]
foreach row $rows {
    puts $channel [format "%-38s %-6s %-18s %-46s %8s %8s %8s %8s" {*}$row]
}

puts $channel ""
puts $channel "Latches that borrow in $mode"
foreach latch $borrowing {
    lassign $latch name borrowed slack
    puts $channel [format "  %-44s borrows %7s ps, slack %7s ps" $name $borrowed $slack]
}
if {![llength $borrowing]} {
    puts $channel "  none"
}
close $channel

# Results for the table over the modes
set channel [open [file rootname $report].tsv w]
puts $channel [join [list mode $mode] \t]
puts $channel [join [list database $database] \t]
puts $channel [join [list worst [ps [$worst slack]] [get_full_name [get_property $worst endpoint]]] \t]
puts $channel [join [list worst_registers [ps [$register_end slack]] \
    [get_full_name [get_property $register_end endpoint]]] \t]
puts $channel [join [list latches [dict size $latch_pins]] \t]
puts $channel [join [list untimed $untimed] \t]
foreach latch $borrowing {
    puts $channel [join [concat borrow $latch] \t]
}
close $channel
puts "latch timing: $mode, [llength $borrowing] of [dict size $latch_pins] latches borrow, see $report"
