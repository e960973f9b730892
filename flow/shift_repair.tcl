source $::env(FLOW_DIR)/settings.tcl

# In shift, scan_clk drives both trees and scan_en is free, so capture paths between the
# clk_core and clk_acq trees, which the functional modes bound as crossings, are timed for
# hold, and scan_en carries real transitions. Both are repaired in a session of their own
# with the shift constraints, after the functional repair of the tree stage.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB) [glob $::env(MACRO_VIEWS)/*.lib]] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB) [glob $::env(MACRO_VIEWS)/*.lib]] {
    read_liberty -corner fast $lib
}
read_db $results/7_cts.odb
source $platform/setRC.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(FLOW_SDC)] shift.sdc]
set_propagated_clock [all_clocks]

set_placement_padding -masters $tie_master -left 1 -right 1
estimate_parasitics -placement

puts "clock network: [protect_clock_network] nets kept from repair"
set hold_margin 0.2
# The scan_en tree is sized on placement estimates and came out at 0.51 ns on the routed
# layout, against the 0.5 ns limit, so its slew keeps a margin.
repair_design -slew_margin 15
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_2_shift
save_stage 7_cts
