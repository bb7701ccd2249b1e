# ============================================================================
# lane_final.tcl -- lane final database, netlist, parasitics and checks
# ============================================================================

source [file join [file dirname [info script]] lane_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] lane_chains.tcl]

read_corner_views {slow fast}
read_db $::env(BUILD_DIR)/5_route.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_kit_wires

set reports $::env(BUILD_DIR)/reports

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
check_macros
check_supplies {VDD VSS} routed

# The order as routed, with hold buffers in the links, is the one handed on.
check_scan_chains 8 40.0 $reports/scan_chains.rpt $reports/6_scan.rpt

# ----------------------------------------------------------------------------
# Router's rule check and the M6 band
# ----------------------------------------------------------------------------

# The M6 straps under the band's blockage read as shorts with it, and any
# other marker is a fault. A signal wire in the band would be one too.
proc drc_markers {report_file} {
    drt::check_drc -output_file $report_file
    set channel [open $report_file]
    set text [read $channel]
    close $channel
    set band 0
    set others 0
    foreach marker [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        if {[regexp {^\s*Short\s+srcs: net:(VDD|VSS) obstruction:\s+bbox = .* on Layer M6} $marker]} {
            incr band
        } else {
            incr others
        }
    }
    return [list $band $others]
}

lassign [drc_markers $reports/6_drc_with_band.rpt] band_markers violations

# The band only steers the lane's own router. It leaves the final database,
# so that sign-off's rule check does not count the straps under it, and the
# abstract still shows the band's tracks free.
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
        odb::dbObstruction_destroy $obstruction
    }
}
lassign [drc_markers $reports/6_drc.rpt] ignored final_violations
set violations [expr {$violations + $ignored + $final_violations}]
if {$violations > 0} {
    error "final: $violations rule violations, see $reports/6_drc.rpt"
}

# ----------------------------------------------------------------------------
# Databases and netlist
# ----------------------------------------------------------------------------

write_db      $::env(BUILD_DIR)/6_final.odb
write_def     $::env(BUILD_DIR)/6_final.def
write_verilog $::env(BUILD_DIR)/6_final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set instances 0
set cells 0
set slvt 0
set cell_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    incr instances
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match "DECAP*" [$master getName]]} {
        continue
    }
    incr cells
    set placed_area [expr {$placed_area + double([$box getDX]) * [$box getDY]}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
    }
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
        incr slvt
    }
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set summary [open $reports/6_final_summary.rpt w]
puts $summary [format "%-28s %.3f x %.3f um" outline [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $summary [format "%-28s %d" "instances, fill and taps too" $instances]
puts $summary [format "%-28s %d" "cells and macros" $cells]
puts $summary [format "%-28s %d (%.1f %%)" "SLVT cells" $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-28s %.1f um2" "cell area without macros" [expr {$cell_area / $dbu / $dbu}]]
puts $summary [format "%-28s %.1f %%" "utilization, macros too" [expr {100.0 * $placed_area / [$core area]}]]
puts $summary [format "%-28s %d" "rule violations" $violations]
puts $summary [format "%-28s %d" "straps under the M6 band" $band_markers]
close $summary

if {$slvt > 0.25 * $cells} {
    error "final: $slvt SLVT cells, over 25 % of $cells"
}
