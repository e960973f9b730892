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
                && [string is double -strict $total]} {
            dict set power $name $total
        }
    }
    if {[dict size $power] != [llength $instances]} {
        error "[dict size $power] of [llength $instances] instances in the power report at $corner"
    }
    return $power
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
    read_sdc constraints/full.sdc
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
    puts [format "figure window_ns=%.0f %.0f" $from $to]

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
    puts [format "figure annotated_pct=%.2f of %d pins" [expr {100.0 * $annotated / $pins}] $pins]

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
    puts "figure instances=[llength $cells] [llength $macros]"

    foreach corner $corners {
        with_output_to_variable text [list report_power -scene $corner -digits 9]
        set groups {}
        foreach line [split $text \n] {
            if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
                    $line -> group internal switching leakage total]} {
                dict set groups $group $total
            }
        }
        foreach group {Sequential Combinational Clock Macro Total} {
            if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
                error "no $group power in the report at $corner"
            }
        }

        set cell_power [instance_power $cells $corner]
        set cell_total 0.0
        set units {}
        dict for {name power} $cell_power {
            set cell_total [expr {$cell_total + $power}]
            set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
            dict set units $unit [expr {[dict exists $units $unit] ? [dict get $units $unit] + $power : $power}]
        }
        set macro_total 0.0
        if {[llength $macros] > 0} {
            dict for {name power} [instance_power $macros $corner] {
                set macro_total [expr {$macro_total + $power}]
            }
        }
        set total [dict get $groups Total]
        if {abs($cell_total + $macro_total - $total) > 1e-3 * $total} {
            error [format "instances add up to %.6e W against a total of %.6e W at %s" \
                [expr {$cell_total + $macro_total}] $total $corner]
        }

        puts [format "figure corner=%s cells_w=%.6e macros_w=%.6e sequential_w=%.6e combinational_w=%.6e clock_w=%.6e" \
            $corner $cell_total $macro_total [dict get $groups Sequential] [dict get $groups Combinational] \
            [dict get $groups Clock]]
        dict for {unit power} $units {
            puts [format "figure corner=%s unit=%s w=%.6e" $corner $unit $power]
        }
    }
}

if {[info exists ::env(POWER_RATIO_RUN)]} {
    if {[catch {measure {*}$::env(POWER_RATIO_RUN)} message]} {
        puts "unread: $message"
        exit 2
    }
    exit 0
}

if {[llength $argv] < 6} {
    puts stderr "usage: tclsh scripts/power_ratio.tcl NETLIST PARASITICS IDLE_ACTIVITY LOAD_ACTIVITY SCOPE REPORT \[limit_pct \[least_annotated_pct\]\]"
    puts stderr "PARASITICS is the SPEF path without .CORNER.spef; MACRO_VIEWS names the folder of the memories' Liberty files"
    exit 2
}
lassign $argv netlist parasitics idle load scope report
if {[llength $argv] > 6} {
    set limit_pct [lindex $argv 6]
}
if {[llength $argv] > 7} {
    set least_annotated_pct [lindex $argv 7]
}
set inputs [list $netlist $idle $load]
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

# runs
set problems {}
set power {}
set groups {}
set units {}
set windows {}
set coverage {}
foreach {name activity} [list idle $idle load $load] {
    set ::env(POWER_RATIO_RUN) [list $netlist $parasitics $activity $scope]
    set start [clock seconds]
    catch {exec sta -no_init -no_splash -exit [info script] 2>@1} output
    dict set windows $name seconds [expr {[clock seconds] - $start}]
    foreach line [split $output \n] {
        if {[regexp {^figure corner=(\S+) cells_w=(\S+) macros_w=(\S+) sequential_w=(\S+) combinational_w=(\S+) clock_w=(\S+)} \
                $line -> corner cells macros sequential combinational clock]} {
            dict set power $name $corner $cells
            dict set groups $name $corner [list $sequential $combinational $clock $macros]
        } elseif {[regexp {^figure corner=(\S+) unit=(\S+) w=(\S+)} $line -> corner unit watts]} {
            dict set units $name $corner $unit $watts
        } elseif {[regexp {^figure window_ns=(\S+) (\S+)} $line -> from to]} {
            dict set windows $name from $from
            dict set windows $name to $to
        } elseif {[regexp {^figure annotated_pct=(\S+) of (\d+) pins} $line -> share pins]} {
            dict set coverage $name $share
            dict set windows $name pins $pins
        } elseif {[regexp {^figure instances=(\d+) (\d+)} $line -> count macro_count]} {
            dict set windows $name instances "$count cells, $macro_count memories"
        } elseif {[regexp {^unread: (.*)} $line -> message]} {
            lappend problems "$name: $message"
        } elseif {[regexp {clock (\S+) vcd period (\S+) differs from SDC clock period (\S+)} $line -> clock seen period]} {
            # a generated clock has no period of its own in the constraints
            if {$period > 0 && abs($seen - $period) > 0.01 * $period} {
                lappend problems "$name: $clock runs at $seen ns in the activity, not the constraints' $period ns"
            }
        }
    }
}

