set constraints [file dirname [info script]]
source [file join $constraints clocks.tcl]

# clk_core from clk_lo
# In monitor mode the full gate stays shut, so clk_hi is stopped at its output and
# clk_core is the monitor side's clock alone.
set_case_analysis 1 [get_pins u_clocks.u_core_mux.u_gate_hi/Y]
create_generated_clock -name clk_core -combinational -source [get_ports clk_lo] -master_clock clk_lo \
    [get_pins u_clocks.u_core_mux.u_select/Y]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional operation
# The test multiplexers pass the functional clocks and every clock gate follows its
# enable register.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints .. environment.tcl]
set core_source clk_lo
source [file join $constraints .. interfaces.tcl]
