source $::env(FLOW_DIR)/settings.tcl
load_design 3_scan_swap

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_stage 4_global_place
save_stage 4_global_place
