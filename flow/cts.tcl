source $::env(FLOW_DIR)/settings.tcl

# Hold is repaired at the fast corner as well as the slow one, so this session loads two
# corners where load_design reads one.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB) [glob $::env(MACRO_VIEWS)/*.lib]] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB) [glob $::env(MACRO_VIEWS)/*.lib]] {
    read_liberty -corner fast $lib
}
read_db $results/6_detail_place.odb
read_timing_setup

set_placement_padding -masters $tie_master -left 1 -right 1

# The constraints and the interface name these cells and their sizes, so the tree builder
# and the repair must neither resize nor copy them.
set clock_cells [get_cells {u_clocks.u_core_mux.u_gate_hi u_clocks.u_core_mux.u_gate_lo
    u_clocks.u_core_mux.u_or u_clocks.u_core_test_mux.u_mux u_clocks.u_acq_test_mux.u_mux *.u_icg}]
set_dont_touch $clock_cells

# scan enable tree
# scan_en and test_mode are under case analysis in the functional constraints, and repair
# leaves such nets unbuffered unless told otherwise.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# tree roots
# Seen from clk_hi, clk_core lies behind the multiplexer's own registers, and the builder
# delays those registers by the whole clk_core tree. Each tree is therefore built from its
# own root, and the real clocks are restored afterwards.
set core_period [get_property [get_clocks clk_core] period]
set acq_period [get_property [get_clocks clk_acq] period]
set lo_period [get_property [get_clocks clk_lo] period]
delete_generated_clock -all
delete_clock -all
create_clock -name clk_hi -period $core_period [get_ports clk_hi]
create_clock -name clk_lo -period $lo_period [get_ports clk_lo]
create_clock -name core_tree -period $core_period [get_pins u_clocks.u_core_test_mux.u_mux/X]
create_clock -name acq_tree -period $acq_period [get_pins u_clocks.u_acq_test_mux.u_mux/X]
set_disable_timing [get_cells u_clocks.u_core_mux.u_or]

# clock tree
set tree_skew 0.3
clock_tree_synthesis -max_skew $tree_skew -no_gate_clones
report_cts -out_file $reports/7_cts.tree.rpt

delete_clock [get_clocks {core_tree acq_tree}]
unset_disable_timing [get_cells u_clocks.u_core_mux.u_or]

# Port budgets count from the mean clock arrival at the registers, so the constraints are
# read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_stage 7_1_tree

# timing repair
set setup_margin 0.1
set hold_margin 0.15
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency > $reports/7_cts.latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_cts.limits.rpt
report_stage 7_cts
save_stage 7_cts
