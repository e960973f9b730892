source $::env(FLOW_DIR)/settings.tcl
load_design 3_scan_swap

# a level that holds its clk_acq registers in the stream band names the script that makes the region
if {[info exists acq_band_script]} {
    source $acq_band_script
}

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_stage 4_global_place
save_stage 4_global_place
