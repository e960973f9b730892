# Each activity file is read in a session of its own, so that pins the second file leaves
# out do not keep the first one's activity.

set corners {tt_025C_1v80 ss_100C_1v60}
set limit_pct 15.0
set least_annotated_pct 95.0

proc first_and_last_time {activity} {
    set handle [open $activity r]
    set scale 1
    set unit ps
    set first ""
    set header ""
    while {[gets $handle line] >= 0} {
        if {$first eq "" && [regexp {^#(\d+)\s*$} $line -> time]} {
            set first $time
            break
        }
        if {[string length $header] < 4096} {
            append header " $line"
        }
    }
    regexp {\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end} $header -> scale unit
    if {$first eq ""} {
        close $handle
        error "no time in $activity"
    }

    # a dump switched off and on again has gaps that would count as window
    fconfigure $handle -translation binary
    set carry ""
    while {![eof $handle]} {
        set chunk $carry[read $handle 8388608]
        if {[string first {$dumpoff} $chunk] >= 0} {
            close $handle
            error "$activity holds \$dumpoff, so its window is not one stretch"
        }
        set carry [string range $chunk end-8 end]
    }
    seek $handle [expr {max(0, [file size $activity] - 65536)}]
    set tail [read $handle]
    close $handle
    set times [regexp -all -inline -line {^#(\d+)\s*$} $tail]
    if {[llength $times] < 2} {
        error "no closing time in $activity"
    }
    set ns [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]
    return [list [expr {$first * $scale * $ns}] [expr {[lindex $times end] * $scale * $ns}]]
}

proc saif_duration {activity} {
    set handle [open $activity r]
    set header [read $handle 4096]
    close $handle
    if {![regexp {\(DURATION\s+([0-9.eE+]+)\)} $header -> duration]
            || ![regexp {\(TIMESCALE\s+(\d+)\s*([munpf]?s)\)} $header -> scale unit]} {
        error "no duration in $activity"
    }
    set ns [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]
    return [list 0 [expr {$duration * $scale * $ns}]]
}

# The report's body runs in a scope of its own, with its errors caught, so it is given
# as a list with the values already in it.
proc instance_power {instances corner} {
    with_output_to_variable text [list report_power -instances $instances -scene $corner -digits 9]
    set power {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
                && [string is double -strict $total] && [string is double -strict $leakage]} {
            # the report escapes brackets, which get_full_name does not
            dict set power [string map [list \\ ""] $name] [list $internal $switching $leakage $total]
        }
    }
    if {[dict size $power] != [llength $instances]} {
        error "[dict size $power] of [llength $instances] instances in the power report at $corner"
    }
    return $power
}

proc add {dictionary_name key value} {
    upvar 1 $dictionary_name sums
    dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $value}]
}

# clock network parts, by the names the clock-tree stage gives its cells
proc clock_part {name cell} {
    if {[string match u_clocks.* $name] || [string match *_pin_buffer* $name]} {
        return multiplexers
    }
    foreach {pattern part} {core_trunk_* trunk core_tap_* taps core_delay* delay clkbuf_* leaf} {
        if {[string match $pattern $name]} {
            return $part
        }
    }
    if {[string match *dlclkp* $cell]} {
        return gates
    }
    return other
}

proc measure {netlist parasitics activity scope} {
    global corners

    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    }
    # the memories have typical views only, which serve every corner
    foreach view [glob $::env(MACRO_VIEWS)/*.lib] {
        foreach corner $corners {
            read_liberty -corner $corner $view
        }
    }
    read_verilog $netlist
    link_design tiree_gwi
    # a level with constraints of its own names their folder in CONSTRAINTS_DIR
    set folder constraints
    if {[info exists ::env(CONSTRAINTS_DIR)]} {
        set folder $::env(CONSTRAINTS_DIR)
    }
    read_sdc $folder/full.sdc
    set_propagated_clock [all_clocks]
    foreach corner $corners {
        read_spef -corner $corner $parasitics.$corner.spef
    }

    # activity and its window
    if {[string match *.saif $activity]} {
        lassign [saif_duration $activity] from to
        read_saif -scope $scope $activity
    } else {
        lassign [first_and_last_time $activity] from to
        read_vcd -scope $scope $activity
    }
    if {$to <= $from} {
        error "empty window in $activity"
    }
    puts [format "figure window from_ns=%.0f to_ns=%.0f" $from $to]

    # coverage: pins given activity by the file over every pin of the design
    with_output_to_variable annotation {report_activity_annotation}
    set annotated 0
    set pins 0
    foreach line [split $annotation \n] {
        if {[regexp {^\s*(vcd|saif)\s+(\d+)\s*$} $line -> source count]} {
            incr annotated $count
            incr pins $count
        } elseif {[regexp {^\s*([a-z_]+)\s+(\d+)\s*$} $line -> source count]} {
            incr pins $count
        }
    }
    if {$pins == 0} {
        error "no activity annotation report"
    }
    puts [format "figure annotation annotated_pct=%.2f annotated=%d pins=%d" [expr {100.0 * $annotated / $pins}] \
        $annotated $pins]

    # standard cells are the instances of sky130_fd_sc_hd cells, so the memories drop out
    set cells {}
    set macros {}
    foreach instance [get_cells *] {
        set library [get_name [get_property [get_lib_cells -of_objects $instance] library]]
        if {[string match sky130_fd_sc_hd__* $library]} {
            lappend cells $instance
        } else {
            lappend macros $instance
        }
    }
    set registers {}
    foreach instance [all_registers -cells] {
        if {[string match sky130_fd_sc_hd__* [get_property $instance ref_name]]} {
            lappend registers $instance
        }
    }
    set register_names [lmap instance $registers {get_full_name $instance}]

    # The clock network holds every cell whose outputs all carry a clock, and every clock
    # gate, as the timer's clock group does. Full mode holds the multiplexer's clk_lo gate
    # shut, so its output carries no clock, but its clock pin still toggles.
    set clock_parts {}
    set toggling {}
    foreach instance $cells {
        set outputs [get_pins -of_objects $instance -filter "direction == output"]
        if {[llength $outputs] == 0} {
            continue
        }
        set clocked [string match *dlclkp* [get_property $instance ref_name]]
        if {!$clocked} {
            set clocked 1
            foreach pin $outputs {
                if {[llength [get_property $pin clocks]] == 0} {
                    set clocked 0
                    break
                }
            }
        }
        if {$clocked} {
            set name [get_full_name $instance]
            set part [clock_part $name [get_property $instance ref_name]]
            dict set clock_parts $name $part
            foreach pin $outputs {
                if {[lindex [get_property $pin activity] 0] > 0} {
                    dict incr toggling $part
                    break
                }
            }
        }
    }
    foreach instance $registers {
        foreach pin [get_pins -of_objects $instance] {
            if {[get_property $pin is_register_clock] && [lindex [get_property $pin activity] 0] > 0} {
                dict incr toggling register_pins
                break
            }
        }
    }

    # instance prefixes: units, memory wrappers (those that hold a macro) and the top level
    set wrappers {}
    set macro_cells {}
    foreach instance $macros {
        set name [get_full_name $instance]
        dict set macro_cells $name [get_property $instance ref_name]
        if {[string first . $name] > 0} {
            dict set wrappers [lindex [split $name .] 0] 1
        }
    }
    set units {}
    foreach instance $cells {
        set name [get_full_name $instance]
        if {[string first . $name] <= 0} {
            set unit [expr {[dict exists $clock_parts $name] ? "top_clock_tree" : "top_glue"}]
            set kind top
        } else {
            set unit [lindex [split $name .] 0]
            if {[dict exists $wrappers $unit]} {
                set kind memory_wrapper
            } elseif {[string match u_cg_* $unit]} {
                set kind unit_gate
            } else {
                set kind unit
            }
        }
        dict set units $name [list $unit $kind]
    }
    puts "figure instances cells=[llength $cells] macros=[llength $macros] registers=[llength $registers]\
        clock_cells=[dict size $clock_parts]"

    set register_totals {}
    set register_leakages {}
    foreach corner $corners {
        with_output_to_variable text [list report_power -scene $corner -digits 9]
        set groups {}
        foreach line [split $text \n] {
            if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
                    $line -> group internal switching leakage total]} {
                dict set groups $group [list $internal $switching $leakage $total]
            }
        }
        foreach group {Sequential Combinational Clock Macro Total} {
            if {![dict exists $groups $group]} {
                error "no $group power in the report at $corner"
            }
            foreach value [dict get $groups $group] {
                if {![string is double -strict $value]} {
                    error "$group power at $corner reads '$value'"
                }
            }
            lassign [dict get $groups $group] internal switching leakage total
            puts [format "figure group corner=%s name=%s internal_w=%.6e switching_w=%.6e leakage_w=%.6e w=%.6e" \
                $corner [string tolower $group] $internal $switching $leakage $total]
        }

        set cell_power [instance_power $cells $corner]
        set cell_sums {}
        set unit_sums {}
        set unit_counts {}
        set part_sums {}
        set part_counts {}
        set register_total 0.0
        dict for {name values} $cell_power {
            lassign $values internal switching leakage total
            foreach {key value} [list internal $internal switching $switching leakage $leakage total $total] {
                add cell_sums $key $value
            }
            lassign [dict get $units $name] unit kind
            add unit_sums "$unit $kind" $total
            dict incr unit_counts "$unit $kind"
            if {[dict exists $clock_parts $name]} {
                add part_sums [dict get $clock_parts $name] $total
                dict incr part_counts [dict get $clock_parts $name]
            }
        }
        set register_leakage 0.0
        foreach name $register_names {
            set register_total [expr {$register_total + [lindex [dict get $cell_power $name] 3]}]
            set register_leakage [expr {$register_leakage + [lindex [dict get $cell_power $name] 2]}]
        }
        dict set register_totals $corner $register_total
        dict set register_leakages $corner $register_leakage

        set macro_total 0.0
        set macro_lines {}
        if {[llength $macros] > 0} {
            dict for {name values} [instance_power $macros $corner] {
                lassign $values internal switching leakage total
                set macro_total [expr {$macro_total + $total}]
                set cell [dict get $macro_cells $name]
                lappend macro_lines [format "figure macro corner=%s instance=%s cell=%s internal_w=%.6e leakage_w=%.6e w=%.6e" \
                    $corner $name $cell $internal $leakage $total]
            }
        }

        # every instance is counted once, so the parts must add up to the report's groups
        set total [lindex [dict get $groups Total] 3]
        set cell_total [dict get $cell_sums total]
        if {abs($cell_total + $macro_total - $total) > 1e-4 * $total} {
            error [format "instances add up to %.6e W against a total of %.6e W at %s" \
                [expr {$cell_total + $macro_total}] $total $corner]
        }
        set clock_total [lindex [dict get $groups Clock] 3]
        set part_total [tcl::mathop::+ 0.0 {*}[dict values $part_sums]]
        if {abs($part_total - $clock_total) > 1e-4 * $clock_total} {
            error [format "clock network cells add up to %.6e W against the clock group's %.6e W at %s" \
                $part_total $clock_total $corner]
        }

        puts [format "figure cells corner=%s internal_w=%.6e switching_w=%.6e leakage_w=%.6e w=%.6e" $corner \
            [dict get $cell_sums internal] [dict get $cell_sums switching] [dict get $cell_sums leakage] $cell_total]
        puts [format "figure macros corner=%s w=%.6e" $corner $macro_total]
        puts [format "figure registers corner=%s cells=%d w=%.6e" $corner [llength $registers] $register_total]
        dict for {part watts} $part_sums {
            puts [format "figure clock corner=%s part=%s cells=%d toggling=%d w=%.6e" $corner $part \
                [dict get $part_counts $part] [expr {[dict exists $toggling $part] ? [dict get $toggling $part] : 0}] $watts]
        }
        dict for {key watts} $unit_sums {
            lassign $key unit kind
            puts [format "figure unit corner=%s name=%s class=%s cells=%d w=%.6e" $corner $unit $kind \
                [dict get $unit_counts $key] $watts]
        }
        foreach line $macro_lines {
            puts $line
        }
    }

    # The timer gives power by instance and not by pin. For the registers' clock pins, their
    # data and output pins are held still, and the power that is left, leakage aside, is
    # taken as that of the clock pins. Each pin keeps its duty, which the state-dependent
    # clock pin tables read.
    set still {}
    foreach instance $registers {
        foreach pin [get_pins -of_objects $instance] {
            if {![get_property $pin is_register_clock]} {
                dict lappend still [format %.4f [lindex [get_property $pin activity] 1]] $pin
            }
        }
    }
    foreach corner $corners {
        # After a change of activity the timer gives power only for the first corner
        # reported, and zero for the next, so the change is made again for each corner.
        dict for {duty pins} $still {
            set_power_activity -pins $pins -activity 0 -duty $duty
        }
        set clock_pins 0.0
        set switching 0.0
        set leakage_sum 0.0
        dict for {name values} [instance_power $registers $corner] {
            lassign $values internal switching_w leakage total
            set clock_pins [expr {$clock_pins + $total - $leakage}]
            set switching [expr {$switching + $switching_w}]
            set leakage_sum [expr {$leakage_sum + $leakage}]
        }
        set register_total [dict get $register_totals $corner]
        set register_leakage [dict get $register_leakages $corner]
        if {$switching > 1e-6 * $register_total} {
            error [format "registers held still still switch %.6e W at %s" $switching $corner]
        }
        if {abs($leakage_sum - $register_leakage) > 1e-2 * $register_leakage} {
            error [format "registers held still leak %.6e W against %.6e W at %s" $leakage_sum $register_leakage $corner]
        }
        if {$clock_pins <= 0 || $clock_pins > $register_total * (1 + 1e-6)} {
            error [format "register clock pins %.6e W against %.6e W for the whole registers at %s" \
                $clock_pins $register_total $corner]
        }
        puts [format "figure clock corner=%s part=register_pins cells=%d toggling=%d w=%.6e" $corner [llength $registers] \
            [expr {[dict exists $toggling register_pins] ? [dict get $toggling register_pins] : 0}] $clock_pins]
    }
}

if {[info exists ::env(POWER_RATIO_RUN)]} {
    if {[catch {measure {*}$::env(POWER_RATIO_RUN)} message]} {
        puts "unread: $message"
        exit 2
    }
    exit 0
}

# supply nets of the layout and the pins on each, from the DEF's special nets
proc supply_nets {def} {
    set handle [open $def r]
    set nets {}
    set inside 0
    while {[gets $handle line] >= 0} {
        if {[string match "SPECIALNETS *" $line]} {
            set inside 1
        } elseif {[string match "END SPECIALNETS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*- (\S+) (.*)\+ USE (POWER|GROUND)} $line -> net pins use]} {
            dict set nets $net use [string tolower $use]
            dict set nets $net pins [regexp -all -inline {\( \* (\S+) \)} $pins]
        }
    }
    close $handle
    dict for {net values} $nets {
        dict set nets $net pins [lmap {match pin} [dict get $values pins] {set pin}]
    }
    return $nets
}

# supply pins of the memories, from their LEF
proc macro_supply_pins {views} {
    set pins {}
    foreach lef [glob -nocomplain $views/*.lef] {
        set handle [open $lef r]
        set pin ""
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
                set pin $name
            } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line -> use]} {
                dict set pins $pin [string tolower $use]
            }
        }
        close $handle
    }
    return $pins
}

# the static IR budget of each memory, from the specification's limits file
proc macro_budgets {limits} {
    set handle [open $limits r]
    set budgets {}
    set inside 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} {
            set inside [expr {$section eq "power.macro_mw"}]
        } elseif {$inside && [regexp {^\s*([A-Za-z0-9_]+)\s*=\s*([0-9.eE+-]+)\s*$} $line -> cell milliwatts]} {
            dict set budgets $cell $milliwatts
        }
    }
    close $handle
    return $budgets
}

if {[llength $argv] < 8} {
    puts stderr "usage: tclsh scripts/power_ratio.tcl NETLIST PARASITICS DEF LIMITS SCOPE IDLE_ACTIVITY LOAD_ACTIVITY OUT_DIR\
        \[limit_pct \[least_annotated_pct\]\]"
    puts stderr "PARASITICS is the SPEF path without .CORNER.spef; MACRO_VIEWS names the folder of the memories' Liberty\
        and LEF files; each activity file has its bench figures beside it (.figures)"
    exit 2
}
lassign $argv netlist parasitics def limits scope idle load out_dir
if {[llength $argv] > 8} {
    set limit_pct [lindex $argv 8]
}
if {[llength $argv] > 9} {
    set least_annotated_pct [lindex $argv 9]
}
set report $out_dir/power_ratio.rpt
set figures_file $out_dir/power_figures.txt
file mkdir $out_dir
file delete -force $figures_file $figures_file.part

set inputs [list $netlist $def $limits $idle $load [file rootname $idle].figures [file rootname $load].figures]
foreach corner $corners {
    lappend inputs $parasitics.$corner.spef
}
foreach file $inputs {
    if {![file readable $file]} {
        puts stderr "power ratio: cannot read $file"
        exit 2
    }
}
if {![info exists ::env(MACRO_VIEWS)] || [llength [glob -nocomplain $::env(MACRO_VIEWS)/*.lib]] == 0} {
    puts stderr "power ratio: no memory Liberty files (MACRO_VIEWS)"
    exit 2
}
if {[catch {exec git rev-parse --short HEAD} commit] || [catch {exec git status --porcelain --untracked-files=no} changes]} {
    puts stderr "power ratio: no commit to name the figures by"
    exit 2
}
set tree [expr {$changes eq "" ? "clean" : "modified"}]

# A slip of the script itself must not end with status 1, which reads as a ratio over its
# limit.
if {[catch {
    # runs
    set problems {}
    set records {}
    set windows {}
    foreach {name activity} [list idle $idle load $load] {
        set ::env(POWER_RATIO_RUN) [list $netlist $parasitics $activity $scope]
        set start [clock seconds]
        set failed [catch {exec sta -no_init -no_splash -exit [info script] 2>@1} output options]
        dict set windows $name seconds [expr {[clock seconds] - $start}]
        set code [expr {[dict exists $options -errorcode] ? [dict get $options -errorcode] : "NONE"}]
        if {$failed && [lindex $code 0] eq "CHILDKILLED"} {
            lappend problems "$name: the analysis was killed by [lindex $code 2]"
        } elseif {$failed && [lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] != 2} {
            lappend problems "$name: the analysis ended with exit status [lindex $code 2]"
        } elseif {$failed && [lindex $code 0] ni {CHILDSTATUS NONE}} {
            lappend problems "$name: the analysis did not run ($code)"
        }
        set unread 1
        foreach line [split $output \n] {
            if {[regexp {^figure (\S+) (.*)$} $line -> kind fields]} {
                set record [dict create kind $kind run $name]
                foreach field $fields {
                    if {![regexp {^([a-z_]+)=(\S+)$} $field -> key value]} {
                        lappend problems "$name: unparsed figure '$line'"
                        continue
                    }
                    dict set record $key $value
                }
                lappend records $record
                set unread 0
            } elseif {[regexp {^unread: (.*)} $line -> message]} {
                lappend problems "$name: $message"
            } elseif {[regexp {clock (\S+) vcd period (\S+) differs from SDC clock period (\S+)} $line -> clock seen period]} {
                # a generated clock has no period of its own in the constraints
                if {$period > 0 && abs($seen - $period) > 0.01 * $period} {
                    lappend problems "$name: $clock runs at $seen ns in the activity, not the constraints' $period ns"
                }
            }
        }
        if {$unread} {
            lappend problems "$name: the analysis printed no figures"
        }

        # the window must be the one the bench printed for this run
        set handle [open [file rootname $activity].figures r]
        set bench [read $handle]
        close $handle
        set starts [regexp -all -inline -line {^FIGURE (\S+)_start_ns (\d+)$} $bench]
        set ends [regexp -all -inline -line {^FIGURE (\S+)_end_ns (\d+)$} $bench]
        if {[llength $starts] != 3 || [llength $ends] != 3 || [lindex $starts 1] ne [lindex $ends 1]} {
            lappend problems "$name: no single window in [file rootname $activity].figures"
        } else {
            dict set windows $name figure [lindex $starts 1]
            dict set windows $name bench [list [lindex $starts 2] [lindex $ends 2]]
        }
    }

    proc find {records args} {
        set found {}
        foreach record $records {
            set match 1
            foreach {key value} $args {
                if {![dict exists $record $key] || [dict get $record $key] ne $value} {
                    set match 0
                    break
                }
            }
            if {$match} {
                lappend found $record
            }
        }
        return $found
    }

    # a figure that is missing or not a number stops the report
    proc watts {records args} {
        set found [find $records {*}$args]
        if {[llength $found] != 1} {
            error "[llength $found] figures for '$args'"
        }
        set value [dict get [lindex $found 0] w]
        if {![string is double -strict $value]} {
            error "figure '$args' reads '$value'"
        }
        return $value
    }

    # figures and verdict
    set typical [lindex $corners 0]
    set lines {}
    set derived {}
    proc emit {line} {
        upvar 1 lines lines derived derived
        lappend lines $line
        if {[regexp {^([a-z_]+) (.*)$} $line -> kind fields]} {
            set record [dict create kind $kind]
            foreach field $fields {
                if {[regexp {^([a-z_]+)=(\S+)$} $field -> key value]} {
                    dict set record $key $value
                }
            }
            lappend derived $record
        }
    }

    emit "# written by make power-ratio (scripts/power_ratio.tcl); each line is a kind and key=value fields, powers in W"
    emit "source commit=$commit tree=$tree netlist=$netlist parasitics=$parasitics.CORNER.spef def=$def\
        corners=[join $corners ,] mode=full"
    foreach name {idle load} {
        set window [find $records kind window run $name]
        set annotation [find $records kind annotation run $name]
        if {[llength $window] != 1 || [llength $annotation] != 1} {
            lappend problems "$name: no activity window or coverage"
            continue
        }
        set window [lindex $window 0]
        set annotation [lindex $annotation 0]
        if {[dict get $annotation annotated_pct] < $least_annotated_pct} {
            lappend problems [format "%s: activity on %.2f %% of the pins, under %.1f %%" \
                $name [dict get $annotation annotated_pct] $least_annotated_pct]
        }
        if {[dict exists $windows $name bench]} {
            lassign [dict get $windows $name bench] bench_from bench_to
            if {abs([dict get $window from_ns] - $bench_from) > 1 || abs([dict get $window to_ns] - $bench_to) > 1} {
                lappend problems "$name: activity from [dict get $window from_ns] to [dict get $window to_ns] ns, but the\
                    bench's window is $bench_from to $bench_to ns"
            }
        }
        set activity [expr {$name eq "idle" ? $idle : $load}]
        set figure [expr {[dict exists $windows $name figure] ? [dict get $windows $name figure] : "none"}]
        emit "run name=$name activity=$activity bench_window=$figure\
            from_ns=[dict get $window from_ns] to_ns=[dict get $window to_ns]\
            annotated_pct=[dict get $annotation annotated_pct] annotated=[dict get $annotation annotated]\
            pins=[dict get $annotation pins] seconds=[dict get $windows $name seconds]"
    }
    set instances [find $records kind instances run load]
    if {[llength $instances] == 1} {
        set instances [lindex $instances 0]
        emit "instances cells=[dict get $instances cells] macros=[dict get $instances macros]\
            registers=[dict get $instances registers] clock_cells=[dict get $instances clock_cells]"
    } else {
        lappend problems "no instance counts"
    }

    set ratios {}
    if {[llength $problems] == 0 && [catch {
        foreach name {idle load} {
            foreach corner $corners {
                set cells [watts $records kind cells run $name corner $corner]
                set macros [watts $records kind macros run $name corner $corner]
                foreach group {sequential combinational clock macro total} {
                    set record [lindex [find $records kind group run $name corner $corner name $group] 0]
                    emit [format "group run=%s corner=%s name=%s internal_w=%s switching_w=%s leakage_w=%s w=%s" $name $corner \
                        $group [dict get $record internal_w] [dict get $record switching_w] [dict get $record leakage_w] \
                        [dict get $record w]]
                }
                set record [lindex [find $records kind cells run $name corner $corner] 0]
                emit [format "cells run=%s corner=%s internal_w=%s switching_w=%s leakage_w=%s w=%s" $name $corner \
                    [dict get $record internal_w] [dict get $record switching_w] [dict get $record leakage_w] $cells]
                emit [format "macros run=%s corner=%s w=%s" $name $corner $macros]

                # the clock network takes the register clock pins out of the sequential group
                set clock_group [watts $records kind group run $name corner $corner name clock]
                set sequential [watts $records kind group run $name corner $corner name sequential]
                set combinational [watts $records kind group run $name corner $corner name combinational]
                set register_pins [watts $records kind clock run $name corner $corner part register_pins]
                set clock_network [expr {$clock_group + $register_pins}]
                set data_registers [expr {$sequential - $register_pins}]
                if {abs($clock_network + $data_registers + $combinational - $cells) > 1e-4 * $cells} {
                    error "$name at $corner: the groups do not add up to the standard cells"
                }
                emit [format "split run=%s corner=%s part=clock_network w=%.6e" $name $corner $clock_network]
                emit [format "split run=%s corner=%s part=registers w=%.6e" $name $corner $data_registers]
                emit [format "split run=%s corner=%s part=combinational w=%.6e" $name $corner $combinational]
                foreach record [find $records kind clock run $name corner $corner] {
                    emit [format "clock run=%s corner=%s part=%s cells=%s toggling=%s w=%s" $name $corner \
                        [dict get $record part] [dict get $record cells] [dict get $record toggling] [dict get $record w]]
                }
                set register_record [lindex [find $records kind registers run $name corner $corner] 0]
                emit [format "registers run=%s corner=%s cells=%s w=%s clock_pins_w=%.6e" $name $corner \
                    [dict get $register_record cells] [dict get $register_record w] $register_pins]
                set unit_total 0.0
                foreach record [find $records kind unit run $name corner $corner] {
                    emit [format "unit run=%s corner=%s name=%s class=%s cells=%s w=%s" $name $corner [dict get $record name] \
                        [dict get $record class] [dict get $record cells] [dict get $record w]]
                    set unit_total [expr {$unit_total + [dict get $record w]}]
                }
                if {abs($unit_total - $cells) > 1e-4 * $cells} {
                    error "$name at $corner: the units do not add up to the standard cells"
                }
                set macro_records [find $records kind macro run $name corner $corner]
                foreach record $macro_records {
                    emit [format "macro run=%s corner=%s instance=%s cell=%s internal_w=%s leakage_w=%s w=%s" $name $corner \
                        [dict get $record instance] [dict get $record cell] [dict get $record internal_w] \
                        [dict get $record leakage_w] [dict get $record w]]
                }
            }
        }

        # every supply pin of cells and memories is on one power and one ground net
        set nets [supply_nets $def]
        set power_nets [dict keys [dict filter $nets script {net values} {expr {[dict get $values use] eq "power"}}]]
        set ground_nets [dict keys [dict filter $nets script {net values} {expr {[dict get $values use] eq "ground"}}]]
        if {[llength $power_nets] != 1 || [llength $ground_nets] != 1} {
            error "[llength $power_nets] power and [llength $ground_nets] ground nets in $def, not one of each"
        }
        set macro_pins [macro_supply_pins $::env(MACRO_VIEWS)]
        if {[dict size $macro_pins] == 0} {
            error "no supply pins in the memories' LEF views"
        }
        dict for {pin use} $macro_pins {
            set net [expr {$use eq "power" ? [lindex $power_nets 0] : [lindex $ground_nets 0]}]
            if {[lsearch -exact [dict get $nets $net pins] $pin] < 0} {
                error "memory supply pin $pin is not on $net in $def"
            }
        }
        foreach name {idle load} {
            foreach corner $corners {
                if {![regexp {_(\d)v(\d\d)$} $corner -> volts hundredths]} {
                    error "no supply voltage in the corner name $corner"
                }
                set supply [expr {$volts + $hundredths / 100.0}]
                set cells [watts $records kind cells run $name corner $corner]
                set macros [watts $records kind macros run $name corner $corner]
                set total [expr {$cells + $macros}]
                foreach net [list {*}$power_nets {*}$ground_nets] {
                    emit [format "rail run=%s corner=%s net=%s use=%s pins=%s volts=%.2f cells_w=%.6e macros_w=%.6e w=%.6e a=%.6e" \
                        $name $corner $net [dict get $nets $net use] [join [dict get $nets $net pins] ,] $supply \
                        $cells $macros $total [expr {$total / $supply}]]
                }
            }
        }

        # the static IR check adds each memory's budget to its own power
        set budgets [macro_budgets $limits]
        set budget_total 0.0
        foreach record [find $records kind macro run load corner $typical] {
            set cell [dict get $record cell]
            if {![dict exists $budgets $cell]} {
                error "no power.macro_mw for $cell in $limits"
            }
            set budget_total [expr {$budget_total + 1e-3 * [dict get $budgets $cell]}]
        }
        set macro_count [llength [find $records kind macro run load corner $typical]]
        if {$macro_count == 0} {
            error "no memories in the power report"
        }
        set cells [watts $records kind cells run load corner $typical]
        set macros [watts $records kind macros run load corner $typical]
        emit [format "budget corner=%s source=%s macros=%d macro_mw=%s budget_w=%.6e cells_w=%.6e macros_w=%.6e ir_w=%.6e" \
            $typical $limits $macro_count [join [lsort -unique [dict values $budgets]] ,] $budget_total $cells $macros \
            [expr {$cells + $macros + $budget_total}]]

        foreach corner $corners {
            set idle_cells [watts $records kind cells run idle corner $corner]
            set load_cells [watts $records kind cells run load corner $corner]
            if {$load_cells <= 0 || $idle_cells <= 0} {
                error "standard-cell power at $corner is not positive"
            }
            dict set ratios $corner [expr {100.0 * $idle_cells / $load_cells}]
        }
    } message]} {
        lappend problems $message
    }

    # human summary
    set summary [list "standard-cell power in full mode, idle against sustained load"]
    lappend summary "netlist     $netlist" "parasitics  $parasitics.CORNER.spef"
    foreach name {idle load} {
        set line [format "%-11s %s" $name [expr {$name eq "idle" ? $idle : $load}]]
        set run [find $records kind window run $name]
        if {[llength $run] == 1} {
            append line [format ", %.0f to %.0f ns" [dict get [lindex $run 0] from_ns] [dict get [lindex $run 0] to_ns]]
        }
        set run [find $records kind annotation run $name]
        if {[llength $run] == 1} {
            append line ", activity on [dict get [lindex $run 0] annotated_pct] % of [dict get [lindex $run 0] pins] pins"
        }
        append line ", [dict get $windows $name seconds] s"
        lappend summary $line
    }
    if {[dict size $ratios] == [llength $corners] && [catch {
        lappend summary "" [format "%-14s %-5s %10s %10s %10s %10s %10s" corner run cells "clock net" registers combin. memories]
        foreach corner $corners {
            foreach name {idle load} {
                set values [lmap part {clock_network registers combinational} {
                    watts $derived kind split run $name corner $corner part $part
                }]
                lappend summary [format "%-14s %-5s %7.3f mW %7.3f mW %7.3f mW %7.3f mW %7.3f mW" $corner $name \
                    [expr {1e3 * [watts $records kind cells run $name corner $corner]}] \
                    {*}[lmap value $values {expr {1e3 * $value}}] \
                    [expr {1e3 * [watts $records kind macros run $name corner $corner]}]]
            }
        }
        lappend summary "clock net: buffers, gates and multiplexers of the clock network and the register clock pins"
        lappend summary "" "standard-cell power by instance prefix at $typical"
        set ranked {}
        foreach record [find $records kind unit run load corner $typical] {
            lappend ranked [dict get $record name] [dict get $record w]
        }
        foreach {unit load_watts} [lsort -stride 2 -index 1 -real -decreasing $ranked] {
            set idle_watts [watts $records kind unit run idle corner $typical name $unit]
            lappend summary [format "  %-16s idle %8.4f mW   load %8.3f mW" $unit [expr {1e3 * $idle_watts}] \
                [expr {1e3 * $load_watts}]]
        }
    } message]} {
        lappend problems $message
    }

    lappend summary ""
    foreach problem $problems {
        lappend summary "power ratio: $problem"
    }
    foreach corner [lrange $corners 1 end] {
        if {[llength $problems] == 0 && [dict exists $ratios $corner]} {
            lappend summary [format "power ratio: idle is %.1f %% of load at %s, for information" \
                [dict get $ratios $corner] $corner]
        }
    }
    if {[llength $problems] > 0 || ![dict exists $ratios $typical]} {
        lappend summary "power ratio: not measured"
        set status 2
    } else {
        foreach corner $corners {
            set verdict [expr {[dict get $ratios $corner] > $limit_pct ? "over" : "within"}]
            emit [format "ratio corner=%s pct=%.4f limit_pct=%.1f verdict=%s" $corner [dict get $ratios $corner] \
                $limit_pct [expr {$corner eq $typical ? $verdict : "information"}]]
        }
        if {[dict get $ratios $typical] > $limit_pct} {
            lappend summary [format "power ratio: idle is %.1f %% of load at %s, over %.1f %%" \
                [dict get $ratios $typical] $typical $limit_pct]
            set status 1
        } else {
            lappend summary [format "power ratio: idle is %.1f %% of load at %s, within %.1f %%" \
                [dict get $ratios $typical] $typical $limit_pct]
            set status 0
        }
        set handle [open $figures_file.part w]
        puts $handle [join $lines \n]
        close $handle
        file rename -force $figures_file.part $figures_file
    }

    set text [join $summary \n]
    puts $text
    set handle [open $report w]
    puts $handle $text
    close $handle
} message]} {
    file delete -force $figures_file
    puts "power ratio: $message"
    puts "power ratio: not measured"
    exit 2
}
exit $status
