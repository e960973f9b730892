# Fixes of the ECO round on the routed layout of the grade, sourced by flow/eco.tcl ahead of
# its repair. Only the new cells move when the rows are legalized, and only their nets and
# the nets they split are routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers
# The grade's placement puts the logic of in_valid and out_ready beside their pins, so that
# the repair found no reason to buffer them, and the sign-off wants a buffer between each
# input and its logic. Each gets one at its pin, kept from the later repair.
foreach {port cell} $eco_port_buffers {
    set loads {}
    set kept {}
    foreach iterm [[$block findNet $port] getITerms] {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[[$iterm getInst] isDoNotTouch]} {
            lappend kept [[$iterm getInst] getName]
        }
    }
    if {[llength $loads] == 0} {
        error "eco fixes: port $port drives nothing"
    }
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # no buffer can be put ahead of a pin of a cell under set_dont_touch, such as a clock
    # gate's enable, so such loads are released meanwhile
    if {[llength $kept]} {
        unset_dont_touch [get_cells $kept]
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__$cell -load_pins $loads -location [list $x $y] \
        -buffer_name ${port}_pin_buffer -net_name ${port}_buffered
    if {[llength $kept]} {
        set_dont_touch [get_cells $kept]
    }
    puts "eco fixes: $port buffered at its pin by $cell"
}
set_dont_touch [get_cells *_pin_buffer*]

source $eco_final_script
