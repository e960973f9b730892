source [file join [file dirname [info script]] .. settings.tcl]

# the grade is a drop-in for release 1.2, so its die is that release's outline
set die_size {3184.58 2124.32}
set pin_table [file join [file dirname [info script]] pins.txt]

# Mean clk_acq arrival at the registers of release 1.2, midway between early and late, in ns at
# the slow and fast corners: 2.533 and 0.919 by the own clock report on that release's routed
# layout. The ECO round's reroute moved the arrival 0.024 and 0.021 ns earlier than the round's
# own estimate (run g100-acq-1), so the round aims that much later.
set acq_arrival_target {slow 2.555 fast 0.940}
set acq_arrival_tolerance 0.015
