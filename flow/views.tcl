source $::env(FLOW_DIR)/settings.tcl

# One corner a session: with several corners loaded, the fast view takes the slow
# clock-to-output and would hide hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set views $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
file mkdir $views $work

foreach lib [concat $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib [glob $::env(MACRO_VIEWS)/*.lib]] {
    read_liberty $lib
}
read_db $results/$stage.odb

# The timing model is made from the full-mode SDC handed over for this corner. Its input
# driver is left out, so that the model's arcs do not carry a driving cell that the chip
# replaces with its own.
rename set_driving_cell block_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $views/tiree_gwi_full_$corner.sdc
rename set_driving_cell {}
rename block_set_driving_cell set_driving_cell
read_spef $results/$stage.$corner.spef

write_timing_model -library_name tiree_gwi_$corner $views/tiree_gwi_$corner.lib
file copy -force $results/$stage.$corner.spef $views/tiree_gwi_$corner.spef

# corner-free views, once
if {$corner eq "tt_025C_1v80"} {
    write_abstract_lef -bloat_occupied_layers $work/tiree_gwi.abstract.lef
    file copy -force $results/$stage.v $views/tiree_gwi.v
    file copy -force $results/$stage.gds $views/tiree_gwi.gds
}
