# ============================================================================
# eco_keep.tcl -- start cells and nets kept while the ECO repairs
# ============================================================================

# The caller holds the names of the ECO's new cells in the dict added.

proc keep_start_cells {keep} {
    global block added
    foreach inst [$block getInsts] {
        if {![dict exists $added [$inst getName]]} {
            $inst setDoNotTouch $keep
        }
    }
}

# Nets that join no new cell are kept too, so that repair pads and buffers
# only the change. Without this, the repairs' hold passes padded start paths
# that came out a few ps under the guard band on the new extraction, and
# delay cells on a shared branch of the grant and on the data pins of the
# writeback buffer cost the grant's paths up to 50 ps. The grant's port
# net and the nets of its buffers, one of which the stall gate joins, are
# kept as well.
proc keep_start_nets {keep} {
    global block added
    set kept 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set new 0
        foreach iterm [$net getITerms] {
            if {[dict exists $added [[$iterm getInst] getName]]} {
                set new 1
                break
            }
        }
        if {!$new} {
            $net setDoNotTouch $keep
            incr kept
        }
    }
    set queue [list [$block findNet wb_gnt]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        $net setDoNotTouch $keep
        incr kept
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    puts "eco: [expr {$keep ? {kept} : {released}}] $kept nets of the start layout and the grant's buffers"
}
