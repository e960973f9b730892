source [file join [file dirname [info script]] .. settings.tcl]

# the grade is a drop-in for release 1.2, so its die is that release's outline
set die_size {3184.58 2124.32}
set pin_table [file join [file dirname [info script]] pins.txt]

# Mean clk_acq arrival at the registers of release 1.2, midway between early and late, in ns at
# the slow and fast corners. The ECO round aims first at the sign-off's figures of that release
# (run signoff-14), since it starts from the sign-off's parasitics, and after its reroute at
# the own clock report's figures on that release's layout, since it then extracts as the
# flow's final stage does.
set acq_arrival_target {slow 2.575 fast 0.952}
set acq_arrival_routed_target {slow 2.533 fast 0.919}
set acq_arrival_tolerance 0.010

# cells of the clk_acq tree
set acq_tree_cells {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set acq_tree_options {-distance_between_buffers 600}
