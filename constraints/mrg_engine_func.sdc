# ============================================================================
# mrg_engine_func.sdc : merge engine partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 909 [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Functional mode keeps every scan flop on its D input and every clock gate on its enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory has a typical view only, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# Abstract views are written without a driver, so the top does not count it twice.
if { ![info exists ::abstract_view] } {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set write_inputs   [get_ports {a_wr_valid a_wr_data[*] a_wr_elem_valid[*] a_wr_last
                               b_wr_valid b_wr_data[*] b_wr_elem_valid[*] b_wr_last}]
set control_inputs [get_ports {rst_n cfg_valid cfg_addr[*] cfg_data[*]}]
set ready_input    [get_ports out_ready]
set scan_inputs    [get_ports {scan_en scan_in[*]}]
set credit_outputs [get_ports {a_wr_credit b_wr_credit}]
set status_outputs [get_ports status[*]]
set result_outputs [get_ports {out_data[*] out_elem_valid[*] out_last}]
set valid_output   [get_ports out_valid]
set scan_outputs   [get_ports scan_out[*]]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Each delay is the top's share of its path in the block, as derived in Timing
# Constraints, section Partition Port Budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 220 $write_inputs
set_input_delay  {*}$outside -max 430 $control_inputs
set_input_delay  {*}$outside -max 570 $ready_input
set_input_delay  {*}$outside -max 680 $scan_inputs
set_input_delay  {*}$outside -min 0   [concat $write_inputs $control_inputs $ready_input $scan_inputs]

set_output_delay {*}$outside -max 310 $credit_outputs
set_output_delay {*}$outside -max 470 $status_outputs
set_output_delay {*}$outside -max 550 $result_outputs
set_output_delay {*}$outside -max 690 $valid_output
set_output_delay {*}$outside -max 770 $scan_outputs
set_output_delay {*}$outside -min 0   [concat $credit_outputs $status_outputs $result_outputs $valid_output $scan_outputs]
