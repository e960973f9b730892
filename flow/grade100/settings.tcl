source [file join [file dirname [info script]] .. settings.tcl]

# the grade is a drop-in for release 1.2, so its die is that release's outline
set die_size {3184.58 2124.32}
set pin_table [file join [file dirname [info script]] pins.txt]

# clk_acq tree by structure: the stream band region before global placement, and the trunk,
# spine and taps at the clock tree stage
set acq_band_script [file join [file dirname [info script]] acq_band.tcl]
set acq_band_density 0.5
set acq_tree_script [file join [file dirname [info script]] acq_tree.tcl]
set acq_trunk_cell sky130_fd_sc_hd__clkinv_16
set acq_trunk_stages 4
set acq_register_tap_cell sky130_fd_sc_hd__clkdlybuf4s15_1
set acq_root_delay {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_8}
set acq_tap_loads 16
set acq_cluster_cell sky130_fd_sc_hd__clkbuf_16
set acq_cluster_size 16

# clk_core trunk
# The farthest group of a shared chain took a second buffer where its own length equalled a
# shared stage, and that branch of the output FIFO was the latest of the tree (runs
# g100-route-2 and g100-core-1).
set trunk_stage_slack 1.0
# Every branch whose chain takes as many stages as the farthest one stays on the multiplexer:
# with the pool, six loads of the root reach 2.6 to 3.5 mm in three stages, and the four of
# them behind a root buffer were a stage later than the rest.
set root_direct 6

# The acq chain ended on an out_* register, whose data path from the output FIFO's words lost
# gates in repair after stitching, and then counted as a crossing's first stage.
set scan_source_depth 6

# spare cell pool
set spare_pool_script [file join [file dirname [info script]] spare_pool.tcl]
set spare_stub_script [file join [file dirname [info script]] spare_stubs.tcl]
set spare_check_script [file join [file dirname [info script]] check_spares.tcl]
set spare_flop_pattern spare_*_flop

# the ECO round's own fixes: port buffers, and the nets under case analysis, with the value
# that the full mode's constraints give each port
set eco_fix_script [file join [file dirname [info script]] eco_fixes.tcl]
set eco_final_script [file join [file dirname [info script]] eco_final.tcl]
set eco_port_buffers {in_valid buf_4 out_ready buf_4}
set eco_case_lifted {test_mode 0 scan_en 0}