# figures and verdict
set typical [lindex $corners 0]
foreach name {idle load} {
    if {![dict exists $coverage $name]} {
        lappend problems "$name: no activity coverage"
    } elseif {[dict get $coverage $name] < $least_annotated_pct} {
        lappend problems [format "%s: activity on %.2f %% of the pins, under %.1f %%" \
            $name [dict get $coverage $name] $least_annotated_pct]
    }
    if {![dict exists $windows $name from]} {
        lappend problems "$name: no activity window"
    }
    foreach corner $corners {
        if {![dict exists $power $name $corner]} {
            lappend problems "$name: no standard-cell power at $corner"
        }
    }
}

set lines [list "standard-cell power in full mode, idle against sustained load"]
lappend lines "netlist     $netlist" "parasitics  $parasitics.CORNER.spef"
foreach {name activity} [list idle $idle load $load] {
    set line [format "%-11s %s" $name $activity]
    if {[dict exists $windows $name from]} {
        append line [format ", %.0f to %.0f ns" [dict get $windows $name from] [dict get $windows $name to]]
    }
    if {[dict exists $coverage $name]} {
        append line [format ", activity on %.2f %% of %d pins" [dict get $coverage $name] [dict get $windows $name pins]]
    }
    if {[dict exists $windows $name instances]} {
        append line ", [dict get $windows $name instances]"
    }
    append line ", [dict get $windows $name seconds] s"
    lappend lines $line
}

lappend lines "" [format "%-14s %-5s %10s %10s %10s %10s %10s" corner run cells sequential combin. clock memories]
foreach corner $corners {
    foreach name {idle load} {
        if {[dict exists $power $name $corner]} {
            lassign [dict get $groups $name $corner] sequential combinational clock macros
            lappend lines [format "%-14s %-5s %7.3f mW %7.3f mW %7.3f mW %7.3f mW %7.3f mW" $corner $name \
                [expr {[dict get $power $name $corner] * 1e3}] [expr {$sequential * 1e3}] \
                [expr {$combinational * 1e3}] [expr {$clock * 1e3}] [expr {$macros * 1e3}]]
        }
    }
}
set grouped 1
dict for {name by_corner} $groups {
    dict for {corner values} $by_corner {
        lassign $values sequential combinational clock macros
        set cells [dict get $power $name $corner]
        if {abs($sequential + $combinational + $clock - $cells) > 1e-3 * $cells} {
            set grouped 0
        }
    }
}
if {$grouped} {
    lappend lines "sequential, combinational and clock are the analysis groups, which hold no memory here"
} else {
    lappend lines "the analysis groups hold memories, so sequential, combinational and clock do not add up to cells"
}

set ratios {}
foreach corner $corners {
    if {[dict exists $power idle $corner] && [dict exists $power load $corner]
            && [dict get $power load $corner] > 0} {
        dict set ratios $corner [expr {100.0 * [dict get $power idle $corner] / [dict get $power load $corner]}]
    }
}

if {[dict exists $units idle $typical] && [dict exists $power idle $typical]} {
    lappend lines "" "idle standard-cell power by instance prefix at $typical (top: clock tree, top-level registers and buffers)"
    set ranked [lsort -stride 2 -index 1 -real -decreasing [dict get $units idle $typical]]
    foreach {unit watts} $ranked {
        if {$watts <= 0} {
            continue
        }
        set load_watts [expr {[dict exists $units load $typical $unit] ? [dict get $units load $typical $unit] : 0.0}]
        lappend lines [format "  %-16s idle %7.3f mW  %5.1f %%   load %7.3f mW" $unit [expr {$watts * 1e3}] \
            [expr {100.0 * $watts / [dict get $power idle $typical]}] [expr {$load_watts * 1e3}]]
    }
}

lappend lines ""
foreach problem $problems {
    lappend lines "power ratio: $problem"
}
foreach corner [lrange $corners 1 end] {
    if {[llength $problems] == 0 && [dict exists $ratios $corner]} {
        lappend lines [format "power ratio: idle is %.1f %% of load at %s, for information" \
            [dict get $ratios $corner] $corner]
    }
}
if {[llength $problems] > 0 || ![dict exists $ratios $typical]} {
    lappend lines "power ratio: not measured"
    set status 2
} elseif {[dict get $ratios $typical] > $limit_pct} {
    lappend lines [format "power ratio: idle is %.1f %% of load at %s, over %.1f %%" \
        [dict get $ratios $typical] $typical $limit_pct]
    set status 1
} else {
    lappend lines [format "power ratio: idle is %.1f %% of load at %s, within %.1f %%" \
        [dict get $ratios $typical] $typical $limit_pct]
    set status 0
}

set text [join $lines \n]
puts $text
set handle [open $report w]
puts $handle $text
close $handle
exit $status
