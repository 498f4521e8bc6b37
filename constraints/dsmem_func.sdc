# ----------------------------------------------------------------------
# dsmem_func.sdc
# Functional mode constraints of the dsmem block
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# The reset synchronizers follow their reset inputs in functional operation
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register-file macros have a typical view only, so their delays take 10%
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------
# clk: request, response and barrier ports
# ----------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set inputs  [get_ports -filter "direction == input"  {c*_req_* c*_rsp_* bar_*}]
set outputs [get_ports -filter "direction == output" {c*_req_* c*_rsp_* bar_*}]

set_input_delay  {*}$core_clock -max 450 $inputs
set_input_delay  {*}$core_clock -min 0   $inputs
set_output_delay {*}$core_clock -max 450 $outputs
set_output_delay {*}$core_clock -min 0   $outputs

# ----------------------------------------------------------------------
# clk: shared-memory ports
# ----------------------------------------------------------------------

set inputs  [get_ports -filter "direction == input"  c*_smem_*]
set outputs [get_ports -filter "direction == output" c*_smem_*]

set_input_delay  {*}$core_clock -max 500 $inputs
set_input_delay  {*}$core_clock -min 0   $inputs
set_output_delay {*}$core_clock -max 500 $outputs
set_output_delay {*}$core_clock -min 0   $outputs

# ----------------------------------------------------------------------
# clk: scan ports
# ----------------------------------------------------------------------

# Scan ports carry no data in this mode. They get the request port budget
# so that the chain ends stay constrained.
set_input_delay  {*}$core_clock -max 450 [get_ports scan_in*]
set_input_delay  {*}$core_clock -min 0   [get_ports scan_in*]
set_output_delay {*}$core_clock -max 450 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------
# pclk: APB, 40% of the period
# ----------------------------------------------------------------------

set apb_clock [at_mean_arrival pclk]

set inputs  [get_ports -filter "direction == input"  apb_*]
set outputs [get_ports -filter "direction == output" apb_*]

set_input_delay  {*}$apb_clock -max 4000 $inputs
set_input_delay  {*}$apb_clock -min 0    $inputs
set_output_delay {*}$apb_clock -max 4000 $outputs
set_output_delay {*}$apb_clock -min 0    $outputs

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# rst_n asserts asynchronously and is released through its synchronizer,
# so it keeps a bound of one clk period instead of an input delay.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

# No removal check on the asynchronous rst_n
set_false_path -hold -from [get_ports rst_n]

# preset_n asserts asynchronously and is released through its synchronizer,
# so it keeps a bound of one pclk period instead of an input delay.
set_max_delay 10000 -ignore_clock_latency -from [get_ports preset_n]

# No removal check on the asynchronous preset_n
set_false_path -hold -from [get_ports preset_n]

# ----------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------

# The error records cross from clk to pclk by a four-phase handshake whose
# request passes a two-stage synchronizer while the record is held. The
# held record is bounded to one clk period so that it settles first.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# The membership crosses from pclk to clk by the same handshake, bounded alike
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The clocks are asynchronous, so no hold check from clk to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The clocks are asynchronous, so no hold check from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
