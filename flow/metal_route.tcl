# ============================================================================
# metal_route.tcl -- changed nets routed alone, below M5
# ============================================================================

# The router moves neighbouring wires and clock trunks when it works on a
# routed database, and cannot lower its top layer there. This session
# starts from the changed DEF, makes every other net special with its shapes
# as fixed special wires, and routes the changed nets alone. Their wiring is
# then spliced into the changed DEF.

source [file join [file dirname [info script]] kit.tcl]

read_kit_layouts
read_lef $::env(LANE_DIR)/vdiv_lane.lef
read_def $::env(BUILD_DIR)/7_1_change.def

set block   [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

foreach name [split [string trim [read [open $reports/7_1_changed_nets.txt]]] "\n"] {
    set changed_net($name) 1
}

# ============================================================================
# Held nets
# ============================================================================

proc hold_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists changed_net([$net getName])]} {
        continue
    }
    hold_net $net
    incr held
}
puts "metal_route: $held nets held as special wires, [array size changed_net] nets to route"

# ============================================================================
# Routing
# ============================================================================

set_routing_layers -signal M2-M4
global_route -guide_file $::env(BUILD_DIR)/7_2_route.guide -congestion_report_file $reports/7_2_congestion.rpt \
    -allow_congestion -verbose

detailed_route -bottom_routing_layer M2 -top_routing_layer M4 \
    -output_drc $reports/7_2_route_drc.rpt -verbose 1

write_def $::env(BUILD_DIR)/7_2_scratch.def
