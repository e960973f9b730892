# The grade runs clk_hi at 10.0 ns, and every figure that follows the period comes from the
# base file.
set clk_hi_period 10.0
source [file join [file dirname [info script]] .. clocks.tcl]
