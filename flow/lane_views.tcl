# ============================================================================
# lane_views.tcl -- abstract and timing model of the routed lane
# ============================================================================

source [file join [file dirname [info script]] lane_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]

# One corner a session, since a model written with several corners loaded
# takes the slow clock-to-output at every corner.
set corner $::env(CORNER)
read_corner_views [list $corner]
read_db $::env(BUILD_DIR)/6_final.odb
read_spef $::env(BUILD_DIR)/6_final.spef

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------

# The model would count the clock port's driving cell into every arc, so
# set_driving_cell does nothing while the views' constraints are read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -corner $corner -library_name vdiv_lane_$::env(CORNER_TAG) -cell_name vdiv_lane \
    $::env(BUILD_DIR)/vdiv_lane_$::env(CORNER_TAG).lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The final database no longer holds the M6 band's blockage, so the
# abstract leaves the band's tracks to the top.
if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef $::env(ABSTRACT)
}

# ----------------------------------------------------------------------------
# Pin row kept open
# ----------------------------------------------------------------------------

# The merged obstruction of the wires that reach the north pins covers the
# pins' own row on M5, so every top wire that lands on a pin would touch it.
# The obstructions are cut back to the row's lower edge.
proc open_pin_row {file_name layer} {
    set channel [open $file_name]
    set lines [split [read $channel] "\n"]
    close $channel

    set row_bottom ""
    set current ""
    set in_obstruction 0
    foreach line $lines {
        if {[regexp {^\s*PIN } $line]} {
            set in_obstruction 0
        }
        if {[regexp {^\s*LAYER (\S+)} $line -> current]} {
            continue
        }
        if {!$in_obstruction && $current eq $layer &&
            [regexp {RECT\s+\S+\s+(\S+)\s+\S+\s+\S+} $line -> y1]} {
            if {$row_bottom eq "" || $y1 < $row_bottom} {
                set row_bottom $y1
            }
        }
        if {[regexp {^\s*OBS} $line]} {
            set in_obstruction 1
        }
    }
    if {$row_bottom eq ""} {
        error "open_pin_row: no $layer pin in $file_name"
    }

    set kept {}
    set current ""
    set in_obstruction 0
    foreach line $lines {
        if {[regexp {^\s*OBS} $line]} {
            set in_obstruction 1
        }
        regexp {^\s*LAYER (\S+)} $line -> current
        if {$in_obstruction && $current eq $layer &&
            [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2]} {
            if {$y1 >= $row_bottom} {
                continue
            }
            if {$y2 > $row_bottom} {
                set line "$lead$x1 $y1 $x2 $row_bottom ;"
            }
        }
        lappend kept $line
    }

    set channel [open $file_name w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    puts "open_pin_row: $layer obstructions cut back to y = $row_bottom um"
}

# ----------------------------------------------------------------------------
# Lower layers closed
# ----------------------------------------------------------------------------

# The merged obstructions stop at the lane's last wire, one M4 track short of
# its north edge. The top then ran M4 on that track and dropped a V4 onto a
# pin 24 nm from the lane's own V4 on the same pin (V4.S.1-2-3). The top
# never needs M1 to M4 over a lane, so each is closed over the whole outline,
# and the top reaches the pins on M5 from outside the edge.
proc close_lower_layers {file_name layers} {
    set channel [open $file_name]
    set text [read $channel]
    close $channel

    if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
        error "close_lower_layers: no SIZE in $file_name"
    }
    set rectangles ""
    foreach layer $layers {
        append rectangles "    LAYER $layer ;\n     RECT  0 0 $width $height ;\n"
    }
    if {[regsub {\n(\s*OBS\s*\n)} $text "\n\\1$rectangles" text] != 1} {
        error "close_lower_layers: no single OBS section in $file_name"
    }

    set channel [open $file_name w]
    puts -nonewline $channel $text
    close $channel
    puts "close_lower_layers: [join $layers {, }] closed over $width x $height um"
}

if {[info exists ::env(ABSTRACT)]} {
    open_pin_row $::env(ABSTRACT) M5
    close_lower_layers $::env(ABSTRACT) {M1 M2 M3 M4}
}
