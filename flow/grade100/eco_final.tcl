# The last repair of slew, capacitance and fanout in the ECO round of the grade, sourced by
# flow/eco.tcl after its hold repair, and once before its repair from eco_fixes.tcl. The hold
# repair put a clkbuf_1 240 um from its load (0.75 ns of slew at ss), and nothing repaired it
# afterwards.

# nets under case analysis
# test_mode and scan_en are constant in the functional modes, and the repair skips the nets
# that they drive: on the routed layout the inverted test_mode into the reset release logic
# came out at 1.075 ns of slew at ss, and a repair buffer of the scan enable tree at 0.73 ns,
# against 0.5 ns. Their case analysis is lifted for each repair of slew, capacitance and
# fanout, and set again to the value of the full mode's constraints.
foreach {port value} $eco_case_lifted {
    unset_case_analysis [get_ports $port]
}
repair_design
foreach {port value} $eco_case_lifted {
    set_case_analysis $value [get_ports $port]
}
