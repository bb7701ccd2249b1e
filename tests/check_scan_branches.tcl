# ============================================================================
# check_scan_branches.tcl -- scan link skew across clock branches
# ============================================================================

set script [file normalize [info script]]
set root   [file dirname [file dirname $script]]
set started [clock milliseconds]

# ============================================================================
# Settings
# ============================================================================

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

set report_lines {}
set clock_ways   [dict create]

proc say {line} {
    lappend ::report_lines $line
}

# ============================================================================
# Timing at the fast corner
# ============================================================================

# Views, layout, parasitics and constraints
proc read_fast_corner {database spef sdc lane_view} {
    set kit [file join [setting PLATFORM_DIR] lib NLDM]
    foreach flavour {LVT SLVT} {
        foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            read_liberty [glob $kit/asap7sc7p5t_${group}_${flavour}_FF_nldm_${issue}.lib*]
        }
    }
    read_liberty [glob $kit/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib*]
    read_liberty $kit/fakeregfile_128x64.lib
    if {$lane_view ne ""} {
        read_liberty $lane_view
    }

    read_db $database
    read_spef $spef

    # The constraints find their port budgets on the built tree, as sign-off
    # reads them.
    setting GRADE
    set_operating_conditions -analysis_type on_chip_variation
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

# Clock drivers missing from the parasitics
proc unannotated_clock_drivers {drivers} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} \
            $text -> none_count none_names part_count part_names]} {
        error "parasitic annotation report not understood"
    }
    set missing {}
    foreach {kind names} [list none $none_names part $part_names] {
        foreach name [split $names \n] {
            set name [string trim $name]
            if {$name ne "" && [dict exists $drivers $name]} {
                lappend missing "$name ($kind)"
            }
        }
    }
    return $missing
}

# Rising arrival, early (min) or late (max), from its source edge. Behind an
# odd number of inverters that edge is the clock's fall.
proc arrival {object side} {
    if {[string first / [get_full_name $object]] < 0} {
        return [get_property $object arrival_${side}_rise]
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$object vertices] 0] rise $side]
    if {$path eq "NULL" || $path eq "" ||
            ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        error "no rising clock arrival at [get_full_name $object]"
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    return [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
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

# ============================================================================
# Clock branches
# ============================================================================

# Nearest clock gate, and drivers back to the port
proc clock_way {net} {
    global clock_ways
    set name [$net getName]
    if {[dict exists $clock_ways $name]} {
        return [dict get $clock_ways $name]
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
        set port [[lindex $bterms 0] getName]
        set way [list $port $port]
        dict set clock_ways $name $way
        return $way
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
    set pin    "[$inst getName]/[[$driver getMTerm] getName]"
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    if {[string match ICG* $cell]} {
        set input [$inst findITerm CLK]
        lassign [clock_way [$input getNet]] branch upstream
        set way [list [$inst getName] [concat [list $pin] $upstream]]
    } elseif {[llength $inputs] == 1 && [regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        lassign [clock_way [[lindex $inputs 0] getNet]] branch upstream
        set way [list $branch [concat [list $pin] $upstream]]
    } else {
        error "clock net $name is driven by $pin ($cell), which is no buffer, inverter or clock gate"
    }
    dict set clock_ways $name $way
    return $way
}

# ============================================================================
# Scan chains
# ============================================================================

# Scan elements fed by a net, through repair's buffers and inverters
proc scan_next {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set cell   [$master getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDF* $cell] && $pin eq "SI"} {
                lappend found [list flop [$inst getName] $iterm]
            } elseif {[regexp {^(DLL|DHL)} $cell] && $pin eq "D"} {
                lappend found [list latch [$inst getName] $iterm]
            } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                lappend found [list lane [$inst getName] $iterm]
            } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc scan_output {kind iterm} {
    set inst [$iterm getInst]
    switch $kind {
        flop {
            set output [$inst findITerm QN]
            if {$output eq "NULL"} {
                set output [$inst findITerm Q]
            }
        }
        latch {
            set output [$inst findITerm Q]
        }
        lane {
            regsub {scan_in} [[$iterm getMTerm] getName] scan_out pin
            set output [$inst findITerm $pin]
        }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "[$inst getName] has no scan output net"
    }
    return [$output getNet]
}

# Elements of one chain, each {kind name iterm}
proc trace_chain {chain} {
    set block [ord::get_db_block]
    set port  [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "chain $chain: no net on scan_in\[$chain\]"
    }
    set net [$port getNet]
    set elements {}
    set seen [dict create]
    set after "scan_in\[$chain\]"
    while {1} {
        set loads [scan_next $net]
        if {[llength $loads] != 1} {
            error "chain $chain: [llength $loads] scan loads after $after"
        }
        lassign [lindex $loads 0] kind name object
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$chain\]"} {
                error "chain $chain ends at $name"
            }
            return $elements
        }
        set key $name/[[$object getMTerm] getName]
        if {[dict exists $seen $key]} {
            error "chain $chain meets $key twice"
        }
        dict set seen $key 1
        lappend elements [list $kind $name $object]
        set net   [scan_output $kind $object]
        set after $name
    }
}

