# ============================================================================
# lane_global_place.tcl -- timing-driven global placement of the lane
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $::env(BUILD_DIR)/2_scan.odb
set_kit_wires
set_routing_layers -signal M2-M6 -clock M2-M6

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

# A grid over the whole core, since logic also fills the gaps between the
# banks. The pitch keeps every cell within 25 um of a spare of each kind.
source [file join [file dirname [info script]] spares.tcl]
set core [[ord::get_db_block] getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {spare_um $value}]
add_spare_modules [list [concat $core_box 22.5]] {clk} $::env(BUILD_DIR)/reports/3_1_spares.rpt

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

check_macros
check_supplies {VDD VSS} floorplan

write_db  $::env(BUILD_DIR)/3_1_global_place.odb
write_def $::env(BUILD_DIR)/3_1_global_place.def
