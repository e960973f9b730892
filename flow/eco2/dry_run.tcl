package require json

set plan [json::json2dict [read [open $::env(ECO2_PLAN)]]]
set touched [json::json2dict [read [open $::env(ECO2_TOUCHED)]]]
set mode [expr {[info exists ::env(ECO2_MODE)] ? $::env(ECO2_MODE) : "full"}]
set work $::env(ECO2_WORK)

# wire estimate for the touched nets, per um
# A star from the driver to each load by Manhattan length, at the mean of the platform's met2
# and met3 values (0.136 and 0.215 fF/um, 0.893 and 0.157 ohm/um), the layers that the
# reroute takes for runs of this length. A routed net is shorter than the star.
set wire_capacitance 1.7560e-4
set wire_resistance 0.5248
set derate 0.05

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc spef_name {name} {
    return [regsub -all {([^A-Za-z0-9_])} [plain $name] {\\\1}]
}

# libraries and netlist
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view [glob $::env(MACRO_VIEWS)/*.lib] {
    read_liberty $view
}
read_verilog $::env(ECO2_NETLIST)
link_design tiree_gwi

# the patch as a netlist edit
proc pin_of {inst pin} {
    set found [get_pins -quiet "[plain $inst]/$pin"]
    if {[llength $found] != 1} {
        error "no pin $inst/$pin"
    }
    return $found
}

proc net_of {name} {
    set found [get_nets -quiet [plain $name]]
    if {[llength $found] != 1} {
        error "no net $name"
    }
    return $found
}

set spares {}
foreach cell [dict get $plan cells] {
    set spare [dict get $cell spare]
    lappend spares $spare
    dict for {pin net} [dict get $cell inputs] {
        set target [pin_of $spare $pin]
        disconnect_pin [get_full_name [get_nets -of_objects $target]] $target
        connect_pin [net_of $net] $target
    }
}
set moved {}
foreach move [dict get $plan moves] {
    set target [pin_of [dict get $move inst] [dict get $move pin]]
    disconnect_pin [net_of [dict get $move from]] $target
    connect_pin [net_of [dict get $move to]] $target
    lappend moved $target
}

# parasitics
# The released parasitics hold every net. The touched nets are then read again from the
# estimate, which replaces theirs.
read_spef $::env(ECO2_SPEF)
set estimate $work/touched.$mode.spef
set handle [open $estimate w]
puts $handle "*SPEF \"ieee 1481-1999\"\n*DESIGN \"tiree_gwi\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $handle "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $handle "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
set lengths {}
foreach entry [dict get $touched nets] {
    set net [dict get $entry net]
    set pins [dict get $entry pins]
    set driver {}
    foreach pin $pins {
        if {[dict get $pin driver]} {
            set driver $pin
        }
    }
    if {$driver eq "" || [llength $pins] < 2} {
        continue
    }
    lassign [dict get $driver xy] driver_x driver_y
    set total 0.0
    set longest 0.0
    set branches {}
    foreach pin $pins {
        if {[dict get $pin driver]} {
            continue
        }
        lassign [dict get $pin xy] x y
        set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set total [expr {$total + $length}]
        set longest [expr {max($longest, $length)}]
        lappend branches [list $pin $length]
    }
    dict set lengths [plain $net] [list $total $longest [llength $branches]]
    set driver_node "[spef_name [dict get $driver inst]]:[dict get $driver pin]"
    puts $handle "*D_NET [spef_name $net] [format %.6f [expr {$total * $wire_capacitance}]]"
    puts $handle "*CONN\n*I $driver_node O"
    foreach branch $branches {
        set pin [lindex $branch 0]
        puts $handle "*I [spef_name [dict get $pin inst]]:[dict get $pin pin] I"
    }
    puts $handle "*CAP"
    set index 0
    foreach branch $branches {
        lassign $branch pin length
        incr index
        puts $handle "$index [spef_name [dict get $pin inst]]:[dict get $pin pin] [format %.6f [expr {$length * $wire_capacitance}]]"
    }
    puts $handle "*RES"
    set index 0
    foreach branch $branches {
        lassign $branch pin length
        incr index
        puts $handle "$index $driver_node [spef_name [dict get $pin inst]]:[dict get $pin pin] [format %.4f [expr {max($length, 0.1) * $wire_resistance}]]"
    }
    puts $handle "*END\n"
}
close $handle
read_spef $estimate

# constraints
read_sdc constraints/grade100/$mode.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]

puts "dry run: mode $mode, ss_100C_1v60, derate $derate, wire [expr {$wire_capacitance * 1000}] fF/um and $wire_resistance ohm/um"

# groups and types
set used {}
foreach spare $spares {
    regexp {spare_(x\d+y\d+)_(\w+)} $spare -> group kind
    dict lappend used $group $kind
}
dict for {group kinds} $used {
    puts [format "group %-6s %s" $group [lsort $kinds]]
}

# each touched net: estimate, load, slew and slack
proc worst {args} {
    with_output_to_variable text [concat [list report_checks] $args [list -format end -digits 3]]
    if {[regexp {No paths found} $text]} {
        return none
    }
    set least {}
    foreach line [split $text \n] {
        if {[regexp {^\s*\S+\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> required arrival slack]} {
            if {$least eq "" || $slack < $least} {
                set least $slack
            }
        }
    }
    if {$least eq ""} {
        puts "unparsed report for $args:\n$text"
        return unread
    }
    return $least
}

set limits {}
foreach entry [dict get $touched nets] {
    dict set limits [plain [dict get $entry net]] [dict get $entry max_cap_pf]
}
set slew_limit 0.5
set electrical 0
set setup_worst {}
set hold_worst {}
puts [format "%-34s %7s %7s %5s %8s %8s %8s %8s %8s" net star_um long_um loads cap_pF limit_pF slew_ns setup hold]
dict for {net figures} $lengths {
    lassign $figures total longest count
    set driver [lindex [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"] 0]
    if {$driver eq ""} {
        continue
    }
    with_output_to_variable text [list report_net -digits 4 $net]
    set capacitance ?
    regexp -nocase {total capacitance:?\s*([0-9.]+)} $text -> capacitance
    if {$capacitance eq "?"} {
        puts $text
        incr electrical
    }
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets $net]] {
        set value [get_property $pin slew_max]
        if {$value ne "" && $value > $slew} {
            set slew $value
        }
    }
    set limit [dict get $limits $net]
    if {[regexp {_(lo|hi)$} $net]} {
        set setup tie
        set hold tie
    } else {
        set setup [worst -through [get_nets $net] -path_delay max]
        set hold [worst -through [get_nets $net] -path_delay min]
        foreach {slack kind} [list $setup setup $hold hold] {
            if {$slack eq "unread"} {
                incr electrical
            } elseif {$slack ne "none"} {
                set current [set ${kind}_worst]
                if {$current eq "" || $slack < $current} {
                    set ${kind}_worst $slack
                }
            }
        }
    }
    set flags {}
    if {$slew > $slew_limit} {
        lappend flags "slew over $slew_limit"
        incr electrical
    }
    if {$limit ne "null" && $capacitance ne "?" && $capacitance > $limit} {
        lappend flags "cap over limit"
        incr electrical
    }
    puts [format "%-34s %7.1f %7.1f %5d %8s %8s %8.3f %8s %8s %s" $net $total $longest $count $capacitance \
        $limit $slew $setup $hold [join $flags ", "]]
}
puts "touched nets: worst setup slack $setup_worst ns, worst hold slack $hold_worst ns, $electrical slew, capacitance or report misses"

# the new and changed paths
puts [format "%-40s %8s %8s" "through pin" setup hold]
set misses 0
foreach cell [dict get $plan cells] {
    set out [pin_of [dict get $cell spare] [dict get [dict get $cell output] pin]]
    set setup [worst -through $out -path_delay max]
    set hold [worst -through $out -path_delay min]
    puts [format "%-40s %8s %8s" [get_full_name $out] $setup $hold]
    foreach slack [list $setup $hold] {
        if {$slack eq "unread" || ($slack ne "none" && $slack < 0)} {
            incr misses
        }
    }
    if {$setup eq "unread"} {
        break
    }
}
foreach pin $moved {
    set setup [worst -through $pin -path_delay max]
    set hold [worst -through $pin -path_delay min]
    puts [format "%-40s %8s %8s" [get_full_name $pin] $setup $hold]
    foreach slack [list $setup $hold] {
        if {$slack eq "unread" || ($slack ne "none" && $slack < 0)} {
            incr misses
        }
    }
}
foreach slack [list $setup_worst $hold_worst] {
    if {$slack ne "" && $slack < 0} {
        incr misses
    }
}
set outputs {}
foreach cell [dict get $plan cells] {
    lappend outputs [pin_of [dict get $cell spare] [dict get [dict get $cell output] pin]]
}
report_checks -through $outputs -path_delay max -fields {slew cap input_pins} -digits 3
report_checks -through $outputs -path_delay min -fields {slew cap input_pins} -digits 3
report_check_types -max_slew -max_capacitance -violators
puts "dry run: $misses slacks negative, $electrical electrical misses on touched nets"
