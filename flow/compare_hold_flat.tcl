# ============================================================================
# compare_hold_flat.tcl -- top hold slack at FF timed flat
# ============================================================================

set flow   [file dirname [file normalize [info script]]]
set root   [file dirname $flow]
set script [file tail [info script]]
set started [clock seconds]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold compare: $name is not set"
    }
    return $::env($name)
}

proc input_file {path} {
    set path [file normalize $path]
    if {![file readable $path]} {
        error "hold compare: $path cannot be read"
    }
    return $path
}

proc plain {name} {
    string map {\\ ""} $name
}

proc step {name} {
    puts "hold compare: $name at [expr {[clock seconds] - $::started}] s"
}

# ============================================================================
# Inputs
# ============================================================================

set mode [setting MODE]
set out  [file normalize [setting OUT]]
foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF} {
    set input($name) [input_file [setting $name]]
}
set sdc [file join $root constraints vdiv_top_$mode.sdc]
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
    set sdc $::env(SDC_FILE)
}
set sdc [input_file $sdc]
setting GRADE
file delete -force $out
file mkdir [file dirname $out]

# ============================================================================
# Libraries at FF
# ============================================================================

# Clock gates: a copy of each sequential library drops the condition on the
# gate's clock arc, as flat timing does. With ENA or SE held at 1, as in
# shift, the gate otherwise passes no rising edge and its registers go
# untimed.
set kit [file join [setting PLATFORM_DIR] lib NLDM]
set copies [file join [file dirname $out] liberty_FF]
file mkdir $copies
suppress_msg 1212

foreach flavour {LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set liberty [input_file [glob $kit/asap7sc7p5t_${group}_${flavour}_FF_nldm_${release}.lib*]]
        if {$group eq "SEQ"} {
            set channel [open $liberty]
            set text [read $channel]
            close $channel
            regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text
            set liberty [file join $copies [file tail $liberty]]
            set channel [open $liberty w]
            puts -nonewline $channel $text
            close $channel
        }
        read_liberty $liberty
    }
}
read_liberty [input_file [glob $kit/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib*]]
read_liberty [input_file $kit/fakeregfile_128x64.lib]

# ============================================================================
# Netlists and parasitics
# ============================================================================

read_verilog $input(LANE_NETLIST)
read_verilog $input(TOP_NETLIST)
link_design vdiv_top

set lanes [get_cells -filter "ref_name == vdiv_lane"]
if {![llength $lanes]} {
    error "hold compare: $input(TOP_NETLIST) places no vdiv_lane"
}

# Top first, so that each lane's file extends the top's nets at its pins
read_spef $input(TOP_SPEF)
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $input(LANE_SPEF)
}
step "parasitics read"

# A driver without loads needs no parasitics, such as a spare gate's output.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated} \
        $annotation -> unannotated names partial]} {
    error "hold compare: parasitic annotation not understood"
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
    error "hold compare: the parasitics leave [llength $bare] loaded drivers bare and $partial in part\
        ([lrange $bare 0 4])"
}

# ============================================================================
# Constraints of the mode
# ============================================================================

# Settings as flat timing has them, made before the SDC asks for its first
# arrival, since each change times the whole design again
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set clock_tree_built 1
cd $root
source $sdc
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        set_propagated_clock $clock
    }
}
step "constraints read"

# ============================================================================
# Hold slack
# ============================================================================

# ----------------------------------------------------------------------------
# Top endpoints
# ----------------------------------------------------------------------------

# A path end is not valid once another query has timed the design again, so
# the search is read out whole first.
proc is_lane_pin {name} {
    regexp {^u_lane\d+/} $name
}

set top_ends [dict create]
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    set name [plain [get_full_name $pin]]
    if {[is_lane_pin $name]} {
        continue
    }
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $top_ends $name] || $slack < [lindex [dict get $top_ends $name] 0]} {
        dict set top_ends $name [list $slack [plain [get_full_name [get_property $end startpoint]]] $pin]
    }
}
if {![dict size $top_ends]} {
    error "hold compare: no hold path ends at the top"
}
step "[dict size $top_ends] top endpoints timed"

# ----------------------------------------------------------------------------
# Lane inputs
# ----------------------------------------------------------------------------

# A lane pin is hierarchical here and has no slack of its own. Every path
# through it passes one of its net's loads inside that lane, so its slack is
# the worst of theirs. A pin's slack must then equal its worst path's, and
# this is checked on the top endpoints, whose paths are known. Loads on a
# clock net are left out, since the flow has no hold check at the lanes'
# clock pins.
set scale [sta::unit_scale time]
proc pin_slack {pin} {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return ""
    }
    expr {$slack * $::scale * 1e12}
}

set differ {}
dict for {name found} $top_ends {
    lassign $found slack - pin
    set pin_value [pin_slack $pin]
    if {$pin_value eq "" || abs($pin_value - $slack) > 0.05} {
        lappend differ "$name $slack/$pin_value"
    }
}
if {[llength $differ]} {
    error "hold compare: pin slack differs from path slack at [llength $differ] top endpoints\
        ([lrange $differ 0 4])"
}

set lane_ends [dict create]
set untimed 0
foreach lane $lanes {
    set prefix [get_full_name $lane]/
    foreach pin [get_pins -of_objects $lane -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        set worst ""
        set worst_load ""
        foreach load [sta::net_load_pins $net] {
            set load_name [plain [get_full_name $load]]
            if {![string match $prefix* $load_name] || [sta::is_clock $load]} {
                continue
            }
            set slack [pin_slack $load]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
                set worst_load $load_name
            }
        }
        if {$worst eq ""} {
            incr untimed
            continue
        }
        dict set lane_ends [plain [get_full_name $pin]] [list $worst $worst_load]
    }
}
if {![dict size $lane_ends]} {
    error "hold compare: no lane input pin is timed"
}
step "[dict size $lane_ends] lane input pins timed, $untimed untimed"

# ============================================================================
# Table
# ============================================================================

set channel [open $out.part w]
puts $channel "# $script: mode $mode at FF, top netlist $input(TOP_NETLIST), top parasitics $input(TOP_SPEF),\
    lane netlist $input(LANE_NETLIST), lane parasitics $input(LANE_SPEF), constraints $sdc"
puts $channel [join {endpoint kind slack_ps start_or_load} \t]
dict for {name found} $top_ends {
    puts $channel [join [list $name top [format %.2f [lindex $found 0]] [lindex $found 1]] \t]
}
dict for {name found} $lane_ends {
    puts $channel [join [list $name lane [format %.2f [lindex $found 0]] [lindex $found 1]] \t]
}
close $channel
file rename -force $out.part $out
step "done, see $out"
