source /opt/signoff/sdc.tcl

# stream interfaces
# Budgets count from the mean clk_acq arrival at the port registers, because the chip
# balances its own clk_acq tree to that insertion delay. out_ready enables the output
# registers without a register of its own and has the same 11 ns outside.
set stream_inputs [get_ports {in_valid in_data[*] in_last out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data[*] out_last}]
set acq_outside [at_mean_arrival clk_acq]
set_input_delay {*}$acq_outside -max 11.0 $stream_inputs
set_input_delay {*}$acq_outside -min 0.0 $stream_inputs
set_output_delay {*}$acq_outside -max 10.0 $stream_outputs
set_output_delay {*}$acq_outside -min 0.0 $stream_outputs

# scan pins in operation
# Seven chains run on the clk_core tree and the eighth, scan_in[7] to scan_out[7], on the
# clk_acq tree. The pins keep 40% of their clock's period outside.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_outside [at_mean_arrival clk_core]
# the generated clk_core has no period of its own until it is propagated, so the budget
# takes its source's
set core_budget [expr {0.4 * [get_property [get_clocks $core_source] period]}]
set_input_delay {*}$core_outside -max $core_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$acq_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$acq_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$acq_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$acq_outside -min 0.0 [get_ports {scan_out[7]}]

# stream crossings
# The stream FIFOs pass Gray pointers and the core_up level through two-register
# synchronizers, and their words are read only once the pointer that covers them has
# been synchronized. Each direction is bounded to 6 ns so that a word settles before its
# pointer, and hold is not checked between unrelated edges.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_acq]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_acq]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_acq] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks clk_core]
