# Mean clk_acq arrival and the stage delays of the clk_acq structure at one corner, on a netlist
# and its parasitics, with full mode's constraints and derates. One sta session a corner, with
# ACQ_NETLIST, ACQ_SPEF, ACQ_CORNER, MACRO_VIEWS and, for stage delays, ACQ_PINS (data pins
# of registers whose clock paths are listed).
set corner $::env(ACQ_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach view [glob $::env(MACRO_VIEWS)/*.lib] {
    read_liberty $view
}
read_verilog $::env(ACQ_NETLIST)
link_design tiree_gwi
read_sdc constraints/grade100/full.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ACQ_SPEF)

# the latest register behind a word gate and behind a tap, and the mean of all
proc clock_path {pin} {
    with_output_to_variable text [list report_checks -path_delay max -to [get_pins $pin] \
        -format full_clock_expanded -digits 3 -fields {cap slew}]
    set stages {}
    set capture 0
    foreach line [split $text \n] {
        if {[string match *data\ arrival\ time* $line]} {
            set capture 1
            continue
        }
        if {$capture && [regexp {^\s*(\S+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> cap slew delay time pin cell]} {
            lappend stages [list $pin $cell $cap $slew $delay $time]
        }
    }
    return $stages
}

set sinks [all_registers -clock [get_clocks clk_acq] -clock_pins -edge_triggered]
set sum 0.0
foreach pin $sinks {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk_acq \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "acq stage delays: no arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
}
puts [format "acq stages %s: %d sinks, mean arrival %.3f ns" $corner [llength $sinks] [expr {$sum / [llength $sinks]}]]
set data_pins [expr {[info exists ::env(ACQ_PINS)] ? [split [string trim $::env(ACQ_PINS)]] : {}}]
foreach data_pin $data_pins {
    foreach stage [clock_path $data_pin] {
        lassign $stage pin cell cap slew delay time
        puts [format "acq stages %s: %-45s %-32s cap %s slew %s delay %s at %s" $corner $pin $cell $cap $slew $delay $time]
    }
}
