set constraints [file dirname [info script]]
source [file join $constraints clocks.tcl]

# scan clock
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test operation
# scan_clk drives the clk_core and clk_acq trees through the test multiplexers. scan_en
# stays free, so that shift and capture are both timed, and capture paths between the two
# trees are checked for hold on scan_clk.
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints .. environment.tcl]
source /opt/signoff/sdc.tcl

# test pins
# Every pin other than the clocks and the asynchronous controls keeps 40% of the scan_clk
# period outside.
set scan_inputs [get_ports {in_valid in_data[*] in_last out_ready scan_en scan_in[*]}]
set scan_outputs [get_ports {in_ready out_valid out_data[*] out_last scan_out[*]}]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 20.0 $scan_inputs
set_input_delay {*}$scan_outside -min 0.0 $scan_inputs
set_output_delay {*}$scan_outside -max 20.0 $scan_outputs
set_output_delay {*}$scan_outside -min 0.0 $scan_outputs
