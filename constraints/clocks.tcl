# source clocks
# A faster grade sets clk_hi_period before it reads this file. The setup uncertainty is 3% of
# the period.
set clk_hi_period [expr {[info exists clk_hi_period] ? $clk_hi_period : 12.12}]
create_clock -name clk_hi -period $clk_hi_period [get_ports clk_hi]
create_clock -name clk_lo -period 40.0 [get_ports clk_lo]
create_clock -name clk_acq -period 25.0 [get_ports clk_acq]

set_clock_uncertainty -setup [format %.3f [expr {0.03 * $clk_hi_period}]] [get_clocks clk_hi]
set_clock_uncertainty -setup 1.2 [get_clocks clk_lo]
set_clock_uncertainty -setup 0.75 [get_clocks clk_acq]

set half_hi_period [expr {floor($clk_hi_period * 5.0) / 10.0}]

# multiplexer token
# The token bits pass between clk_hi and clk_lo through two-register synchronizers. Each
# direction is bounded instead of cut, so that the bit reaches the first stage within
# half a clk_hi period (rounded down to 0.1 ns: 6.0 ns at 12.12 ns, 5.0 ns at 10.0 ns), and
# hold is not checked between unrelated edges.
set_max_delay $half_hi_period -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks clk_lo]
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks clk_lo]
set_max_delay $half_hi_period -ignore_clock_latency -from [get_clocks clk_lo] -to [get_clocks clk_hi]
set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks clk_hi]

# asynchronous control inputs
# rate_sel is synchronized on both sides of the multiplexer, and each reset is released
# through a synchronizer and reaches the other domain as a synchronized flush. The pins
# have no input delay, and their wires to the first stages are bounded like a crossing.
set asynchronous_inputs [get_ports {rate_sel rst_core_n rst_acq_n}]
set_max_delay $half_hi_period -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
