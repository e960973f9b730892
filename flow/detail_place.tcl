source $::env(FLOW_DIR)/settings.tcl
load_design 5_scan_stitch

# conb_1 beside some cells breaks the npc.2 rule
set_placement_padding -masters $tie_master -left 1 -right 1

# port buffers
# A clock pin would otherwise drive its registers with no tree between, and a pin with no
# input delay or under case analysis is left alone by repair, so each such input gets a
# buffer of its own at the pin. The gates of the clk_core multiplexer stay on the pin,
# because the port's driver takes them without a stage that would add to every clk_core
# branch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {port cell} {clk_hi clkbuf_8 clk_lo clkbuf_8 scan_clk clkbuf_8 rate_sel buf_4 rst_core_n buf_4 rst_acq_n buf_4} {
    set loads {}
    foreach iterm [[$block findNet $port] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__$cell" || [string match u_clocks.u_core_mux.u_gate_* [$inst getName]]} {
            continue
        }
        lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
    if {[llength $loads] == 0} {
        continue
    }
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 10.0}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__$cell -load_pins $loads -location [list $x $y] \
        -buffer_name ${port}_pin_buffer -net_name ${port}_buffered
}

# timing repair takes a lone buffer on a bounded path for a spare one and removes it
set_dont_touch [get_cells *_pin_buffer*]

estimate_parasitics -placement
repair_design

# A level with a spare cell pool places it here, after the repair buffers, so that the pool's
# bins and reach count them too.
if {[info exists spare_pool_script]} {
    source $spare_pool_script
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 6_detail_place
save_stage 6_detail_place