proc chain_count {} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
            incr count
        }
    }
    if {$count == 0} {
        error "the design has no scan_in ports"
    }
    return $count
}

# ============================================================================
# Arrivals of the clock pins
# ============================================================================

# Derated early and late arrivals, then nominal ones with every derate at
# 1.0. The kit's pin capacitance ranges keep early and late a few ps apart
# even then, so the nominal arrival is taken midway.
proc read_arrivals {names} {
    set derated {}
    foreach name $names {
        set object [sta_object $name]
        dict set derated $name [list [arrival $object min] [arrival $object max]]
    }
    unset_timing_derate
    set found {}
    foreach name $names {
        set object [sta_object $name]
        set nominal [expr {([arrival $object min] + [arrival $object max]) / 2.0}]
        dict set found $name [list $nominal {*}[dict get $derated $name]]
    }
    return $found
}

# ============================================================================
# Lane insertion, measured in the lane's own layout
# ============================================================================

# The clk port's own arrival leaves out the outside driver of the lane's
# constraints. Its arrival behind that driver is read from the clock path of
# one flop's worst path instead.
proc driven_clock_port {register side} {
    sta::redirect_string_begin
    report_checks -path_delay $side -from [sta_object $register] -format json
    set text [sta::redirect_string_end]
    if {![regexp {"source_clock_edge": "rise"} $text] ||
            ![regexp {"source_clock_path": \[\s*\{([^\}]*)\}} $text -> point] ||
            ![regexp {"pin": "clk"} $point] ||
            ![regexp {"arrival": ([-+0-9.eE]+)} $point -> seconds]} {
        error "no clock path from the clk port in the report of $register"
    }
    return [expr {$seconds * 1e12}]
}

# Lane session of the top's check
proc measure_lane_insertion {out} {
    read_fast_corner [input_file DATABASE] [input_file SPEF] [input_file SDC] ""
    set block [ord::get_db_block]

    set registers {}
    set probe ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
                lappend registers "[$inst getName]/CLK"
                if {$probe eq "" && [string match SDFH* [$master getName]]} {
                    set probe "[$inst getName]/CLK"
                }
            }
        }
    }
    if {$probe eq ""} {
        error "the lane has no rising-edge scan flop"
    }

    # Port behind its driver
    set port_early [driven_clock_port $probe min]
    set port_late  [driven_clock_port $probe max]
    set arrivals [read_arrivals $registers]
    set port_nominal [expr {([driven_clock_port $probe min] + [driven_clock_port $probe max]) / 2.0}]
    set port [list $port_nominal $port_early $port_late]

    set channel [open $out.next w]
    puts $channel [join [concat port clk $port] \t]
    set sums {0.0 0.0 0.0}
    foreach name $registers {
        set sums [lmap sum $sums time [dict get $arrivals $name] origin $port {expr {$sum + $time - $origin}}]
    }
    set count [llength $registers]
    puts $channel [join [concat mean $count [lmap sum $sums {expr {$sum / $count}}]] \t]

    for {set chain 0} {$chain < [chain_count]} {incr chain} {
        if {[catch {trace_chain $chain} elements]} {
            puts $channel [join [list untraced $chain $elements] \t]
            continue
        }
        foreach {end element} [list first [lindex $elements 0] last [lindex $elements end]] {
            lassign $element kind name
            set inside [lmap time [dict get $arrivals $name/CLK] origin $port {expr {$time - $origin}}]
            puts $channel [join [concat $end $chain $kind [list $name] $inside] \t]
        }
    }
    close $channel
    file rename -force $out.next $out
}

