# ============================================================================
# synth.tcl -- gatesyn synthesis of one VDIV level
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

# name=value words, paths from the project root
array set option {threads 4 keep "" stages 1}
foreach word $argv {
    if {![regexp {^([a-z]+)=(.*)$} $word -> name value]} {
        error "synth.tcl: '$word' is not name=value"
    }
    set option($name) $value
}
foreach name {top out sdc rtl} {
    if {![info exists option($name)]} {
        error "synth.tcl: $name= is missing"
    }
}
set top $option(top)
set out $option(out)
file mkdir $out

set_thread_count $option(threads)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner, LVT only. SLVT is left to timing repair in layout.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library [lsort [glob $kit/asap7sc7p5t_*_LVT_SS_*]] {
    read_liberty $library
}

# The port budgets assume an RVT buffer as the outside driver. Its library is
# read only for that, with all of its cells barred.
read_liberty -dont_use {*_ASAP7_75t_R} $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Macros last, since the first library sets the units.
read_liberty $kit/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The kit's weak and fractional drives are barred as in the platform. Scan
# flops and clock gates come only from the RTL and the scan step.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Every flop must have a scan twin for the swap after the floorplan
# (DFFHQNx1 to SDFHx1, DFFLQNx1 to SDFLx1).
set_dont_use {DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3* DFFLQNx2* DFFLQNx3* DHL* DLL*}

# Only the TAP of the top may use the flop with an asynchronous reset, since
# it has no scan twin.
if {$top ne "vdiv_top"} {
    set_dont_use {DFFASRHQN*}
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the sign-off check against the RTL can pair every register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources [lsort [glob $option(rtl)/*.v]]

# The top takes the hardened lane as a black box.
if {$top eq "vdiv_top"} {
    read_rtl -top $top -include $option(rtl) -blackbox vdiv_lane $sources
} else {
    read_rtl -top $top -include $option(rtl) $sources
}

# Modules kept whole, for cell counts by module
if {$option(keep) ne ""} {
    set_keep_hierarchy $option(keep)
}

link_design $top

# Instantiated clock gates and lockup latches stay as written.
set written_cells [get_cells -hierarchical -filter {ref_name =~ ICG* || ref_name =~ DLL*}]
if {[llength $written_cells]} {
    set_dont_touch $written_cells
}

# ----------------------------------------------------------------------------
# Constraints and synthesis
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $option(sdc)

# High effort takes about a tenth of a minute more on the lane and gives
# fewer cells and a faster divider step than the default.
if {$option(stages)} {
    synthesize -effort high -stages $out/synth_stages
} else {
    synthesize -effort high
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_self_check > $out/synth_self_check.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
