source $::env(FLOW_DIR)/settings.tcl
load_design 7_cts
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# A trial global route of the clock tree stage, with the route stage's layer settings, so
# that the clock and power reports can judge a tree before it is routed. Nothing is repaired.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
global_route -allow_congestion -congestion_report_file $reports/7_estimate.congestion.rpt

# The clock layers take the values that trunk-stage-1 measured on the routed trunk, as the
# trunk balance does, since the platform's values put long clock stages up to 0.27 ns late.
# The estimate has one set of wire values, so each corner's file is a copy of it.
foreach layer {met3 met4} {
    set_layer_rc -layer $layer -resistance $trunk_wire_resistance -capacitance $trunk_wire_capacitance
}
set stage 7_estimate
global_connect
estimate_parasitics -global_routing -spef_file $results/$stage.ss_100C_1v60.spef
foreach corner {tt_025C_1v80 ff_n40C_1v95} {
    file copy -force $results/$stage.ss_100C_1v60.spef $results/$stage.$corner.spef
}
save_stage $stage
write_verilog -remove_cells [list $tap_master] $results/$stage.v
report_stage $stage
report_wire_length -summary > $reports/$stage.wires.rpt