# Lane insertion at both ends of each chain
proc lane_insertion {} {
    global lane_ends lane_mean lane_untraced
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
    if {[catch {exec env LEVEL=lane DATABASE=$database SPEF=$spef SDC=$sdc INSERTION_OUT=$out.tsv \
            [info nameofexecutable] -exit -no_splash -threads $threads $::script > $out.log 2>@1} message]} {
        error "lane insertion session failed, see $out.log"
    }
    if {![file isfile $out.tsv]} {
        error "lane insertion session wrote no table, see $out.log"
    }
    set channel [open $out.tsv]
    set rows [split [string trim [read $channel]] \n]
    close $channel
    set lane_ends [dict create]
    set lane_untraced {}
    foreach row $rows {
        set fields [split $row \t]
        switch [lindex $fields 0] {
            port {}
            mean {
                set lane_mean [lrange $fields 2 4]
            }
            first - last {
                lassign $fields end chain kind name nominal early late
                dict set lane_ends $chain $end [list $kind $name $nominal $early $late]
            }
            untraced {
                lappend lane_untraced [lindex $fields 1] [lindex $fields 2]
            }
            default {
                error "lane insertion table: line not understood: $row"
            }
        }
    }
    if {![info exists lane_mean]} {
        error "lane insertion table has no mean"
    }
}

# ============================================================================
# Links and latches
# ============================================================================

# Arrival of an element, {nominal early late}, a lane's with its insertion
proc element_arrival {name chain end} {
    global element_info arrivals lane_ends lane_mean
    lassign [dict get $element_info $name] kind pin
    set times [dict get $arrivals $pin]
    if {$kind ne "lane"} {
        return $times
    }
    set inside $lane_mean
    if {[dict exists $lane_ends $chain $end]} {
        set inside [lrange [dict get $lane_ends $chain $end] 2 4]
    }
    return [lmap time $times extra $inside {expr {$time + $extra}}]
}

# Clock pin, branch and way of every element
proc element_clocks {chains} {
    global element_info
    set element_info [dict create]
    dict for {chain elements} $chains {
        foreach element $elements {
            lassign $element kind name object
            if {[dict exists $element_info $name]} {
                continue
            }
            set pin   [expr {$kind eq "lane" ? "clk" : "CLK"}]
            set clock [[$object getInst] findITerm $pin]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
                error "$name has no clock net on $pin"
            }
            lassign [clock_way [$clock getNet]] branch way
            if {$kind eq "lane"} {
                set branch $name
            }
            dict set element_info $name [list $kind $name/$pin $branch $way]
        }
    }
}

# Links between consecutive flops and lanes, and the latches between
proc chain_links {chains} {
    set links {}
    set latches {}
    dict for {chain elements} $chains {
        set launch "scan_in\[$chain\]"
        set between {}
        foreach element $elements {
            lassign $element kind name
            if {$kind eq "latch"} {
                lappend between $name
                continue
            }
            foreach latch $between {
                lappend latches [list $chain $latch $launch $name]
            }
            if {![string match scan_in* $launch]} {
                lappend links [list $chain $launch $name $between]
            }
            set launch $name
            set between {}
        }
        foreach latch $between {
            lappend latches [list $chain $latch $launch "scan_out\[$chain\]"]
        }
    }
    return [list $links $latches]
}

