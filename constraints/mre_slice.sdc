source /opt/signoff/sdc.tcl

# CLOCK
if {![info exists clk_period]} {
  set clk_period 1111
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The state and profile memories have a typical view only, so they take 10%.
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# REQUEST, RESULT AND CONFIGURATION
# The top's lane registers launch every input and its egress and read
# registers capture every output, so each side of the boundary gets 40%
# of the functional period (444 ps) and the slice keeps the rest.
set lane_budget 444
set lane_inputs [get_ports {rst_n req_* cfg_valid cfg_write cfg_space* cfg_addr* cfg_wdata*}]
set lane_outputs [get_ports {res_* cfg_rvalid cfg_rdata*}]
set_input_delay {*}$outside -max $lane_budget $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $lane_budget $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# SCAN
set scan_budget [expr {0.25 * $clk_period}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
