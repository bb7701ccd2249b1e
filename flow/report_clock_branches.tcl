# ============================================================================
# report_clock_branches.tcl -- clock arrival by clock gate and region
# ============================================================================

set script  [file normalize [info script]]
set root    [file dirname [file dirname $script]]
set started [clock milliseconds]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [file normalize [setting $name]]
    if {![file isfile $path]} {
        error "$name: no file $path"
    }
    return $path
}

proc ps {value} {
    format %.1f $value
}

proc plain {name} {
    string map {\\ ""} $name
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ============================================================================
# Timing at one corner
# ============================================================================

proc read_corner {corner database spef sdc lane_view} {
    set kit [file join [setting PLATFORM_DIR] lib NLDM]
    foreach flavour {LVT SLVT} {
        foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            read_liberty [glob $kit/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${issue}.lib*]
        }
    }
    read_liberty [glob $kit/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib*]
    read_liberty $kit/fakeregfile_128x64.lib
    if {$lane_view ne ""} {
        read_liberty $lane_view
    }

    read_db $database
    read_spef $spef

    setting GRADE
    set ::clock_tree_built 1
    set here [pwd]
    cd $::root
    source $sdc
    cd $here
    foreach clock [all_clocks] {
        if {![$clock is_propagated]} {
            set_propagated_clock $clock
        }
    }
}

proc sta_object {name} {
    if {[string first / $name] < 0} {
        set object [get_ports -quiet $name]
    } else {
        set object [get_pins -quiet $name]
    }
    if {[llength $object] != 1} {
        error "timing has no single pin $name"
    }
    return $object
}

# Rising arrival from its source edge, midway between early and late. The
# kit's pin capacitance ranges keep the two apart even at derates of 1.0.
# Behind an odd number of inverters the source edge is the clock's fall.
proc nominal_arrival {name} {
    set object [sta_object $name]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$object vertices] 0] rise $side]
        if {$path eq "NULL" || $path eq "" ||
                ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
            error "no rising clock arrival at $name"
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        lappend times [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
    }
    return [mean $times]
}

# Clock pins of the flip-flops and latches
proc register_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
            lappend pins $clock
        }
    }
    if {![llength $pins]} {
        error "the design has no registers"
    }
    return $pins
}

# ============================================================================
# Lane insertion, measured in the lane's own layout
# ============================================================================

# The clk port's own arrival leaves out the outside driver of the lane's
# constraints. Its arrival behind that driver is read from the clock path of
# one flop's worst path instead.
proc driven_clock_port {register} {
    set times {}
    foreach side {min max} {
        sta::redirect_string_begin
        report_checks -path_delay $side -from [sta_object $register] -format json
        set text [sta::redirect_string_end]
        if {![regexp {"source_clock_edge": "rise"} $text] ||
                ![regexp {"source_clock_path": \[\s*\{([^\}]*)\}} $text -> point] ||
                ![regexp {"pin": "clk"} $point] ||
                ![regexp {"arrival": ([-+0-9.eE]+)} $point -> seconds]} {
            error "no clock path from the clk port in the report of $register"
        }
        lappend times [expr {$seconds * 1e12}]
    }
    return [mean $times]
}

# Lane session of the top's report
proc measure_lane_insertion {corner out} {
    read_corner $corner [input_file DATABASE] [input_file SPEF] [input_file SDC] ""
    unset_timing_derate
    set probe ""
    set times {}
    foreach pin [register_pins] {
        set name "[[$pin getInst] getName]/CLK"
        if {$probe eq "" && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
            set probe $name
        }
        lappend times [nominal_arrival $name]
    }
    if {$probe eq ""} {
        error "the lane has no rising-edge scan flop"
    }
    set port [driven_clock_port $probe]
    set times [lmap time $times {expr {$time - $port}}]
    set channel [open $out.next w]
    puts $channel [join [list [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] \
        [tcl::mathfunc::max {*}$times]] \t]
    close $channel
    file rename -force $out.next $out
}

proc lane_insertion {corner} {
    set database [file join [setting LANE_DIR] 6_final.odb]
    set spef     [input_file LANE_SPEF]
    set sdc      [file normalize [file join [file dirname [setting SDC]] vdiv_lane_shift.sdc]]
    if {[info exists ::env(LANE_SDC)]} {
        set sdc [file normalize $::env(LANE_SDC)]
    }
    foreach path [list $database $sdc] {
        if {![file isfile $path]} {
            error "no file $path"
        }
    }
    set out [file rootname [file normalize [setting REPORT]]]_lane_insertion
    set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
    file delete $out.tsv
    if {[catch {exec env LEVEL=lane CORNER=$corner DATABASE=$database SPEF=$spef SDC=$sdc \
            INSERTION_OUT=$out.tsv [info nameofexecutable] -exit -no_splash -threads $threads \
            $::script > $out.log 2>@1}]} {
        error "lane insertion session failed, see $out.log"
    }
    set channel [open $out.tsv]
    set fields [split [string trim [read $channel]] \t]
    close $channel
    if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 0]]} {
        error "lane insertion table not understood: $fields"
    }
    return $fields
}