# Skew of every link
proc link_rows {links} {
    global element_info arrivals lane_ends
    set rows {}
    foreach link $links {
        lassign $link chain launch capture between
        lassign [dict get $element_info $launch]  launch_kind  - launch_branch  launch_way
        lassign [dict get $element_info $capture] capture_kind - capture_branch capture_way
        lassign [element_arrival $launch $chain last]   launch_nominal  launch_early  -
        lassign [element_arrival $capture $chain first] capture_nominal - capture_late

        # Late-early gap at the last driver both ways share
        set common ""
        foreach a [lreverse $launch_way] b [lreverse $capture_way] {
            if {$a ne $b} {
                break
            }
            set common $a
        }
        set pessimism 0.0
        if {$common ne ""} {
            lassign [dict get $arrivals $common] - early late
            set pessimism [expr {$late - $early}]
        }

        set latch [join [lmap name $between {plain $name}] ,]
        if {$latch eq "" && $launch_kind eq "lane" && [dict exists $lane_ends $chain last] &&
                [lindex [dict get $lane_ends $chain last] 0] eq "latch"} {
            set latch "$launch/[plain [lindex [dict get $lane_ends $chain last] 1]]"
        }
        if {$latch eq ""} {
            set latch none
        }
        lappend rows [list $chain [plain $launch] [plain $capture] [plain $launch_branch] \
            [plain $capture_branch] $latch [expr {$capture_nominal - $launch_nominal}] \
            [expr {$capture_late - $launch_early - $pessimism}]]
    }
    return $rows
}

# Branches and verdict of every latch
proc latch_rows {latches} {
    global element_info
    set rows {}
    foreach entry $latches {
        lassign $entry chain latch from to
        set clock_branch [lindex [dict get $element_info $latch] 2]
        set from_branch --
        set to_branch --
        if {[dict exists $element_info $from]} {
            set from_branch [lindex [dict get $element_info $from] 2]
        }
        if {[dict exists $element_info $to]} {
            set to_branch [lindex [dict get $element_info $to] 2]
        }
        # A latch between a port and a register, at a chain's entry or exit,
        # joins no two branches and is only listed.
        set verdict port
        if {$from_branch ne "--" && $to_branch ne "--"} {
            set verdict [expr {$clock_branch eq $from_branch ? "ok" : "FAULT"}]
        }
        lappend rows [list $chain [plain $latch] [plain $clock_branch] [plain $from] [plain $from_branch] \
            [plain $to] [plain $to_branch] $verdict]
    }
    return $rows
}

proc largest {rows column} {
    if {![llength $rows]} {
        return --
    }
    ps [tcl::mathfunc::max {*}[lmap row $rows {lindex $row $column}]]
}

proc link_line {row} {
    lassign $row chain launch capture from to latch skew derated
    format "chain %d  %s -> %s  (%s -> %s)  skew %s ps  derated %s ps  latch %s" \
        $chain $launch $capture $from $to [ps $skew] [ps $derated] $latch
}

# ============================================================================
# Check of one level
# ============================================================================

