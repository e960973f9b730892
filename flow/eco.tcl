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

# repair
set hold_margin 0.05
puts "clock network: [protect_clock_network] nets kept from repair"
global_route -start_incremental
repair_design
repair_timing -setup -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves

# Only new and resized cells may move, so every other cell is locked while the rows are
# legalized, and released afterwards.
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

# touched nets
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

# reroute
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

save_stage 10_1_eco_route
