# ============================================================================
# vdiv_lane.sdc -- lane clock, derates and port budgets
# ============================================================================

# The mode files set clk_period (ps) and their case analysis, then source
# this file. Times are in ps and loads in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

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

# Budgets count from the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Operand port, fed through the top without a register
set operand_inputs [get_ports {opnd_valid opnd_tag* opnd_group* opnd_dividend* opnd_divisor*}]
set_input_delay {*}$outside -max 750 $operand_inputs
set_input_delay {*}$outside -min 0   $operand_inputs

# Descriptor push and drain read
set request_inputs [get_ports {desc_* drain_valid drain_slot*}]
set_input_delay {*}$outside -max 450 $request_inputs
set_input_delay {*}$outside -min 0   $request_inputs

set result_outputs [get_ports {drain_data* cmpl_ptr* opnd_accept}]
set_output_delay {*}$outside -max 450 $result_outputs
set_output_delay {*}$outside -min 0   $result_outputs

# BIST broadcast and fail bits
set bist_inputs [get_ports {bist_active bist_clear bist_we bist_re bist_addr* bist_checker bist_invert* bist_mask*}]
set_input_delay {*}$outside -max 450 $bist_inputs
set_input_delay {*}$outside -min 0   $bist_inputs

set_output_delay {*}$outside -max 450 [get_ports bist_fail*]
set_output_delay {*}$outside -min 0   [get_ports bist_fail*]

# Reset, lane number and test controls
set control_inputs [get_ports {rst_n lane_id* test_mode}]
set_input_delay {*}$outside -max 450 $control_inputs
set_input_delay {*}$outside -min 0   $control_inputs

# Scan, 30% of the clk period in every mode as at the top
set scan_budget [expr {0.3 * $clk_period}]

set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0            $scan_inputs

set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]