proc check_level {level} {
    global element_info arrivals lane_ends lane_mean lane_untraced
    set bound [setting BOUND_PS]
    if {![string is double -strict $bound] || $bound <= 0} {
        error "BOUND_PS must be a positive number of ps, not $bound"
    }
    set database [input_file DATABASE]
    set spef     [input_file SPEF]
    set sdc      [input_file SDC]
    set table    [file normalize [setting TABLE]]
    set lane_view ""
    set lane_ends [dict create]
    set lane_untraced {}
    if {$level eq "top"} {
        set lane_view [file join [setting LANE_DIR] vdiv_lane_ff.lib]
        if {![file isfile $lane_view]} {
            error "no lane view $lane_view"
        }
        lane_insertion
    }

    read_fast_corner $database $spef $sdc $lane_view
    set block  [ord::get_db_block]
    set design [$block getName]

    # Chains
    set chains [dict create]
    set chain_total [chain_count]
    set untraced {}
    for {set chain 0} {$chain < $chain_total} {incr chain} {
        if {[catch {trace_chain $chain} elements]} {
            lappend untraced $elements
        } else {
            dict set chains $chain $elements
        }
    }

    # Scan flops on no chain
    set chained [dict create]
    dict for {chain elements} $chains {
        foreach element $elements {
            dict set chained [lindex $element 1] 1
        }
    }
    set loose {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
            lappend loose [plain [$inst getName]]
        }
    }

    # Clock arrivals
    element_clocks $chains
    set drivers [dict create]
    dict for {name info} $element_info {
        foreach driver [lindex $info 3] {
            dict set drivers $driver 1
        }
    }
    set bare [unannotated_clock_drivers $drivers]
    set pins [lmap {name info} $element_info {lindex $info 1}]
    set arrivals [read_arrivals [concat $pins [dict keys $drivers]]]

    # Links and latches
    lassign [chain_links $chains] links latches
    set rows [link_rows $links]
    set latch_table [latch_rows $latches]
    set latch_faults {}
    foreach row $latch_table {
        if {[lindex $row end] eq "FAULT"} {
            lappend latch_faults $row
        }
    }

    set inside {}
    set across {}
    set latched {}
    set open {}
    set open_across {}
    set over {}
    foreach row $rows {
        lassign $row chain launch capture from to latch skew
        if {$from eq $to} {
            lappend inside $row
        } elseif {$latch ne "none"} {
            lappend across $row
            lappend latched $row
        } else {
            lappend across $row
            lappend open_across $row
        }
        if {$latch eq "none"} {
            lappend open $row
            if {$skew > $bound} {
                lappend over $row
            }
        }
    }

    # ------------------------------------------------------------------------
    # Table of the links between branches
    # ------------------------------------------------------------------------

    file mkdir [file dirname $table]
    set channel [open $table w]
    puts $channel [join {chain launch capture launch_branch capture_branch latch skew_ff_ps derated_skew_ps} \t]
    foreach row $across {
        lassign $row chain launch capture from to latch skew derated
        puts $channel [join [list $chain $launch $capture $from $to $latch [ps $skew] [ps $derated]] \t]
    }
    close $channel

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    say "Scan links across clock branches, $design, FF corner"
    say "Made by tests/check_scan_branches.tcl from [file tail $database], [file tail $spef] and [file tail $sdc]"
    say ""
    say "A branch is the nearest clock gate on the way from an element's clock pin back to its port,"
    say "or that port where no gate stands on the way. A lane instance is an element on its own branch."
    say "A link joins two consecutive flops or lanes of a chain, and a latch between them is its lockup"
    say "latch. Skew is the capture's rising clock arrival less the launch's, with every derate at 1.0"
    say "and each arrival midway between early and late. The derated skew is the late capture arrival"
    say "less the early launch arrival at the constraints' derates, less the late-early gap at the last"
    say "driver that both clock ways share."
    if {$level eq "top"} {
        say "A lane adds its own insertion from its clk port, measured in its own layout at FF. That is"
        say "the insertion of the chain's first element where the lane captures, and of its last where"
        say "it launches. A link that leaves a lane passes the lane's lockup latch where its chain ends"
        say "in one."
        if {[llength $lane_untraced]} {
            foreach {chain reason} $lane_untraced {
                say "Lane chain $chain is not traced ($reason), so its links take the lane's mean insertion."
            }
        } else {
            say "Every lane chain was traced, so no link takes the lane's mean insertion."
        }
    }
    say "A link without a latch fails above +$bound ps. A latch fails when its clock branch is not that"
    say "of its launching element. A latch between a scan port and a register joins no two branches and is listed."
    say ""

    say "1 Summary"
    say ""
    foreach {item value} [list \
            "chains traced"                "[dict size $chains] of $chain_total" \
            "scan flops on no chain"       [llength $loose] \
            "links"                        [llength $rows] \
            "links inside one branch"      [llength $inside] \
            "  largest skew, ps"           [largest $inside 6] \
            "links between branches"       [llength $across] \
            "  with a lockup latch"        [llength $latched] \
            "  without a latch"            [llength $open_across] \
            "  largest skew without, ps"   [largest $open_across 6] \
            "largest skew, any link, ps"   [largest $rows 6] \
            "largest derated skew, ps"     [largest $rows 7] \
            "latches"                      [llength $latch_table] \
            "latch faults"                 [llength $latch_faults] \
            "links over +$bound ps"        [llength $over] \
            "unannotated clock drivers"    [llength $bare]] {
        say [format "%-30s %s" $item $value]
    }
    say ""

    say "2 Branch changes by chain"
    say ""
    say [format "%-6s %7s %9s %11s %9s  %s" chain links changes "with latch" without "largest skew without a latch, ps"]
    dict for {chain elements} $chains {
        set count 0
        set changes 0
        set with 0
        set open_rows {}
        foreach row $rows {
            lassign $row own launch capture from to latch
            if {$own != $chain} {
                continue
            }
            incr count
            if {$from ne $to} {
                incr changes
                incr with [expr {$latch ne "none"}]
            }
            if {$latch eq "none"} {
                lappend open_rows $row
            }
        }
        say [format "%-6d %7d %9d %11d %9d  %s" $chain $count $changes $with [expr {$changes - $with}] \
            [largest $open_rows 6]]
    }
    say ""

    say "3 Worst links without a latch"
    say ""
    foreach row [lrange [lsort -real -decreasing -index 6 $open] 0 9] {
        say [link_line $row]
    }
    say ""

    say "4 Links over the bound"
    say ""
    foreach row [lsort -real -decreasing -index 6 $over] {
        say "over: [link_line $row]"
    }
    if {![llength $over]} {
        say "none"
    }
    say ""

    say "5 Latches"
    say ""
    say [format "%-5s %-44s %-40s %-40s %-40s %s" chain latch "clock branch" "launch branch" "capture branch" verdict]
    foreach row $latch_table {
        lassign $row chain latch clock_branch from from_branch to to_branch verdict
        say [format "%-5d %-44s %-40s %-40s %-40s %s" $chain $latch $clock_branch $from_branch $to_branch $verdict]
    }
    say ""

    say "6 Faults"
    say ""
    foreach reason $untraced {
        say "untraced: $reason"
    }
    foreach row $latch_faults {
        lassign $row chain latch clock_branch from from_branch
        say "latch fault: chain $chain  $latch on $clock_branch takes $from on $from_branch"
    }
    foreach name [lrange $loose 0 19] {
        say "on no chain: $name"
    }
    foreach driver $bare {
        say "unannotated clock driver: $driver"
    }

    set reasons {}
    foreach {count text} [list \
            [llength $untraced]     "chains not traced" \
            [llength $loose]        "scan flops on no chain" \
            [llength $bare]         "clock drivers without parasitics" \
            [llength $over]         "links without a latch over $bound ps" \
            [llength $latch_faults] "latches off their launching branch"] {
        if {$count > 0} {
            lappend reasons "$count $text"
        }
    }
    if {![llength $rows]} {
        lappend reasons "no links"
    }
    if {![llength $reasons]} {
        say "none"
    }
    say ""
    say [format "runtime %.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
    return $reasons
}

# ============================================================================
# Main
# ============================================================================

if {[info exists ::env(INSERTION_OUT)]} {
    if {[catch {measure_lane_insertion [file normalize $::env(INSERTION_OUT)]} message]} {
        puts "lane insertion: $message"
        exit 1
    }
    exit 0
}

if {![info exists ::env(REPORT)] || $::env(REPORT) eq ""} {
    puts "scan branches: FAIL (REPORT is not set)"
    exit 1
}
set report_path [file normalize $::env(REPORT)]
file mkdir [file dirname $report_path]

if {[catch {
    set level [setting LEVEL]
    if {$level ni {lane top}} {
        error "LEVEL must be lane or top, not $level"
    }
    check_level $level
} result]} {
    set verdict "scan branches: FAIL ($result)"
} elseif {[llength $result]} {
    set verdict "scan branches: FAIL ([join $result {, }])"
} else {
    set verdict "scan branches: PASS"
}
say $verdict
set channel [open $report_path w]
puts $channel [join $report_lines \n]
close $channel
foreach line $report_lines {
    if {[string match over:* $line] || [string match {latch fault:*} $line] || [string match {untraced:*} $line]} {
        puts $line
    }
}
puts $verdict
exit [expr {![string match "*PASS" $verdict]}]
