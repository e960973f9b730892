set design tiree_gwi
set platform $::env(PLATFORM_DIR)
set results $::env(PNR_RESULTS)
set reports $::env(PNR_REPORTS)
file mkdir $results $reports

set_thread_count $::env(PNR_THREADS)

# libraries
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set macro_lefs [glob $::env(MACRO_VIEWS)/*.lef]
set slow_libs [concat $::env(SLOW_LIB) [glob $::env(MACRO_VIEWS)/*.lib]]
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# floorplan
set core_utilization 0.45
set die_aspect 1.5
set core_margin 10.0
set stream_band_width 150.0
set channel_width 64.0
set east_margin 50.0
set band_shares {south 0.16 a 0.31 b 0.31 north 0.22}
set macro_halo {10.0 4.0}
set tap_distance 14

# macro rows: instance, row, column, orientation
set macro_plan {
    u_fwd_buf0   1 0 MX
    u_fwd_buf1   1 1 MX
    u_disp_table 1 2 R0
    u_twiddle    2 0 R0
    u_inv_buf0   2 2 R0
    u_inv_buf1   2 3 R0
    u_image0     3 0 R0
    u_image1     3 1 R0
    u_image2     3 2 R0
    u_path_table 3 3 R0
}

# pins
set stream_in_pins {in_valid in_ready in_data[*] in_last}
set stream_out_pins {out_valid out_ready out_data[*] out_last}
set south_pins {clk_hi clk_lo clk_acq scan_clk rate_sel rst_core_n rst_acq_n test_mode scan_en scan_in[*] scan_out[*]}

# routing
set signal_layers met1-met4
set clock_layers met3-met4
set route_adjustment 0.2

# power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.14
set strap5_width 1.6
set strap5_pitch 27.2

# clock tree
# Delay cells are listed with their delay at the slow corner and a light load, in ns.
set tap_cell sky130_fd_sc_hd__clkbuf_16
set tap_tile {300 260}
set tap_limit 60
set gated_tap_tile {200 200}
set gated_tap_limit 40
set gate_copy_tile {60 60}
set gate_copy_limit 6
set root_gate_copy_limit 32
set trunk_cell sky130_fd_sc_hd__buf_16
set trunk_radius 200
set trunk_group_limit 6
set trunk_spacing 1300
set trunk_share_margin 400
set trunk_cluster_limit 6
set trunk_cluster_head_cell sky130_fd_sc_hd__clkbuf_16
set root_fanout 10
set root_buffer_limit 7
set root_direct 2
set gate_fanout 4
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 1.0
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.7
    sky130_fd_sc_hd__clkbuf_2 0.33
}
set balance_rounds 6
set balance_tolerance 0.02
# wire values of the routed trunk, kohm and pF per um
set trunk_wire_resistance 2.40e-4
set trunk_wire_capacitance 1.57e-4

# scan
set scan_chains_core 7
set scan_chains_acq 1
set scan_exclude {u_clocks.u_core_mux.*}

# placement
set place_density 0.55

proc load_design {stage} {
    global slow_libs results
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_db $results/$stage.odb
    read_timing_setup
}

# the constraints carry the derates for variation and for the typical-only memory views
proc read_timing_setup {} {
    global platform dont_use
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
    set_dont_use $dont_use
}

proc save_stage {stage} {
    global results
    write_db $results/$stage.odb
    write_def $results/$stage.def
}

proc report_stage {stage} {
    global reports
    set fh [open $reports/$stage.rpt w]
    puts $fh "wns_ns [sta::format_time [sta::worst_slack_cmd max] 3]"
    puts $fh "tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
    puts $fh "hold_ns [sta::format_time [sta::worst_slack_cmd min] 3]"
    close $fh
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/$stage.max.rpt
    report_checks -path_delay min -group_path_count 5 > $reports/$stage.min.rpt
    report_design_area >> $reports/$stage.rpt
}

# The clk_core tree above the registers is balanced at the clock tree stage. A repair buffer
# put into one of its nets later made that branch the latest by up to 0.65 ns, so every net
# from the select to the registers is kept from repair, the repair buffers of the clock tree
# stage included.
proc protect_clock_network {} {
    set block [ord::get_db_block]
    set root [[$block findInst u_clocks.u_core_mux.u_select] findITerm Y]
    set queue [list [$root getNet]]
    set nets {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [lsearch -exact {A CLK} [[$iterm getMTerm] getName]] < 0} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {__(clkbuf|buf|clkinv|inv|bufinv|clkdlybuf4s[0-9]+|sdlclkp)_} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    set_dont_touch [get_nets [dict keys $nets]]
    return [dict size $nets]
}
