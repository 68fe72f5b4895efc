source /opt/signoff/sdc.tcl

# CLOCKS
# The mode files set the period, and the flow reads this file alone.
set flow_constraints [expr {![info exists clk_period]}]
if {$flow_constraints} {
  set clk_period 1111
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name apb_clk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 33 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The group and list memories have a typical view only, so they take 10%.
set memories [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# DESCRIPTOR INGRESS
set desc_inputs [get_ports {desc_valid desc_data*}]
set_input_delay {*}$outside -max 500 $desc_inputs
set_input_delay {*}$outside -min 0 $desc_inputs
set_output_delay {*}$outside -max 500 [get_ports desc_ready*]
set_output_delay {*}$outside -min 0 [get_ports desc_ready*]

# ENQUEUE PORTS
set enq_inputs [get_ports enq*_ready]
set enq_outputs [get_ports {enq*_valid enq*_data*}]
set_input_delay {*}$outside -max 445 $enq_inputs
set_input_delay {*}$outside -min 0 $enq_inputs
set_output_delay {*}$outside -max 445 $enq_outputs
set_output_delay {*}$outside -min 0 $enq_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN
# Chains 0 to 7 shift on clk and chain 8 on apb_clk.
set scan_budget [expr {0.25 * $clk_period}]
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_input_delay {*}$apb_outside -max 2500 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 2500 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

# scan_en changes only with the tester's shift clock, and both modes hold it
# by case analysis. The flow, which leaves it free, bounds it by the shift
# period, so that its tree to some 7,000 scan flip-flops and the slices is
# not sized for 900 MHz.
if {$flow_constraints} {
  set_max_delay 10000 -from [get_ports scan_en]
}

# RESETS
# Both resets enter through two-flop synchronizers and are asynchronous to
# their clocks. Bound each to one period of its own clock and drop the hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# APB CROSSING
# Requests, acknowledges and the synchronized resets cross through two-flop
# synchronizers, and address, write data and read data are held stable until
# the synchronized toggle arrives. Bound every crossing path to one clk period
# and drop its hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
