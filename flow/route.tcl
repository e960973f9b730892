source $::env(FLOW_DIR)/settings.tcl

define_corners slow fast
foreach lib [concat $::env(SLOW_LIB) [glob $::env(MACRO_VIEWS)/*.lib]] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB) [glob $::env(MACRO_VIEWS)/*.lib]] {
    read_liberty -corner fast $lib
}
read_db $results/7_cts.odb
read_timing_setup
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_placement_padding -masters $tie_master -left 1 -right 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# Lower layers lose more capacity to pin access and to the rails on met1, so global routing
# is told so. The placement is finished by now, so the placer never sees these values.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15

# global route
global_route -congestion_report_file $reports/8_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 8_0_global_route

# timing repair on global routes
set setup_margin 0.05
set hold_margin 0.1
puts "clock network: [protect_clock_network] nets kept from repair"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
# The margin covers the wire that detailed routing adds beyond the global route.
set diode_master sky130_fd_sc_hd__diode_2
repair_antennas $diode_master -ratio_margin 30
check_placement
check_antennas -report_file $reports/8_1_antenna.rpt

estimate_parasitics -global_routing
report_stage 8_1_global_route
save_stage 8_1_global_route

# Detailed routing is only worth its hour once timing is close, so the run stops here when
# global-route setup slack is below this.
set route_slack_floor -0.2
set worst [sta::worst_slack_cmd max]
if {$worst < $route_slack_floor} {
    error "route: setup slack [format %.3f $worst] ns on global routes is below $route_slack_floor ns"
}

# detailed route
# a level with a spare cell pool gives every open spare output its met1 stub first, so that the
# router keeps clear of it
if {[info exists spare_stub_script]} {
    source $spare_stub_script
}
detailed_route -output_drc $reports/8_2_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
check_antennas -report_file $reports/8_2_antenna.rpt

save_stage 8_2_detail_route
