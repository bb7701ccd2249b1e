# ============================================================================
# make_bad_clock_link.tcl -- final layout with one scan flop at the root
# ============================================================================

foreach name {DATABASE BAD_DATABASE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "bad clock link: $name is not set"
        exit 1
    }
}
set database [file normalize $::env(DATABASE)]
set bad      [file normalize $::env(BAD_DATABASE)]
if {![file isfile $database]} {
    puts "bad clock link: no file $database"
    exit 1
}

read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan neighbours
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

proc passes {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Scan flop whose QN drives this SI, through repair's buffers and inverters
# alone, or an empty string
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || [llength [$net getBTerms]] > 0} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
            return $inst
        }
        if {![passes $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The one scan flop whose SI this QN drives, or an empty string
proc scan_target {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    set found {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return ""
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[is_scan_flop $load] && $pin eq "SI"} {
                lappend found $load
            } elseif {[passes $load]} {
                lappend nets [[$load findITerm Y] getNet]
            } elseif {$pin in {D SI} || [[$load getMaster] isBlock]} {
                return ""
            }
        }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

# Cells between a clock pin and its port, and that port's net
proc clock_depth {iterm} {
    set net [$iterm getNet]
    set depth 0
    while {$net ne "NULL" && $depth < 64} {
        if {[llength [$net getBTerms]] > 0} {
            return [list $depth $net]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            break
        }
        incr depth
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return [list -1 NULL]
}

# ----------------------------------------------------------------------------
# Flop deepest in its tree, with a flop on either side and no latch
# ----------------------------------------------------------------------------

set chosen ""
set deepest 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set source [scan_source [$inst findITerm SI]]
    if {$source eq ""} {
        continue
    }
    set target [scan_target $inst]
    if {$target eq ""} {
        continue
    }
    lassign [clock_depth [$inst findITerm CLK]] depth root
    if {$depth > $deepest} {
        set deepest $depth
        set chosen  [list $source $inst $target $root]
    }
}
if {$chosen eq ""} {
    puts "bad clock link: no scan flop with a flop on either side"
    exit 1
}
lassign $chosen source flop target root

# ----------------------------------------------------------------------------
# Clock pin onto the port's net
# ----------------------------------------------------------------------------

set clock [$flop findITerm CLK]
set leaf  [[$clock getNet] getName]
$clock disconnect
$clock connect $root
file mkdir [file dirname $bad]
write_db $bad

proc plain {inst} {
    string map {\\ ""} [$inst getName]
}

# The line the check must print for the link that leaves the moved flop
set channel [open [file rootname $bad].link w]
puts $channel "[plain $flop] -> [plain $target]  ("
close $channel

puts "bad clock link: [plain $flop] moved from $leaf, $deepest cells below [$root getName], onto [$root getName]"
puts "bad clock link: links [plain $source] -> [plain $flop] -> [plain $target]"
puts "bad clock link: wrote $bad"
