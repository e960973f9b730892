set constraints [file dirname [info script]]
source [file join $constraints clocks.tcl]

# clk_core from clk_hi
# In full mode the monitor gate stays shut, so clk_lo is stopped at its output and
# clk_core is the full side's clock alone.
set_case_analysis 1 [get_pins u_clocks.u_core_mux.u_gate_lo/Y]
create_generated_clock -name clk_core -combinational -source [get_ports clk_hi] -master_clock clk_hi \
    [get_pins u_clocks.u_core_mux.u_select/Y]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional operation
# The test multiplexers pass the functional clocks and every clock gate follows its
# enable register.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints .. environment.tcl]
set core_source clk_hi
source [file join $constraints .. interfaces.tcl]
