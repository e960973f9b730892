source $::env(FLOW_DIR)/settings.tcl

define_corners slow fast
foreach lib [concat $::env(SLOW_LIB) [glob $::env(MACRO_VIEWS)/*.lib]] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB) [glob $::env(MACRO_VIEWS)/*.lib]] {
    read_liberty -corner fast $lib
}
read_db $results/9_final.odb
read_timing_setup
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# sign-off parasitics
set parasitics $::env(ECO_PARASITICS)
foreach {corner file} {slow ss_100C_1v60.spef fast ff_n40C_1v95.spef} {
    if {![file readable $parasitics/$file]} {
        error "eco: no parasitics $parasitics/$file"
    }
    read_spef -corner $corner $parasitics/$file
}
report_stage 10_0_eco_before

set block [ord::get_db_block]
set_placement_padding -masters $tie_master -left 1 -right 1
remove_fillers

# cells before the edit
# A cell counts as changed by its master, place or connections, so that pin swaps and
# removed buffers are caught too.
proc cell_state {inst} {
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $connections]
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# clk_acq arrival
# A drop-in level holds the mean clk_acq arrival at its registers to that of the layout that
# the chip's tree is balanced to (acq_arrival_target, ns by scene). The tree builder places
# it up to 0.35 ns away. A tree that is early gets a buffer at its root, and then cells of the
# tree are resized one at a time, the change that leaves the smaller miss at the worse corner
# first, until the miss is within acq_arrival_tolerance. The arrival at a register is taken
# midway between early and late.
proc acq_mean {scene sinks} {
    set total 0.0
    foreach pin $sinks {
        with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
        if {![regexp {\(clk_acq \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "eco: no rising clk_acq arrival at [get_full_name $pin]"
        }
        set total [expr {$total + ($early + $late) / 2.0}]
    }
    return [expr {$total / [llength $sinks]}]
}

proc acq_tree_cells {block} {
    set root [[$block findInst u_clocks.u_acq_test_mux.u_mux] findITerm X]
    set queue [list [$root getNet]]
    set cells {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {__(clkbuf|buf|bufbuf|clkinv|clkinvlp|inv|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]} {
                continue
            }
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $cells
}

# the next stronger and weaker cells of the same kind; a low-power inverter may become a clock
# inverter of its size
proc other_masters {db master} {
    if {![regexp {^(sky130_fd_sc_hd__)(clkbuf|buf|bufbuf|clkinv|clkinvlp|inv)_([0-9]+)$} [$master getName] -> prefix kind size]} {
        return {}
    }
    set others {}
    if {$kind eq "clkinvlp"} {
        lappend others [$db findMaster ${prefix}clkinv_$size]
    }
    # size 1 drives too little for a clock net
    set sizes {2 4 6 8 12 16}
    set index [lsearch -exact $sizes $size]
    foreach step {-1 1} {
        for {set next [expr {$index + $step}]} {$next >= 0 && $next < [llength $sizes]} {incr next $step} {
            set candidate [$db findMaster $prefix${kind}_[lindex $sizes $next]]
            if {$candidate ne "NULL"} {
                lappend others $candidate
                break
            }
        }
    }
    return [lsearch -all -inline -not -exact $others NULL]
}

# the larger miss of the two corners against their targets
proc acq_miss {sinks target} {
    set miss 0.0
    foreach scene {slow fast} {
        set miss [expr {max($miss, abs([acq_mean $scene $sinks] - [dict get $target $scene]))}]
    }
    return $miss
}

proc trim_acq_arrival {target} {
    global acq_arrival_tolerance
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set sinks [all_registers -clock [get_clocks clk_acq] -clock_pins -edge_triggered]
    puts [format "clk_acq arrival: mean %.3f ns at the slow corner, %.3f ns at the fast one, aims %s" \
        [acq_mean slow $sinks] [acq_mean fast $sinks] $target]

    # A tree that is early by more than the smallest root buffer can mend gets one at its root,
    # of the size that brings it closest.
    if {[dict get $target slow] - [acq_mean slow $sinks] > 0.1} {
        set mux [$block findInst u_clocks.u_acq_test_mux.u_mux]
        set box [$mux getBBox]
        set loads {}
        foreach iterm [[[$mux findITerm X] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $loads \
            -location [list [expr {[$box xMax] / double($dbu) + 2.0}] [expr {[$box yMin] / double($dbu)}]] \
            -buffer_name acq_arrival_delay -net_name acq_arrival_delay
        # the buffer takes a number after its name, so it is found as the multiplexer's one load
        foreach iterm [[[$mux findITerm X] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                set root [$iterm getInst]
            }
        }
        set best {}
        foreach cell {clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 buf_2 buf_4 buf_6 buf_8 buf_12 buf_16} {
            $root swapMaster [$db findMaster sky130_fd_sc_hd__$cell]
            set miss [acq_miss $sinks $target]
            if {$best eq "" || $miss < [lindex $best 1]} {
                set best [list $cell $miss]
            }
        }
        $root swapMaster [$db findMaster sky130_fd_sc_hd__[lindex $best 0]]
        puts [format "clk_acq arrival: %s at the root, miss %.3f ns" [lindex $best 0] [lindex $best 1]]
    }

    # then the cell of the tree is resized, one size up or down, whose change leaves the
    # smaller miss, until the miss is within the tolerance
    set miss [acq_miss $sinks $target]
    set resized 0
    for {set round 0} {$round < 30 && $miss > $acq_arrival_tolerance} {incr round} {
        set best {}
        foreach inst [acq_tree_cells $block] {
            set master [$inst getMaster]
            foreach other [other_masters $db $master] {
                $inst swapMaster $other
                set trial [acq_miss $sinks $target]
                $inst swapMaster $master
                if {$best eq "" || $trial < [lindex $best 2]} {
                    set best [list $inst $other $trial]
                }
            }
        }
        if {$best eq "" || [lindex $best 2] >= $miss} {
            break
        }
        lassign $best inst other miss
        puts [format "clk_acq arrival: %s from %s to %s, miss %.3f ns" [$inst getName] \
            [[$inst getMaster] getName] [$other getName] $miss]
        $inst swapMaster $other
        incr resized
    }
    puts [format "clk_acq arrival: mean %.3f ns at the slow corner, %.3f ns at the fast one, %d cells resized" \
        [acq_mean slow $sinks] [acq_mean fast $sinks] $resized]
}

if {[info exists acq_arrival_target]} {
    trim_acq_arrival $acq_arrival_target
}

# repair
set hold_margin 0.05
puts "clock network: [protect_clock_network] nets kept from repair"
global_route -start_incremental
# A level may mend here what the repair leaves alone, such as nets under case analysis.
if {[info exists eco_fix_script]} {
    source $eco_fix_script
}
repair_design
repair_timing -setup -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
# and what the hold repair leaves, such as a hold buffer that drives a long wire
if {[info exists eco_final_script]} {
    source $eco_final_script
}

# Only new and resized cells may move, so every other cell is locked while the rows are
# legalized, and released afterwards.
proc legalize_changed {before} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# every net of a cell that is new, changed or removed since the snapshot is routed again
proc reroute_changed {before} {
    global signal_layers reports
    set block [ord::get_db_block]
    set touched {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [cell_state $inst]
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        incr changed
        foreach {pin net} [lindex $state 2] {
            dict set touched $net 1
        }
        if {[dict exists $before $name]} {
            foreach {pin net} [lindex [dict get $before $name] 2] {
                dict set touched $net 1
            }
        }
    }
    set removed 0
    dict for {name state} $before {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
            foreach {pin net} [lindex $state 2] {
                dict set touched $net 1
            }
        }
    }
    puts "eco: $changed cells new or changed, $removed removed, [dict size $touched] nets to reroute"

    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    set bottom [lindex [split $signal_layers -] 0]
    set top [lindex [split $signal_layers -] 1]
    set diode_master sky130_fd_sc_hd__diode_2
    detailed_route -output_drc $reports/10_1_eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top

    # Rerouted long nets can break the antenna rule again, which each extra round cures.
    for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
        repair_antennas $diode_master -ratio_margin 30
        detailed_route -output_drc $reports/10_1_eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
    }
    check_antennas -report_file $reports/10_1_eco_antenna.rpt
}

legalize_changed $before
reroute_changed $before

# The routed arrival of clk_acq is checked on the round's own extraction, the one that the
# flow's final stage and the clock report use, against the arrival that the clock report
# reads on the released layout. A miss is trimmed and routed again, at most twice.
if {[info exists acq_arrival_routed_target]} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach {scene rc} {slow max fast min} {
            extract_parasitics -ext_model_file $rules.$rc.calibre
            write_spef $reports/10_1_eco_acq_$scene.spef
            read_spef -corner $scene $reports/10_1_eco_acq_$scene.spef
        }
        set sinks [all_registers -clock [get_clocks clk_acq] -clock_pins -edge_triggered]
        set miss [acq_miss $sinks $acq_arrival_routed_target]
        puts [format "clk_acq arrival: routed miss %.3f ns" $miss]
        if {$miss <= 2 * $acq_arrival_tolerance} {
            break
        }
        set before {}
        foreach inst [$block getInsts] {
            dict set before [$inst getName] [cell_state $inst]
        }
        global_route -start_incremental
        trim_acq_arrival $acq_arrival_routed_target
        legalize_changed $before
        reroute_changed $before
    }
}

save_stage 10_1_eco_route
