# ============================================================================
# flat_timing.tcl -- top and lanes timed flat, one mode and corner
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat timing: $name is not set"
    }
    return $::env($name)
}

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# Items every session must report, checked again over all sessions
set required {parasitics setup reg_setup hold crossing_setup crossing_hold lane7_operand_hold issue_hold
    clock_skew lane_insertion}

# ============================================================================
# Table over all sessions
# ============================================================================

if {[info exists ::env(FLAT_RESULTS)]} {
    set columns {setup reg_setup hold crossing_setup crossing_hold lane7_operand_hold issue_hold
        clock_skew lane_insertion}
    set line [format "%-8s %-6s %9s %9s %9s %9s %9s %9s %9s %9s %9s  %s" mode corner \
        "setup" "reg-setup" "hold" "x-setup" "x-hold" "l7-opnd" "issue" "skew" "lane-ins" verdict]
    puts "Flat timing, slack and clock figures in ps"
    puts $line
    puts [string repeat - [string length $line]]
    set failures {}
    foreach folder $::env(FLAT_RESULTS) {
        set session [file tail [file dirname $folder]]/[file tail $folder]
        set file [file join $folder summary.tsv]
        if {![file exists $file]} {
            puts [format "%-8s %-6s %s" [file tail [file dirname $folder]] [file tail $folder] \
                "no summary, the session did not finish"]
            lappend failures "$session: no summary"
            continue
        }
        set channel [open $file]
        set items {}
        foreach row [split [string trim [read $channel]] \n] {
            lassign [split $row \t] item figure verdict
            dict set items $item [list $figure $verdict]
        }
        close $channel
        set cells {}
        set verdict PASS
        foreach item $required {
            if {![dict exists $items $item]} {
                lappend failures "$session: $item missing"
                set verdict FAIL
                continue
            }
            lassign [dict get $items $item] figure passed
            if {$passed ne "PASS"} {
                lappend failures "$session: $item $figure"
                set verdict FAIL
            }
        }
        foreach item $columns {
            set cell --
            if {[dict exists $items $item]} {
                set cell [lindex [dict get $items $item] 0 0]
            }
            lappend cells $cell
        }
        puts [format "%-8s %-6s %9s %9s %9s %9s %9s %9s %9s %9s %9s  %s" \
            [file tail [file dirname $folder]] [file tail $folder] {*}$cells $verdict]
    }
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "[llength $::env(FLAT_RESULTS)] sessions, [llength $failures] failures"
    exit [expr {[llength $failures] > 0}]
}

# ============================================================================
# Session settings
# ============================================================================

set mode   [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out    [file normalize [setting FLAT_OUT]]
file mkdir $out

foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF} {
    set input($name) [file normalize [setting $name]]
}

set sdc [file join $root constraints vdiv_top_$mode.sdc]
if {[info exists ::env(FLAT_SDC)]} {
    set sdc [file normalize $::env(FLAT_SDC)]
}

set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
set started [clock seconds]

proc step {name} {
    puts "flat timing: $name at [expr {[clock seconds] - $::started}] s"
}

# ============================================================================
# Libraries of the corner
# ============================================================================

# Clock gates: a copy of each sequential library drops the condition on the
# gate's clock arc. With ENA or SE held at 1, as in shift, OpenSTA otherwise
# passes no rising edge through the gate and leaves its registers untimed.
set kit [file join [setting PLATFORM_DIR] lib NLDM]
file mkdir $out/liberty
suppress_msg 1212

foreach flavour {LVT SLVT} {
    foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set liberty [glob $kit/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${issue}.lib*]
        if {$group eq "SEQ"} {
            set channel [open $liberty]
            set text [read $channel]
            close $channel
            regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text
            set liberty $out/liberty/[file tail $liberty]
            set channel [open $liberty w]
            puts -nonewline $channel $text
            close $channel
        }
        read_liberty $liberty
    }
}

# The constraints' outside driver is an RVT buffer.
read_liberty [glob $kit/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib*]

# The bank macro has one view, its typical one.
read_liberty $kit/fakeregfile_128x64.lib

# ============================================================================
# Netlists and parasitics
# ============================================================================

read_verilog $input(LANE_NETLIST)
read_verilog $input(TOP_NETLIST)
link_design vdiv_top
step linked

# The top's parasitics are read first. Each lane's then extend the top's nets
# at the lane pins, whereas in the other order the top's replace the lanes'
# part of every net that crosses a boundary.
read_spef $input(TOP_SPEF)
foreach lane $lane_instances {
    read_spef -path $lane $input(LANE_SPEF)
}
step "parasitics read"

# ============================================================================
# Constraints of the mode
# ============================================================================

# Each change of these settings times the whole design again, so they are
# made before the SDC asks for its first arrival.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC finds the mean clock arrival on the built tree, and is read from the
# project's root as sign-off reads it. It sets its loads before it asks for
# that arrival, so the parasitics read ahead of it stand. A load set after it
# would be timed wrongly until they were read again.
set clock_tree_built 1
cd $root
source $sdc
cd $out
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        set_propagated_clock $clock
    }
}
step "constraints read"

