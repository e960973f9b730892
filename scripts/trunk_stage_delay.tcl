set platform $::env(PLATFORM_DIR)
set out $::env(TRUNK_OUT)
file mkdir $out

# measurement
proc late_rise {pin clock} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r -?\[0-9.\]+:(-?\[0-9.\]+)" $text -> late]} {
        error "no rising arrival of $clock at $pin"
    }
    return $late
}

proc worst_slew {pin} {
    return [tcl::mathfunc::max [get_property [get_pins $pin] slew_max_rise] [get_property [get_pins $pin] slew_max_fall]]
}

# Totals per net come out in fF and ohms whatever units and name map the file uses. Coupling
# is counted into the capacitance, as the timer counts it to ground, and also kept apart.
proc spef_totals {file wanted} {
    set scales {PF 1000.0 FF 1.0 OHM 1.0 KOHM 1000.0}
    set names {}
    set totals {}
    set fh [open $file]
    set net ""
    set section ""
    while {[gets $fh line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -glob -- [lindex $words 0] {
            *C_UNIT { set cap_scale [expr {[lindex $words 1] * [dict get $scales [string toupper [lindex $words 2]]]}] }
            *R_UNIT { set res_scale [expr {[lindex $words 1] * [dict get $scales [string toupper [lindex $words 2]]]}] }
            *NAME_MAP { set section names }
            *D_NET {
                set net [lindex $words 1]
                if {[dict exists $names $net]} {
                    set net [dict get $names $net]
                }
                set net [string map {\\ ""} $net]
                if {[dict exists $wanted $net]} {
                    dict set totals $net {0.0 0.0 0.0}
                } else {
                    set net ""
                }
                set section ""
            }
            *CAP { set section cap }
            *RES { set section res }
            *CONN { set section conn }
            *END { set net "" }
            default {
                if {$section eq "names" && [llength $words] == 2} {
                    dict set names [lindex $words 0] [lindex $words 1]
                    continue
                }
                if {$net eq "" || [llength $words] < 3} {
                    continue
                }
                lassign [dict get $totals $net] cap res coupling
                if {$section eq "cap"} {
                    set value [expr {[lindex $words end] * $cap_scale}]
                    set cap [expr {$cap + $value}]
                    if {[llength $words] == 4} {
                        set coupling [expr {$coupling + $value}]
                    }
                } elseif {$section eq "res"} {
                    set res [expr {$res + [lindex $words end] * $res_scale}]
                }
                dict set totals $net [list $cap $res $coupling]
            }
        }
    }
    close $fh
    return $totals
}

proc layer_lengths {net kind} {
    with_output_to_variable text [list report_wire_length -net $net $kind -verbose]
    set lengths {}
    foreach {match name value} [regexp -all -inline {(li1|met[1-5])[^0-9\n]*([0-9.]+)} $text] {
        dict incr lengths $name 0
        dict set lengths $name [expr {[dict get $lengths $name] + $value}]
    }
    if {[dict size $lengths] == 0} {
        error "no wire length by layer for $net"
    }
    return $lengths
}

# A diode on a stage's net is counted; any other added cell spoils the stage.
proc stage_line {cell length parasitics index delay slew totals net kind} {
    set diodes 0
    foreach pin [get_pins -of_objects [get_nets $net]] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master eq "sky130_fd_sc_hd__diode_2"} {
            incr diodes
        } elseif {$master ne $cell} {
            error "stage $index: $master on $net"
        }
    }
    lassign [dict get $totals $net] cap res coupling
    set lengths [expr {$kind eq "" ? {} : [layer_lengths $net $kind]}]
    set wire [tcl::mathop::+ 0 {*}[dict values $lengths]]
    return [format "%-26s %6.0f %-11s %5s %8.4f %8.4f %8.4f %8.1f %8.1f %8.1f %8.1f %6d  %s" $cell $length $parasitics \
        $index $delay $slew [expr {$delay / $length * 1000.0}] $wire $res $cap $coupling $diodes $lengths]
}

set header [format "%-26s %6s %-11s %5s %8s %8s %8s %8s %8s %8s %8s %6s  %s" cell length parasitics stage \
    delay_ns slew_ns ns_per_mm wire_um r_ohm c_ff cc_ff diodes layers]

