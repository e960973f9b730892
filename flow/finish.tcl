source $::env(FLOW_DIR)/settings.tcl

define_corners slow fast
foreach lib [concat $::env(SLOW_LIB) [glob $::env(MACRO_VIEWS)/*.lib]] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB) [glob $::env(MACRO_VIEWS)/*.lib]] {
    read_liberty -corner fast $lib
}
read_db $results/$::env(FINISH_FROM).odb
read_timing_setup
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# filler cells
set fill_masters {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
filler_placement $fill_masters
global_connect
check_placement

# The database and the DEF are written before extraction, which drops the router's patches.
set stage $::env(FINISH_TO)
save_stage $stage
write_verilog -remove_cells [concat $fill_masters $tap_master] $results/$stage.v

# parasitics by corner
# Slow timing takes the maximum and fast timing the minimum interconnect of the kit's
# extraction rules, as sign-off does.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner rc} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $rules.$rc.calibre
    write_spef $results/$stage.$corner.spef
}
read_spef -corner slow $results/$stage.ss_100C_1v60.spef
read_spef -corner fast $results/$stage.ff_n40C_1v95.spef

report_clock_latency > $reports/$stage.latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.rpt
report_stage $stage
