# ============================================================================
# picture.tcl -- layout picture from a DEF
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

# Cells and macros at about 700 pixels along the longer side, with the
# supply layers and blockages hidden, since they would cover the cells
set block [ord::get_db_block]
set die [$block getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]

set options {}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Blockages/Routing false}
save_image -resolution [expr {$longer / 700.0}] {*}$options $::env(PICTURE)