# ============================================================================
# Clock tree walk
# ============================================================================

# Clock port, nearest gate and cells to it, {clock gate depth}
proc clock_place {net} {
    global clock_places
    set name [$net getName]
    if {[dict exists $clock_places $name]} {
        return [dict get $clock_places $name]
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
        set place [list [[lindex $bterms 0] getName] "" 0]
        dict set clock_places $name $place
        return $place
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            break
        }
    }
    if {$driver eq ""} {
        error "clock net $name has no driver"
    }
    set inst   [$driver getInst]
    set cell   [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    if {[string match ICG* $cell]} {
        set clock [lindex [clock_place [[$inst findITerm CLK] getNet]] 0]
        set place [list $clock [$inst getName] 0]
    } elseif {[llength $inputs] == 1 && [regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        lassign [clock_place [[lindex $inputs 0] getNet]] clock gate depth
        set place [list $clock $gate [expr {$depth + 1}]]
    } else {
        error "clock net $name is driven by [$inst getName] ($cell), which is no buffer, inverter or clock gate"
    }
    dict set clock_places $name $place
    return $place
}

# ============================================================================
# Report
# ============================================================================

proc branch_row {width label clock rows} {
    set times  [lmap row $rows {lindex $row 0}]
    set depths [lmap row $rows {lindex $row 1}]
    if {![llength $rows]} {
        return [format "%-*s %-8s %9d %8s %8s %8s %7s" $width $label $clock 0 -- -- -- --]
    }
    format "%-*s %-8s %9d %8s %8s %8s %7s" $width $label $clock [llength $rows] [ps [tcl::mathfunc::min {*}$times]] \
        [ps [mean $times]] [ps [tcl::mathfunc::max {*}$times]] \
        "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]"
}

proc report_level {level corner} {
    global clock_places lines
    set database [input_file DATABASE]
    set spef     [input_file SPEF]
    set sdc      [input_file SDC]
    set lane_view ""
    if {$level eq "top"} {
        set lane_view [file join [setting LANE_DIR] vdiv_lane_[string tolower $corner].lib]
        if {![file isfile $lane_view]} {
            error "no lane view $lane_view"
        }
        lassign [lane_insertion $corner] lane_count lane_min lane_mean lane_max
    }

    read_corner $corner $database $spef $sdc $lane_view
    unset_timing_derate
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set clock_places [dict create]

    # Lanes and the top edge of their row
    set lanes {}
    set lane_top ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
            lappend lanes $inst
            set edge [[$inst getBBox] yMax]
            set lane_top [expr {$lane_top eq "" ? $edge : max($lane_top, $edge)}]
        }
    }
    if {$level eq "top" && ![llength $lanes]} {
        error "the top has no lane instances"
    }

    # Registers by gate, or by clock and region where ungated
    set gated   [dict create]
    set ungated [dict create]
    set by_clock [dict create]
    foreach pin [register_pins] {
        set inst [$pin getInst]
        set name "[$inst getName]/CLK"
        lassign [clock_place [$pin getNet]] clock gate depth
        set time [nominal_arrival $name]
        set row [list $time $depth [plain $name]]
        if {$gate ne ""} {
            dict lappend gated $gate $row
        } else {
            set region ""
            if {$level eq "top"} {
                set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
                set region [expr {$y > $lane_top ? "north" : "west"}]
            }
            dict lappend ungated [list $clock $region] $row
        }
        dict lappend by_clock $clock $row
    }

    # Every gate, with its clock
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set clock [lindex [clock_place [[$inst findITerm CLK] getNet]] 0]
            lappend gates [list [$inst getName] $clock]
        }
    }

    lappend lines "Clock arrival by branch, [$block getName], $corner corner"
    lappend lines "Made by flow/report_clock_branches.tcl from [file tail $database], [file tail $spef] and [file tail $sdc]"
    lappend lines ""
    lappend lines "Arrivals are rising edges at the registers' clock pins in ps, with every derate at 1.0 and"
    lappend lines "midway between early and late. Registers are the flip-flops and latches. Depth counts the"
    lappend lines "buffers and inverters between a register and its nearest clock gate, or its clock port."
    if {$level eq "top"} {
        lappend lines "Ungated top registers are split at the lanes' top edge, y = [format %.2f [expr {double($lane_top) / $dbu}]] um,"
        lappend lines "into the north strip above it and the west column. A lane's row adds its own registers'"
        lappend lines "insertion from its clk port, measured in its own layout at $corner, to its clk pin arrival."
    }
    lappend lines ""

    set width 16
    foreach gate $gates {
        set width [expr {max($width, [string length [plain [lindex $gate 0]]])}]
    }
    set heading [format "%-*s %-8s %9s %8s %8s %8s %7s" $width branch clock registers min mean max depth]
    set means [dict create]

    lappend lines "1 Clock gates"
    lappend lines ""
    lappend lines $heading
    foreach gate [lsort -index 0 $gates] {
        lassign $gate name clock
        set rows [expr {[dict exists $gated $name] ? [dict get $gated $name] : {}}]
        lappend lines [branch_row $width [plain $name] $clock $rows]
        if {[llength $rows]} {
            dict lappend means $clock [mean [lmap row $rows {lindex $row 0}]]
        }
    }
    lappend lines ""

    lappend lines "2 Ungated registers"
    lappend lines ""
    lappend lines $heading
    set ungated_times [dict create]
    foreach key [lsort [dict keys $ungated]] {
        lassign $key clock region
        set rows [dict get $ungated $key]
        lappend lines [branch_row $width [string trim "$clock $region"] $clock $rows]
        dict lappend means $clock [mean [lmap row $rows {lindex $row 0}]]
        foreach row $rows {
            dict lappend ungated_times $clock [lindex $row 0]
        }
    }
    lappend lines ""

    if {$level eq "top"} {
        lappend lines "3 Lanes"
        lappend lines ""
        lappend lines [format "%-12s %-8s %9s %9s %8s %8s %8s" lane clock "clk pin" registers min mean max]
        foreach lane [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes] {
            set name [$lane getName]
            set clock [lindex [clock_place [[$lane findITerm clk] getNet]] 0]
            set pin [nominal_arrival $name/clk]
            lappend lines [format "%-12s %-8s %9s %9d %8s %8s %8s" $name $clock [ps $pin] $lane_count \
                [ps [expr {$pin + $lane_min}]] [ps [expr {$pin + $lane_mean}]] [ps [expr {$pin + $lane_max}]]]
            dict lappend means $clock [expr {$pin + $lane_mean}]
            dict lappend by_clock $clock [list [expr {$pin + $lane_min}] - "$name, earliest register"]
            dict lappend by_clock $clock [list [expr {$pin + $lane_max}] - "$name, latest register"]
        }
        lappend lines ""
    }

    lappend lines "[expr {$level eq "top" ? 4 : 3}] Spread"
    lappend lines ""
    lappend lines "The spread is that of the branches' mean arrivals. The offset is the largest difference"
    lappend lines "between one register's arrival and the mean of its clock's ungated registers."
    lappend lines ""
    lappend lines [format "%-8s %9s %11s %13s %11s  %s" clock branches "spread, ps" "ungated mean" "offset, ps" register]
    foreach clock [lsort [dict keys $by_clock]] {
        set branch_means [dict get $means $clock]
        set spread [expr {[tcl::mathfunc::max {*}$branch_means] - [tcl::mathfunc::min {*}$branch_means]}]
        if {![dict exists $ungated_times $clock]} {
            lappend lines [format "%-8s %9d %11s %13s %11s  %s" $clock [llength $branch_means] [ps $spread] -- -- \
                "no ungated registers"]
            continue
        }
        set reference [mean [dict get $ungated_times $clock]]
        set offset 0.0
        set register --
        foreach row [dict get $by_clock $clock] {
            set gap [expr {[lindex $row 0] - $reference}]
            if {abs($gap) > abs($offset)} {
                set offset $gap
                set register [lindex $row 2]
            }
        }
        lappend lines [format "%-8s %9d %11s %13s %11s  %s" $clock [llength $branch_means] [ps $spread] \
            [ps $reference] [ps $offset] $register]
    }
    lappend lines ""
    lappend lines [format "runtime %.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# ============================================================================
# Main
# ============================================================================

set lines {}
if {[catch {
    set corner [setting CORNER]
    if {$corner ni {FF SS}} {
        error "CORNER must be FF or SS, not $corner"
    }
    if {[info exists ::env(INSERTION_OUT)]} {
        measure_lane_insertion $corner [file normalize $::env(INSERTION_OUT)]
        exit 0
    }
    set level [setting LEVEL]
    if {$level ni {lane top}} {
        error "LEVEL must be lane or top, not $level"
    }
    set report [file normalize [setting REPORT]]
    report_level $level $corner
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
} message]} {
    puts "clock branches: $message"
    exit 1
}
puts [join $lines \n]