# trunk stages of a routed layout
# Every buf_16 of the hand trunk that drives exactly one other is one stage. Its length is
# the distance between the two buffers along x and y.
if {[info exists ::env(TRUNK_LAYOUT)]} {
    set layout $::env(TRUNK_LAYOUT)
    read_liberty $::env(SLOW_LIB)
    foreach view [glob $::env(MACRO_VIEWS)/*.lib] {
        read_liberty $view
    }
    read_db $layout.odb
    set ::clock_tree_built 1
    read_sdc constraints/full.sdc
    set_propagated_clock [all_clocks]
    read_spef $layout.ss_100C_1v60.spef

    set stages {}
    set nets {}
    foreach inst [get_cells core_trunk_*] {
        if {[get_property $inst ref_name] ne "sky130_fd_sc_hd__buf_16"} {
            continue
        }
        set net [get_nets -of_objects [get_pins [get_full_name $inst]/X]]
        set loads [lmap pin [get_pins -of_objects $net -filter "direction==input"] {
            if {[get_property [get_cells -of_objects $pin] ref_name] eq "sky130_fd_sc_hd__diode_2"} {
                continue
            }
            set pin
        }]
        if {[llength $loads] != 1} {
            continue
        }
        set load [get_cells -of_objects $loads]
        if {![string match core_trunk_* [get_full_name $load]] || [get_property $load ref_name] ne "sky130_fd_sc_hd__buf_16"} {
            continue
        }
        lappend stages [list [get_full_name $inst] [get_full_name $load] [get_full_name $net]]
        dict set nets [get_full_name $net] 1
    }
    if {[llength $stages] == 0} {
        error "no trunk stage between two buf_16 in $layout"
    }
    set totals [spef_totals $layout.ss_100C_1v60.spef $nets]

    set block [ord::get_db_block]
    set fh [open $out/stages_block.txt w]
    puts $fh $header
    foreach stage [lsort -index 0 -dictionary $stages] {
        lassign $stage from to net
        set from_box [[$block findInst $from] getBBox]
        set to_box [[$block findInst $to] getBBox]
        set length [expr {(abs([$to_box xMin] - [$from_box xMin]) + abs([$to_box yMin] - [$from_box yMin])) / 1000.0}]
        set delay [expr {[late_rise $to/A clk_core] - [late_rise $from/A clk_core]}]
        set line [stage_line sky130_fd_sc_hd__buf_16 $length block $from $delay [worst_slew $to/A] $totals $net -detailed_route]
        puts $fh $line
        puts "stage block $line"
    }
    close $fh
    exit
}

# chains
# Each chain is stage_count buffers in a line, the first driven from a port of its own. The
# second and later stages see the far-end slew of an identical stage at their input, and
# the first one the port's slew.
set layer $::env(TRUNK_LAYER)
set rule $::env(TRUNK_RULE)
set cells {sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__clkbuf_8}
set lengths {250 500 750 1000 1250 1500}
set stage_count 5

set chains {}
foreach cell $cells {
    foreach length $lengths {
        lappend chains [list [llength $chains] $cell $length]
    }
}
set fh [open $out/chains.v w]
puts $fh "module trunk_chains ("
puts $fh [join [lmap chain $chains {format "    input clk_%d" [lindex $chain 0]}] ",\n"]
puts $fh ");"
foreach chain $chains {
    lassign $chain index cell length
    for {set stage 1} {$stage <= $stage_count} {incr stage} {
        puts $fh "wire n${index}_$stage;"
    }
    puts $fh "$cell b${index}_0 (.A(clk_$index), .X(n${index}_1));"
    for {set stage 1} {$stage < $stage_count} {incr stage} {
        puts $fh "$cell b${index}_$stage (.A(n${index}_$stage), .X(n${index}_[expr {$stage + 1}]));"
    }
}
puts $fh "endmodule"
close $fh

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_liberty $::env(SLOW_LIB)
read_verilog $out/chains.v
link_design trunk_chains

# floorplan
# met3 runs east and met4 north, so the chains lie along x on met3 and along y on met4.
set margin 30.0
set chain_pitch 21.76
set reach [expr {($stage_count - 1) * [tcl::mathfunc::max {*}$lengths] + 2 * $margin + 20.0}]
set breadth [expr {[llength $chains] * $chain_pitch + 2 * $margin}]
if {$layer eq "met3"} {
    set die [list 0 0 $reach $breadth]
} else {
    set die [list 0 0 $breadth $reach]
}
initialize_floorplan -die_area $die -core_area [list $margin $margin [expr {[lindex $die 2] - $margin}] \
    [expr {[lindex $die 3] - $margin}]] -site unithd
source $platform/make_tracks.tcl

set block [ord::get_db_block]
foreach chain $chains {
    lassign $chain index cell length
    set across [expr {$margin + 10.0 + $index * $chain_pitch}]
    for {set stage 0} {$stage < $stage_count} {incr stage} {
        set along [expr {$margin + 10.0 + $stage * $length}]
        if {$layer eq "met3"} {
            set location [list $along $across]
        } else {
            set location [list $across $along]
        }
        set inst [$block findInst b${index}_$stage]
        $inst setLocation {*}[lmap value $location {expr {round($value * 1000)}}]
        $inst setPlacementStatus PLACED
    }
    set box [[$block findInst b${index}_0] getBBox]
    if {$layer eq "met3"} {
        place_pin -pin_name clk_$index -layer met3 -location [list 0 [expr {[$box yMin] / 1000.0 + 1.36}]] \
            -force_to_die_boundary
    } else {
        place_pin -pin_name clk_$index -layer met4 -location [list [expr {[$box xMin] / 1000.0 + 2.0}] 0] \
            -force_to_die_boundary
    }
}
detailed_placement
check_placement

# timing
# The chains are timed as one clock with the derates of the constraints, as the block's
# clock report is.
create_clock -name trunk -period 20 [get_ports clk_*]
set_propagated_clock [get_clocks trunk]
set port_slew [expr {[info exists ::env(TRUNK_PORT_SLEW)] ? $::env(TRUNK_PORT_SLEW) : 0.2}]
set_input_transition $port_slew [get_ports clk_*]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
source $platform/setRC.tcl
report_layer_rc

# routing layers
# The long runs may take only the named layer in its own direction. The other layer of each
# range runs across, so it can only carry the short ways into the pins.
if {$layer eq "met3"} {
    set range met2-met3
} else {
    set range met3-met4
}
set_routing_layers -signal $range -clock $range

if {$rule eq "double"} {
    create_ndr -name trunk_double -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
    foreach chain $chains {
        for {set stage 1} {$stage <= $stage_count} {incr stage} {
            assign_ndr -ndr trunk_double -net n[lindex $chain 0]_$stage
        }
    }
}

proc measure_chains {parasitics spef kind} {
    global chains stage_count out layer rule header
    set wanted {}
    foreach chain $chains {
        for {set stage 1} {$stage <= $stage_count} {incr stage} {
            dict set wanted n[lindex $chain 0]_$stage 1
        }
    }
    set totals [spef_totals $spef $wanted]
    set fh [open $out/stages_$parasitics.txt w]
    puts $fh $header
    foreach chain $chains {
        lassign $chain index cell length
        for {set stage 0} {$stage < $stage_count - 1} {incr stage} {
            set to b${index}_[expr {$stage + 1}]/A
            set delay [expr {[late_rise $to trunk] - [late_rise b${index}_$stage/A trunk]}]
            set line [stage_line $cell $length $parasitics $stage $delay [worst_slew $to] $totals \
                n${index}_[expr {$stage + 1}] $kind]
            puts $fh $line
            puts "stage $layer $rule $line"
        }
    }
    close $fh
}

# global route
# Antennas are repaired on the global route, as in the block's routing step, but with diodes
# alone: a repeater put ahead of a load pin would add a stage to the chain.
global_route -verbose
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only
estimate_parasitics -global_routing -spef_file $out/global.spef
measure_chains global [lindex [glob $out/global*.spef] 0] -global_route

# detailed route and extraction
# Slow timing takes the maximum interconnect of the kit's rules, as the block's final stage
# does.
detailed_route -output_drc $out/route_drc.rpt -verbose 1
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
extract_parasitics -ext_model_file $rules
write_spef $out/extracted.spef
read_spef $out/extracted.spef
measure_chains extracted $out/extracted.spef -detailed_route
report_wire_length -summary
write_def $out/chains.def

# wire values of the block
# The chains stand alone in an empty die, so their extracted wires lack the neighbours that
# the block's trunk wires have. Where TRUNK_WIRE_RC gives a wire's ohm/um and fF/um and the
# ohms of the vias at each end, every chain net is also timed as an even ladder of 10 um
# sections with those values.
if {[info exists ::env(TRUNK_WIRE_RC)]} {
    lassign $::env(TRUNK_WIRE_RC) r_per_um c_per_um via_res
    set section 10.0
    set fh [open $out/ladder.spef w]
    puts $fh "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"trunk_chains\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
    puts $fh "*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
    puts $fh "*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    foreach chain $chains {
        lassign $chain index cell length
        set count [expr {max(1, round($length / $section))}]
        set node_cap [expr {$c_per_um * $length / $count}]
        set node_res [expr {$r_per_um * $length / $count}]
        for {set stage 1} {$stage <= $stage_count} {incr stage} {
            set net n${index}_$stage
            set driver b${index}_[expr {$stage - 1}]:X
            set load [expr {$stage < $stage_count ? "b${index}_$stage:A" : ""}]
            puts $fh "*D_NET $net [format %.4f [expr {$c_per_um * $length}]]\n*CONN\n*I $driver O"
            if {$load ne ""} {
                puts $fh "*I $load I"
            }
            puts $fh "*CAP"
            for {set node 0} {$node <= $count} {incr node} {
                set share [expr {$node == 0 || $node == $count ? 0.5 : 1.0}]
                puts $fh "[expr {$node + 1}] $net:$node [format %.5f [expr {$node_cap * $share}]]"
            }
            puts $fh "*RES\n1 $driver $net:0 [format %.3f $via_res]"
            for {set node 0} {$node < $count} {incr node} {
                puts $fh "[expr {$node + 2}] $net:$node $net:[expr {$node + 1}] [format %.4f $node_res]"
            }
            if {$load ne ""} {
                puts $fh "[expr {$count + 2}] $net:$count $load [format %.3f $via_res]"
            }
            puts $fh "*END\n"
        }
    }
    close $fh
    read_spef $out/ladder.spef
    measure_chains block_rc $out/ladder.spef ""
}
