source $::env(FLOW_DIR)/settings.tcl
load_design 6_detail_place

# a trial global route of the placed design, for congestion only; nothing is saved
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_report_file $reports/route_estimate.congestion.rpt

estimate_parasitics -global_routing
report_stage route_estimate
report_wire_length -summary > $reports/route_estimate.wires.rpt
