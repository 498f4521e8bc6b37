# ----------------------------------------------------------------------
# dsmem_shift.sdc
# Scan shift mode constraints of the dsmem block
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The tester drives clk and pclk with one shift timing, so both clocks
# have the same waveform here and paths between them are timed.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# scan_en selects the chains while the tester shifts
set_case_analysis 1 [get_ports scan_en]

# test_mode holds the reset synchronizers released during test
set_case_analysis 1 [get_ports test_mode]

# The tester holds rst_n released while it shifts
set_case_analysis 1 [get_ports rst_n]

# The tester holds preset_n released while it shifts
set_case_analysis 1 [get_ports preset_n]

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
# clk: every port but APB, 40% of the period for the tester
# ----------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set core_ports {c*_req_* c*_rsp_* c*_smem_* bar_* scan_in* scan_out*}
set inputs     [get_ports -filter "direction == input"  $core_ports]
set outputs    [get_ports -filter "direction == output" $core_ports]

set_input_delay  {*}$core_clock -max 4000 $inputs
set_input_delay  {*}$core_clock -min 0    $inputs
set_output_delay {*}$core_clock -max 4000 $outputs
set_output_delay {*}$core_clock -min 0    $outputs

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
