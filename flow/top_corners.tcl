# ============================================================================
# top_corners.tcl -- top views at the slow and fast corners
# ============================================================================

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Corners, SS 0.63 V 100 C and FF 0.77 V 0 C
# ----------------------------------------------------------------------------

define_corners slow fast

foreach {corner code} {slow SS fast FF} {
    foreach flavour {LVT SLVT} {
        foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            read_liberty -corner $corner \
                [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${code}_nldm_${issue}.lib*]
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------

# Each corner takes the lane's view of its own corner. While the lane has
# only its slow view, the fast corner reads that one too, so hold into and
# out of the lanes is then timed with slow lane arcs.
set lane_views [dict create slow $::env(LANE_DIR)/vdiv_lane_ss.lib fast $::env(LANE_DIR)/vdiv_lane_ff.lib]
dict for {corner view} $lane_views {
    if {![file exists $view]} {
        puts "corners: no lane view $view, the $corner corner takes the slow view"
        set view [dict get $lane_views slow]
    }
    read_liberty -corner $corner $view
}

# ----------------------------------------------------------------------------
# Wire values, once the layers are read
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance. The values are those of the
# extraction rules.
proc set_top_wires {} {
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Guard bands
# ----------------------------------------------------------------------------

# Every repair closes to these margins (ps), so that the small differences
# between the flow's extraction and sign-off's, and between the flow's
# constraints and the modes', never decide a verdict. Hold repair pads only
# the ends that miss the guard, since padding the ends that just meet it
# took 2,400 cells on the routed top. The hold guard is that of the scan
# links inside one clock branch, which read at most 3.1 ps more here than in
# flat timing on revision 3.0's layout, above the floor of 5 ps; links
# between branches all pass a lockup latch. Functional paths read up to
# 7.3 ps more near the floor, so the ECO modes other than shift repair them
# to a guard of their own (top_eco.tcl). Setup is held to +30 ps at
# sign-off.
set setup_guard 50
set hold_guard  9
set functional_hold_guard 13

# Options of the hold repair that the tool set adds for that rule
set hold_repair_args {}
if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
    set hold_repair_args $::env(HOLD_REPAIR_ARGS)
}

# ----------------------------------------------------------------------------
# Grant root
# ----------------------------------------------------------------------------

# wb_gnt reaches the writeback buffer's head registers late in the cycle.
# Hold cells that the estimates put on its root, and that the routed paths
# did not need, cost those paths up to 170 ps, so the port's net and its
# input buffer's net are kept as they are. Hold is then mended nearer the
# registers that need it.
proc keep_grant_root {} {
    set net [[ord::get_db_block] findNet wb_gnt]
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
    puts "grant: [llength $nets] nets kept: [lmap net $nets {$net getName}]"
}

# ----------------------------------------------------------------------------
# Grant cone
# ----------------------------------------------------------------------------

# Hold cells anywhere on the grant's way to the buffer's muxes delay every
# register behind them. While hold is repaired, the nets of the grant's
# fan-out cone are kept, except those that reach a register or a lane pin,
# so hold cells go onto the data side of the muxes or next to the register.
proc grant_cone_nets {} {
    set block [ord::get_db_block]
    set queue [list [$block findNet wb_gnt]]
    set seen [dict create]
    set cone {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set name [$net getName]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set reaches_end 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                set reaches_end 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
        if {!$reaches_end} {
            lappend cone $net
        }
    }
    return $cone
}

proc keep_grant_cone {keep} {
    set cone [grant_cone_nets]
    foreach net $cone {
        $net setDoNotTouch $keep
    }
    puts "grant: [llength $cone] nets of the grant's cone [expr {$keep ? {kept} : {released}}]"
}

# ----------------------------------------------------------------------------
# Threshold recovery
# ----------------------------------------------------------------------------

# Repair on placement-stage estimates swaps far more cells to SLVT than the
# global routes need, and the count varies widely between runs (15% to 28%
# of the top's cells for the same netlist). Every SLVT cell whose outputs keep
# min_slack ps of setup slack or more goes back to LVT, and setup repair then
# mends what the swaps cost with LVT cells alone.
proc recover_lvt {min_slack} {
    set db [ord::get_db]
    set candidates {}
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> stem] || [regexp {^(FILLER|DECAP|TAP)} $stem]} {
            continue
        }
        incr slvt
        set lvt [$db findMaster ${stem}_ASAP7_75t_L]
        if {$lvt eq "NULL" || [$inst isDoNotTouch]} {
            continue
        }
        set worst 1e9
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} {
                continue
            }
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst < 1e8 && $worst >= $min_slack} {
            lappend candidates [list $inst [$lvt getName]]
        }
    }
    foreach candidate $candidates {
        lassign $candidate inst lvt
        replace_cell [$inst getName] $lvt
    }
    puts "vt: [llength $candidates] of $slvt SLVT cells with $min_slack ps or more back to LVT"
}

# ----------------------------------------------------------------------------
# Threshold recovery on the routed top
# ----------------------------------------------------------------------------

# Detailed routing leaves setup 20 to 45 ps better than the global routes
# that decided the threshold swaps, so many SLVT cells are no longer needed
# there. Each SLVT cell whose outputs still keep min_slack ps of setup slack,
# with the swaps before it in place, goes back to LVT on its own footprint
# and wires, the cells with most slack first. Then, round by round, the
# swapped cells on any path that falls under guard ps go back to SLVT.
proc output_setup_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc recover_lvt_routed {min_slack guard} {
    set db [ord::get_db]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> stem] || [regexp {^(FILLER|DECAP|TAP)} $stem] ||
            [$inst isDoNotTouch] || [$db findMaster ${stem}_ASAP7_75t_L] eq "NULL"} {
            continue
        }
        set slack [output_setup_slack $inst]
        if {$slack < 1e8 && $slack >= $min_slack} {
            lappend candidates [list $slack $inst $master ${stem}_ASAP7_75t_L]
        }
    }
    set before [sta::worst_slack -max]
    set swapped [dict create]
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack inst master lvt
        if {[output_setup_slack $inst] >= $min_slack} {
            replace_cell [$inst getName] $lvt
            dict set swapped [$inst getName] $master
        }
    }
    set tried [dict size $swapped]
    for {set round 0} {$round < 20} {incr round} {
        set back 0
        foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                              -slack_max $guard] {
            foreach pin [[$path_end path] pins] {
                set name [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $swapped $name]} {
                    replace_cell $name [dict get $swapped $name]
                    dict unset swapped $name
                    incr back
                }
            }
        }
        if {$back == 0} {
            break
        }
    }
    puts [format "vt: %d of %d SLVT cells with %s ps or more back to LVT (%d swapped, %d of them again SLVT), worst setup %.1f ps before, %.1f after" \
        [dict size $swapped] [llength $candidates] $min_slack $tried [expr {$tried - [dict size $swapped]}] \
        $before [sta::worst_slack -max]]
}
