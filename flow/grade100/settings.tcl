source [file join [file dirname [info script]] .. settings.tcl]

# the grade is a drop-in for release 1.2, so its die is that release's outline
set die_size {3184.58 2124.32}
set pin_table [file join [file dirname [info script]] pins.txt]
