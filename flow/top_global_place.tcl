# ============================================================================
# top_global_place.tcl -- timing-driven global placement of the top
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_liberty $::env(LANE_DIR)/vdiv_lane_ss.lib
read_db $::env(BUILD_DIR)/2_scan.odb
set_kit_wires
set_routing_layers -signal M2-M7 -clock M2-M7

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_constraints $::env(SDC_FILE)
check_constraints $::env(BUILD_DIR)/reports/3_1_check_setup.rpt

# ----------------------------------------------------------------------------
# Cells that repair may add
# ----------------------------------------------------------------------------

# SLVT is kept for timing repair, so buffering here takes LVT alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL *_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# Buffers added by the timing-driven passes join the supplies here.
global_connect

# ----------------------------------------------------------------------------
# Spare modules
# ----------------------------------------------------------------------------

# One row of modules along the north strip and a grid over the west column,
# the top's only standard-cell areas. The column ends at its rows' east
# edge, and the strip begins at the lowest row that reaches past it.
source [file join [file dirname [info script]] spares.tcl]
set block [ord::get_db_block]
set lanes_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set lanes_top [expr {max($lanes_top, [spare_um [[$inst getBBox] yMax]])}]
    }
}
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {spare_um $value}] core_x0 core_y0 core_x1 core_y1
set column_right 0.0
foreach row [$block getRows] {
    if {[spare_um [[$row getBBox] yMax]] <= $lanes_top} {
        set column_right [expr {max($column_right, [spare_um [[$row getBBox] xMax]])}]
    }
}
set strip_bottom $core_y1
foreach row [$block getRows] {
    if {[spare_um [[$row getBBox] xMax]] > $column_right + 1.0} {
        set strip_bottom [expr {min($strip_bottom, [spare_um [[$row getBBox] yMin]])}]
    }
}
set strip  [list $core_x0 $strip_bottom $core_x1 $core_y1 23.0]
set column [list $core_x0 $core_y0 $column_right $strip_bottom 23.0]
add_spare_modules [list $strip $column] {clk reg_clk} $::env(BUILD_DIR)/reports/3_1_spares.rpt

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

check_macros
check_supplies {VDD VSS} floorplan

write_db  $::env(BUILD_DIR)/3_1_global_place.odb
write_def $::env(BUILD_DIR)/3_1_global_place.def
