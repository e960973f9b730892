# Each activity file is read in a session of its own, so that pins the second file leaves
# out do not keep the first one's activity.

set corner tt_025C_1v80
set limit_pct 15.0
set least_annotated_pct 95.0

proc measure {netlist spef activity scope} {
    global corner
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    foreach view [glob $::env(MACRO_VIEWS)/*.lib] {
        read_liberty $view
    }
    read_verilog $netlist
    link_design tiree_gwi
    read_sdc constraints/full.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef

    if {[string match *.saif $activity]} {
        read_saif -scope $scope $activity
    } else {
        read_vcd -scope $scope $activity
    }
    with_output_to_variable annotation {report_activity_annotation}
    set annotated 0
    set unannotated 0
    foreach line [split $annotation \n] {
        if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
            incr unannotated $count
        } elseif {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
            incr annotated $count
        }
    }
    if {$annotated + $unannotated == 0} {
        error "no activity annotation report"
    }
    puts [format "figure annotated_pct=%.2f" [expr {100.0 * $annotated / ($annotated + $unannotated)}]]

    with_output_to_variable text {report_power -digits 6}
    set groups {}
    foreach line [split $text \n] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
                $line -> group internal switching leakage total]} {
            dict set groups $group $total
        }
    }
    foreach group {Sequential Combinational Clock Total} {
        if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
            error "no $group power in the report"
        }
    }
    set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
    puts [format "figure cells_w=%.6e total_w=%.6e" $cells [dict get $groups Total]]
}

if {[info exists ::env(POWER_RATIO_RUN)]} {
    if {[catch {measure {*}$::env(POWER_RATIO_RUN)} message]} {
        puts "unread: $message"
        exit 2
    }
    exit 0
}

if {[llength $argv] < 6} {
    puts stderr "usage: tclsh scripts/power_ratio.tcl NETLIST SPEF IDLE_ACTIVITY LOAD_ACTIVITY SCOPE REPORT \[limit_pct \[least_annotated_pct\]\]"
    exit 2
}
lassign $argv netlist spef idle load scope report
if {[llength $argv] > 6} {
    set limit_pct [lindex $argv 6]
}
if {[llength $argv] > 7} {
    set least_annotated_pct [lindex $argv 7]
}
foreach file [list $netlist $spef $idle $load] {
    if {![file readable $file]} {
        puts stderr "power ratio: cannot read $file"
        exit 2
    }
}

set lines [list "standard-cell power at $corner in full mode, limit idle/load = $limit_pct %, activity on at least $least_annotated_pct % of the pins"]
set figures {}
set coverage {}
foreach {name activity} [list idle $idle load $load] {
    set ::env(POWER_RATIO_RUN) [list $netlist $spef $activity $scope]
    catch {exec sta -no_init -no_splash -exit [info script] 2>@1} output
    foreach line [split $output \n] {
        if {[regexp {^figure cells_w=(\S+) total_w=(\S+)} $line -> cells total]} {
            dict set figures $name $cells
            lappend lines [format "%-5s %-40s cells %.4f mW, with memories %.4f mW" \
                $name [file tail $activity] [expr {$cells * 1e3}] [expr {$total * 1e3}]]
        } elseif {[regexp {^figure annotated_pct=(\S+)} $line -> share]} {
            dict set coverage $name $share
            lappend lines [format "%-5s activity on %.2f %% of the pins" $name $share]
        } elseif {[regexp {^unread: (.*)} $line -> message]} {
            lappend lines "$name  unread: $message"
        }
    }
}

set status 0
foreach name {idle load} {
    if {[dict exists $coverage $name] && [dict get $coverage $name] < $least_annotated_pct} {
        lappend lines [format "power ratio: the %s activity covers %.2f %% of the pins, under %.1f %%" \
            $name [dict get $coverage $name] $least_annotated_pct]
        dict unset figures $name
    }
}
if {![dict exists $figures idle] || ![dict exists $figures load] || [dict get $figures load] <= 0} {
    lappend lines "power ratio: a figure is missing"
    set status 2
} else {
    set ratio [expr {100.0 * [dict get $figures idle] / [dict get $figures load]}]
    if {$ratio > $limit_pct} {
        lappend lines [format "power ratio: idle is %.1f %% of load, over %.1f %%" $ratio $limit_pct]
        set status 1
    } else {
        lappend lines [format "power ratio: idle is %.1f %% of load, within %.1f %%" $ratio $limit_pct]
    }
}
set text [join $lines \n]
puts $text
set handle [open $report w]
puts $handle $text
close $handle
exit $status
