# ============================================================================
# vdiv_top.sdc -- top clocks, crossings, derates and port budgets
# ============================================================================

# The mode files set clk_period, reg_clk_period (ps), reg_clk_in_phase and
# their case analysis, then source this file. Each also sources grade.tcl,
# whose core_period, the grade's core clock period, bounds the crossings in
# every mode. Times are in ps and loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
create_clock -name tck     -period 20000           [get_ports tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register-file macro has a typical view only, so its arcs carry twice
# the derate of the kit cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers of each clock.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Issue port
set issue_inputs [get_ports {issue_valid issue_op* issue_sew* issue_vl* issue_tag*}]
set_input_delay {*}$core_outside -max 560 $issue_inputs
set_input_delay {*}$core_outside -min 0   $issue_inputs

set_output_delay {*}$core_outside -max 500 [get_ports issue_ready]
set_output_delay {*}$core_outside -min 0   [get_ports issue_ready]

# Operand port
set operand_inputs [get_ports opnd_*]
set_input_delay {*}$core_outside -max 625 $operand_inputs
set_input_delay {*}$core_outside -min 0   $operand_inputs

# Writeback port
set_input_delay {*}$core_outside -max 560 [get_ports wb_gnt]
set_input_delay {*}$core_outside -min 0   [get_ports wb_gnt]

set writeback_outputs [get_ports {wb_valid wb_tag* wb_group* wb_data* wb_be*}]
set_output_delay {*}$core_outside -max 625 $writeback_outputs
set_output_delay {*}$core_outside -min 0   $writeback_outputs

# Wake-up
set wake_outputs [get_ports wake_*]
set_output_delay {*}$core_outside -max 500 $wake_outputs
set_output_delay {*}$core_outside -min 0   $wake_outputs

# Scan, 30% of the clk period in every mode
set scan_budget [expr {0.3 * $clk_period}]

set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0            $scan_inputs

set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0            [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Port budgets on reg_clk
# ----------------------------------------------------------------------------

set register_outside [at_mean_arrival reg_clk]

set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_outside -max 2000 $register_inputs
set_input_delay {*}$register_outside -min 0    $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_outside -max 2000 $register_outputs
set_output_delay {*}$register_outside -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Port budgets on tck
# ----------------------------------------------------------------------------

# tdo is launched at the falling edge of tck and sampled outside at the next
# rising edge, against which its budget counts.
set tap_outside [at_mean_arrival tck]

set tap_inputs [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -max 8000 $tap_inputs
set_input_delay {*}$tap_outside -min 0    $tap_inputs

set_output_delay {*}$tap_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0    [get_ports tdo]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# rst_n and reg_rst_n reach only two-stage synchronizers, reg_rst_n also the
# core's request synchronizer through the mask of the request level, and
# trst_n the asynchronous clear of the TAP. Each is bounded to one core cycle,
# and hold has no meaning against an asynchronous source.
set reset_inputs [get_ports {rst_n reg_rst_n trst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# A zero input delay on the clock of each reset's domain gives its paths a
# start point, so the first synchronizer stages are not left unconstrained.
# The bound above still decides their delay.
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_input_delay 0 -clock tck     [get_ports trst_n]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# The TAP and the core meet only at synchronizers (bist_mode into clk, the
# BIST status into tck) and at the static test_mode. The paths are bounded to
# one core cycle and have no hold requirement between the unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# The register port crosses between reg_clk and clk by a request and an
# acknowledge through synchronizers, with the data held still meanwhile.
# Outside shift the clocks are unrelated, so each path is bounded to one core
# cycle and has no hold requirement. In shift the tester drives both clocks
# in phase, and the crossings are timed as synchronous paths.
if {!$reg_clk_in_phase} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
}
