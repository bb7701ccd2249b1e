# ============================================================================
# marked_picture.tcl -- layout picture and the places of marked cells
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
if {[info exists ::env(BLOCK_LEF)]} {
    read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF_FILE)

# Cells are marked by name (MARK_PATTERN), by a list of names in a file
# (MARK_LIST), or as those that the start layout of an ECO (START_DEF) does
# not hold.
set pattern [expr {[info exists ::env(MARK_PATTERN)] ? $::env(MARK_PATTERN) : ""}]
set start [dict create]
set listed [dict create]
if {[info exists ::env(MARK_LIST)]} {
    foreach name [split [string trim [read [open $::env(MARK_LIST)]]] "\n"] {
        dict set listed $name 1
    }
    if {[dict size $listed] == 0} {
        error "marked_picture: no names in $::env(MARK_LIST)"
    }
} elseif {[info exists ::env(START_DEF)]} {
    set channel [open $::env(START_DEF)]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^COMPONENTS } $line]} {
            set inside 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+\S+} $line -> name]} {
            dict set start $name 1
        }
    }
    close $channel
    if {[dict size $start] == 0} {
        error "marked_picture: no components read from $::env(START_DEF)"
    }
} elseif {$pattern eq ""} {
    error "marked_picture: give MARK_PATTERN, MARK_LIST or START_DEF"
}

proc marked {name master} {
    global pattern start listed
    if {[regexp {^(FILLER|DECAP)} $master]} {
        return 0
    }
    if {[dict size $listed] > 0} {
        return [dict exists $listed $name]
    }
    if {$pattern ne ""} {
        return [string match $pattern $name]
    }
    return [expr {![dict exists $start $name]}]
}

# The picture covers the die exactly, so a cell's pixel follows from its
# place. The marked cells' pixels are written for the marking step.
set block  [ord::get_db_block]
set die    [$block getDieArea]
set unit   [expr {double([$block getDbUnitsPerMicron])}]
set longer [expr {max([$die dx], [$die dy]) / $unit}]
set step   [expr {$longer / 700.0}]
set height [expr {int(round([$die dy] / $unit / $step))}]

set marks [open $::env(MARKS) w]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![marked $name [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $unit / $step}]
    set y [expr {$height - (([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $unit / $step}]
    puts $marks [format "%.1f %.1f %s" $x $y $name]
    incr count
}
close $marks
if {$count == 0} {
    error "marked_picture: no cell marked"
}
puts "marked_picture: $count cells marked"

set options {}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Blockages/Routing false}
save_image -area [list [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] \
                       [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]] \
    -resolution $step {*}$options $::env(PICTURE)
