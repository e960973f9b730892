source $::env(FLOW_DIR)/settings.tcl

# One corner and one mode a session. With several corners loaded the fast view takes the
# slow clock-to-output and would hide hold misses at the chip level, and the modes set
# different clocks on the same pins.
set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set layout $::env(VIEW_RESULTS)
set views $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
file mkdir $views $work

foreach lib [concat $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib [glob $::env(MACRO_VIEWS)/*.lib]] {
    read_liberty $lib
}
read_db $layout/$stage.odb

# The timing model is made from the mode's SDC handed over for this corner. Its input
# driver is left out, so that the model's arcs do not carry a driving cell that the chip
# replaces with its own.
rename set_driving_cell block_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $views/tiree_gwi_${mode}_$corner.sdc
rename set_driving_cell {}
rename block_set_driving_cell set_driving_cell
read_spef $layout/$stage.$corner.spef

write_timing_model -library_name ${level}_${mode}_$corner $views/tiree_gwi_${mode}_$corner.lib

# views of the corner, once
if {$mode eq "full"} {
    file copy -force $layout/$stage.$corner.spef $views/tiree_gwi_$corner.spef
}

# views of the layout, once
if {$mode eq "full" && $corner eq "tt_025C_1v80"} {
    write_abstract_lef -bloat_occupied_layers $work/tiree_gwi.abstract.lef
    file copy -force $layout/$stage.v $views/tiree_gwi.v
    file copy -force $layout/$stage.gds $views/tiree_gwi.gds
}