# ============================================================================
# Results
# ============================================================================

set summary {}
set failed 0

proc result {item figure passed} {
    lappend ::summary [list $item $figure [expr {$passed ? "PASS" : "FAIL"}]]
    if {!$passed} {
        incr ::failed
    }
}

proc grouping {pin} {
    set name [get_full_name $pin]
    foreach lane $::lane_instances {
        if {[string match $lane/* $name]} {
            return $lane
        }
    }
    return top
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open parasitics.rpt w]
puts $channel $annotation
close $channel

# A driver without loads needs no parasitics. An output pin on no net, such
# as a full adder's unused carry, comes back as the null object NULL, which
# the load query must not be given.
if {[regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated} \
        $annotation -> count names partial]} {
    set bare 0
    foreach name [split [string trim $names] \n] {
        set name [string trim $name]
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
        if {$pin ne "" && $net eq "NULL"} {
            continue
        }
        if {$net eq "" || [llength [sta::net_load_pins $net]]} {
            incr bare
        }
    }
    result parasitics "$bare+$partial" [expr {$bare + $partial == 0}]
} else {
    result parasitics "unread" 0
}

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------

# Setup must be met everywhere. Hold keeps the floor of 5 ps, and setup at
# flip-flops, macros, outputs and clock-gate enables that of 30 ps; the scan
# entry and exit latches, which borrow, are left to the first item.
set hold_floor  5
set setup_floor 30
if {[info exists ::env(FLAT_HOLD_FLOOR_PS)]} {
    set hold_floor $::env(FLAT_HOLD_FLOOR_PS)
}
if {[info exists ::env(FLAT_SETUP_FLOOR_PS)]} {
    set setup_floor $::env(FLAT_SETUP_FLOOR_PS)
}
set hold_floor  [expr {$hold_floor * 1e-12}]
set setup_floor [expr {$setup_floor * 1e-12}]
set floor [list setup 0 hold $hold_floor]
foreach {side item} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    result $item [ps $worst] [expr {$worst >= [dict get $floor $item]}]
    report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $item.rpt
}

set register_end ""
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $end endpoint]
    if {[regexp {lockup|g_chain} [get_full_name $pin]]} {
        continue
    }
    set register_end $end
    break
}
if {$register_end eq ""} {
    result reg_setup "no path outside the lockup latches" 0
} else {
    result reg_setup [list [ps [$register_end slack]] [get_full_name [get_property $register_end endpoint]]] \
        [expr {[$register_end slack] >= $setup_floor}]
}
step timed

# ----------------------------------------------------------------------------
# Paths across a lane boundary
# ----------------------------------------------------------------------------

# A path crosses a boundary exactly when it passes a load on the other side
# from its net's driver. Ranking those loads by slack avoids a search filtered
# through every lane pin, which took minutes for each side.
set crossing {}
set seen {}
foreach pin [get_pins -quiet [lmap lane $lane_instances { string cat $lane /* }]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
        continue
    }
    dict set seen [get_full_name $net] 1
    set drivers [sta::net_driver_pins $net]
    if {![llength $drivers]} {
        continue
    }
    set source [grouping [lindex $drivers 0]]
    foreach load [sta::net_load_pins $net] {
        if {[grouping $load] ne $source} {
            lappend crossing $load
        }
    }
}

# All loads are ranked before the first filtered search, since a ranking read
# after such searches left out the worst loads in one run. A pin's slack has
# no clock pessimism removed, so the worst paths are then searched through the
# 100 worst loads together.
set ranked {max {} min {}}
foreach load $crossing {
    foreach side {max min} {
        set path [sta::vertex_worst_slack_path [lindex [$load vertices] 0] $side]
        if {$path ne "NULL" && [$path slack] < 1e-6} {
            dict lappend ranked $side [list [$path slack] $load]
        }
    }
}

foreach {side item} {max crossing_setup min crossing_hold} {
    if {![llength [dict get $ranked $side]]} {
        result $item "none of [llength $crossing] loads timed" 0
        continue
    }
    set worst_loads [lrange [lsort -real -index 0 [dict get $ranked $side]] 0 99]
    set through [lmap entry $worst_loads { lindex $entry 1 }]
    set names {}
    foreach load $through {
        dict set names [get_full_name $load] 1
    }
    set ends [lrange [find_timing_paths -through $through -path_delay $side \
        -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4]
    if {![llength $ends]} {
        result $item "no path through [llength $through] loads" 0
        continue
    }

    set channel [open $item.tsv w]
    foreach end $ends {
        set from [get_property $end startpoint]
        set to   [get_property $end endpoint]
        set at   --
        foreach pin [[$end path] pins] {
            if {[dict exists $names [get_full_name $pin]]} {
                set at [get_full_name $pin]
                break
            }
        }
        puts $channel [join [list [ps [$end slack]] [grouping $from] [grouping $to] \
            [get_full_name $from] $at [get_full_name $to]] \t]
    }
    close $channel
    set worst [lindex $ends 0]
    set way "[grouping [get_property $worst startpoint]]>[grouping [get_property $worst endpoint]]"
    result $item [list [ps [$worst slack]] $way] [expr {[$worst slack] >= 0}]
    report_checks -through $through -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $item.rpt
}
step "boundary paths found"

# ----------------------------------------------------------------------------
# Named hold classes of the design review, row 47
# ----------------------------------------------------------------------------

# The operand feed-through into the lane at the east end of the trunk, and
# the top's issue-port registers, are reported by name, each with its worst
# hold path, and judged against the hold floor. An empty class fails.
proc named_hold {item pins what} {
    if {![llength $pins]} {
        result $item "no $what found" 0
        return
    }
    set ends [find_timing_paths -through $pins -path_delay min -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        result $item "no hold path through [llength $pins] $what" 0
        return
    }
    set worst [lindex $ends 0]
    result $item [list [ps [$worst slack]] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]] [expr {[$worst slack] >= $::hold_floor}]
    report_checks -through $pins -path_delay min -group_path_count 1 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $item.rpt
}

named_hold lane7_operand_hold [get_pins -quiet {u_lane7/opnd_dividend[*] u_lane7/opnd_divisor[*]}] \
    "operand pins of u_lane7"
set issue_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
    if {[string match {u_issue.*} [get_full_name [$pin instance]]]} {
        lappend issue_pins $pin
    }
}
named_hold issue_hold $issue_pins "data pins of u_issue registers"
step "named hold classes found"

# ----------------------------------------------------------------------------
# Clock insertion and skew across the hierarchy
# ----------------------------------------------------------------------------

# The latency of a pin is the rising edge's, midway between the early and
# the late arrival as sign-off takes it, less the edge's time at the source.
proc latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || $path eq ""} {
            return {}
        }
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
            return {}
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    }
    return [list $clock [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

# Flops by clock and group. The banks' clock pins are no sinks of the tree.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match fakeregfile* [get_property [$pin instance] ref_name]]} {
        continue
    }
    set found [latency $pin]
    if {[llength $found]} {
        dict lappend sinks [list [lindex $found 0] [grouping $pin]] [lindex $found 1]
    }
}

# A lane's clock enters at the first cells on its clk net.
set entries {}
foreach lane $lane_instances {
    set times {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/clk]] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
            continue
        }
        set found [latency $pin]
        if {[llength $found]} {
            lappend times [lindex $found 1]
        }
    }
    if {[llength $times]} {
        dict set entries $lane [tcl::mathfunc::min {*}$times]
    }
}

set channel [open clock.tsv w]
puts $channel [join {clock group registers min_ps mean_ps max_ps entry_ps insertion_ps} \t]
set all_clk {}
set insertion {}
set absent {}
foreach clock [lsort -unique [lmap key [dict keys $sinks] { lindex $key 0 }]] {
    foreach group [concat top $lane_instances] {
        if {![dict exists $sinks [list $clock $group]]} {
            if {$clock eq "clk"} {
                lappend absent $group
            }
            continue
        }
        set times [dict get $sinks [list $clock $group]]
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set entry --
        set inside --
        if {$clock eq "clk" && [dict exists $entries $group]} {
            set entry [ps [dict get $entries $group]]
            set inside [ps [expr {$high - [dict get $entries $group]}]]
            lappend insertion [expr {$high - [dict get $entries $group]}]
        }
        if {$clock eq "clk"} {
            lappend all_clk $low $high
        }
        puts $channel [join [list $clock $group [llength $times] [ps $low] [ps $mean] [ps $high] \
            $entry $inside] \t]
    }
}
close $channel

if {[llength $absent] || ![llength $all_clk]} {
    result clock_skew "no clk registers in [join $absent ,]" 0
} else {
    result clock_skew [ps [expr {[tcl::mathfunc::max {*}$all_clk] - [tcl::mathfunc::min {*}$all_clk]}]] 1
}
if {[llength $insertion] != [llength $lane_instances]} {
    result lane_insertion "[llength $insertion] of [llength $lane_instances] lanes" 0
} else {
    result lane_insertion [ps [tcl::mathfunc::max {*}$insertion]] 1
}

# ============================================================================
# Summary
# ============================================================================

set channel [open summary.tsv w]
foreach row $summary {
    puts $channel [join $row \t]
}
close $channel

puts "Flat timing of vdiv_top, mode $mode, corner $corner, [expr {[clock seconds] - $started}] s"
puts [format "%-16s %-28s %s" item figure verdict]
foreach row $summary {
    puts [format "%-16s %-28s %s" {*}$row]
}
puts "Clock latency by group (ps), from clock.tsv:"
set channel [open clock.tsv]
puts -nonewline [read $channel]
close $channel
puts "$failed failed"
exit [expr {$failed > 0}]
