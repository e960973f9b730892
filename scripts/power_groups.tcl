# The clock network is counted as in scripts/power_ratio.tcl, so the groups add up to its
# figure.

foreach name {NETLIST PARASITICS ACTIVITY SCOPE MACRO_VIEWS} {
    if {![info exists ::env(POWER_GROUPS_$name)] && ![info exists ::env($name)]} {
        puts "power groups: set POWER_GROUPS_$name"
        exit 2
    }
}
proc setting {name {default ""}} {
    foreach key [list POWER_GROUPS_$name $name] {
        if {[info exists ::env($key)]} {
            return $::env($key)
        }
    }
    return $default
}
set corner [setting CORNER tt_025C_1v80]
set spare_pattern [setting SPARE_FLOPS spare_*_flop]
set constraints [setting CONSTRAINTS_DIR constraints]
if {![regexp {_(\d)v(\d\d)$} $corner -> volts hundredths]} {
    puts "power groups: no supply voltage in the corner name $corner"
    exit 2
}
set supply [expr {$volts + $hundredths / 100.0}]

# design, constraints, parasitics and activity
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach view [glob [setting MACRO_VIEWS]/*.lib] {
    read_liberty $view
}
read_verilog [setting NETLIST]
link_design tiree_gwi
read_sdc $constraints/full.sdc
set_propagated_clock [all_clocks]
read_spef [setting PARASITICS].$corner.spef
set activity [setting ACTIVITY]
if {[string match *.saif $activity]} {
    read_saif -scope [setting SCOPE] $activity
} else {
    read_vcd -scope [setting SCOPE] $activity
}

# the report escapes brackets, which get_full_name does not
proc instance_power {instances} {
    with_output_to_variable text [list report_power -instances $instances -digits 9]
    set power {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
                && [string is double -strict $total] && [string is double -strict $leakage]} {
            dict set power [string map [list \\ ""] $name] [list $internal $switching $leakage $total]
        }
    }
    if {[dict size $power] != [llength $instances]} {
        error "[dict size $power] of [llength $instances] instances in the power report"
    }
    return $power
}

proc clock_names {pin} {
    lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# parts of the clk_core tree by the names that the clock-tree stage gives its cells, and of
# the clk_acq tree by the names of the grade's structure, where it has one
proc core_part {name cell} {
    if {[string match u_clocks.* $name] || [string match *_pin_buffer* $name]} {
        return core_multiplexers
    }
    foreach {pattern part} {core_trunk_* core_trunk core_tap_* core_taps core_delay* core_delay clkbuf_* core_leaf} {
        if {[string match $pattern $name]} {
            return $part
        }
    }
    if {[string match *dlclkp* $cell]} {
        return core_gates
    }
    return core_other
}

proc acq_part {name cell} {
    foreach {pattern part} {acq_trunk_* acq_trunk acq_root_delay_* acq_trunk acq_tap_* acq_taps} {
        if {[string match $pattern $name]} {
            return $part
        }
    }
    if {[string match *dlclkp* $cell]} {
        return acq_gates
    }
    if {[string match u_clocks.* $name] || [string match *_pin_buffer* $name]} {
        return acq_multiplexer
    }
    return acq_clusters
}

# standard cells and registers
set cells {}
foreach instance [get_cells *] {
    if {[string match sky130_fd_sc_hd__* [get_name [get_property [get_lib_cells -of_objects $instance] library]]]} {
        lappend cells $instance
    }
}
set registers {}
foreach instance [all_registers -cells] {
    if {[string match sky130_fd_sc_hd__* [get_property $instance ref_name]]} {
        lappend registers $instance
    }
}

# the clock network: every cell whose outputs all carry a clock, and every clock gate
set parts {}
foreach instance $cells {
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    if {[llength $outputs] == 0} {
        continue
    }
    set cell [get_property $instance ref_name]
    set clocks {}
    set clocked 1
    foreach pin $outputs {
        set names [clock_names $pin]
        if {[llength $names] == 0} {
            set clocked 0
        }
        lappend clocks {*}$names
    }
    if {!$clocked && ![string match *dlclkp* $cell]} {
        continue
    }
    # the multiplexer's shut clk_lo gate carries no clock at its output; its input clock names it
    if {[llength $clocks] == 0} {
        foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
            lappend clocks {*}[clock_names $pin]
        }
    }
    set name [get_full_name $instance]
    set acq [expr {[lsearch -exact $clocks clk_acq] >= 0}]
    set core [expr {[llength [lsearch -all -inline -not -exact $clocks clk_acq]] > 0}]
    if {$acq && $core} {
        set part shared
    } elseif {$acq} {
        set part [acq_part $name $cell]
    } else {
        set part [core_part $name $cell]
    }
    dict set parts $name $part
}

set power [instance_power [lmap name [dict keys $parts] {get_cells $name}]]
set sums {}
set counts {}
dict for {name part} $parts {
    dict set sums $part [expr {([dict exists $sums $part] ? [dict get $sums $part] : 0.0) + [lindex [dict get $power $name] 3]}]
    dict incr counts $part
}

# register groups by the clock at the clock pin, with the spare flops apart
set register_groups {}
set spare_load 0.0
foreach instance $registers {
    set name [get_full_name $instance]
    set clock_pin ""
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} {
            set clock_pin $pin
        }
    }
    if {$clock_pin eq ""} {
        error "register $name has no clock pin"
    }
    set clocks [clock_names $clock_pin]
    set domain [expr {$clocks eq "clk_acq" ? "acq" : ([llength $clocks] == 0 ? "none" : "core")}]
    set spare [string match $spare_pattern $name]
    dict set register_groups $name [expr {$spare ? "spare_flops_$domain" : "register_pins_$domain"}]

    # switching power of a spare flop's clock pin load, which the driver of its net carries
    if {$spare} {
        set port [get_lib_pins */[get_property $instance ref_name]/[get_property $clock_pin lib_pin_name]]
        set load [get_property $port capacitance]
        set density [lindex [get_property $clock_pin activity] 0]
        set spare_load [expr {$spare_load + 0.5 * $load * 1e-12 * $supply * $supply * $density}]
    }
}
set whole_registers [instance_power $registers]

# The timer gives power by instance and not by pin, so every data and output pin of the
# registers is held still with its duty kept, as in scripts/power_ratio.tcl, and what is
# left, leakage aside, counts as clock-pin power.
set still {}
foreach instance $registers {
    foreach pin [get_pins -of_objects $instance] {
        if {![get_property $pin is_register_clock]} {
            dict lappend still [format %.4f [lindex [get_property $pin activity] 1]] $pin
        }
    }
}
dict for {duty pins} $still {
    set_power_activity -pins $pins -activity 0 -duty $duty
}
dict for {name values} [instance_power $registers] {
    lassign $values internal switching leakage total
    if {$switching > 1e-12} {
        error "register $name held still still switches $switching W"
    }
    set group [dict get $register_groups $name]
    dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + $total - $leakage}]
    dict incr counts $group
}

foreach part [lsort [dict keys $sums]] {
    puts [format "group corner=%s part=%s cells=%d w=%.6e" $corner $part [dict get $counts $part] [dict get $sums $part]]
}
set total [tcl::mathop::+ 0.0 {*}[dict values $sums]]
puts [format "group corner=%s part=clock_network cells=%d w=%.6e" $corner [expr {[dict size $parts] + [llength $registers]}] $total]
puts [format "group corner=%s part=spare_clock_load cells=%d w=%.6e" $corner \
    [llength [dict keys [dict filter $register_groups value spare_flops_*]]] $spare_load]
