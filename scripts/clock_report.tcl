# Each mode and corner is timed in a session of its own, because a generated clock's
# latency mixes corners when several are loaded together.

set modes {full monitor}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set limits {core_skew 0.6 core_insertion 3.5 acq_skew 0.5 acq_insertion 3.0}
if {[info exists ::env(CLOCK_ACQ_REFERENCE)]} {
    dict set limits acq_mean_match 0.05
}

# a level with constraints of its own names their folder in CONSTRAINTS_DIR
proc constraints_folder {} {
    if {[info exists ::env(CONSTRAINTS_DIR)]} {
        return $::env(CONSTRAINTS_DIR)
    }
    return constraints
}

proc measure {mode corner netlist spef_prefix} {
    set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
    read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach view [glob $::env(MACRO_VIEWS)/*.lib] {
        read_liberty $view
    }
    read_verilog $netlist
    link_design tiree_gwi
    read_sdc [constraints_folder]/$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef_prefix.$corner.spef

    # Clock gates are latches and stay out; memory clock pins count as sinks.
    foreach {name clock} {core clk_core acq clk_acq} {
        set pins [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]
        if {[llength $pins] == 0} {
            error "no sinks on $clock"
        }
        set memories 0
        set arrivals {}
        set middle 0.0
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -digits 3 $pin]
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                error "no rising arrival of $clock at [get_full_name $pin]"
            }
            with_output_to_variable text [list report_arrival -digits 6 $pin]
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> _ fine]} {
                error "no rising arrival of $clock at [get_full_name $pin]"
            }
            if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                incr memories
            }
            lappend arrivals [list $fine $late [get_full_name $pin]]
            set middle [expr {$middle + ($early + $late) / 2.0}]
        }

        # The figures stay in the 1 ps of the reports. The extremes are ordered on six digits,
        # so that a tie in the third does not name an arbitrary sink.
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] _ first first_pin
        lassign [lindex $arrivals end] _ last last_pin
        puts [format "figure %s %s %s sinks=%d memories=%d insertion=%.3f skew=%.3f mean=%.3f earliest=%s latest=%s" \
            $mode $corner $name [llength $pins] $memories $last [expr {$last - $first}] \
            [expr {$middle / [llength $pins]}] $first_pin $last_pin]
    }
}

if {[info exists ::env(CLOCK_REPORT_SCENE)]} {
    lassign $::env(CLOCK_REPORT_SCENE) mode corner netlist spef_prefix
    if {[catch {measure $mode $corner $netlist $spef_prefix} message]} {
        puts "unread: $message"
        exit 2
    }
    exit 0
}

if {[llength $argv] < 3} {
    puts stderr "usage: tclsh scripts/clock_report.tcl NETLIST SPEF_PREFIX REPORT \[name=limit ...\]"
    exit 2
}
lassign $argv netlist spef_prefix report
foreach setting [lrange $argv 3 end] {
    lassign [split $setting =] name value
    if {![dict exists $limits $name] || ![string is double -strict $value]} {
        puts stderr "clock report: unknown limit $setting"
        exit 2
    }
    dict set limits $name $value
}
foreach file [list $netlist $spef_prefix.[lindex $corners 0].spef] {
    if {![file readable $file]} {
        puts stderr "clock report: cannot read $file"
        exit 2
    }
}

set lines {}
set misses 0
set unread 0
foreach mode $modes {
    foreach corner $corners {
        set ::env(CLOCK_REPORT_SCENE) [list $mode $corner $netlist $spef_prefix]
        catch {exec sta -no_init -no_splash -exit [info script] 2>@1} output
        set found {}
        foreach line [split $output \n] {
            if {[regexp {^figure (\S+) (\S+) (\S+) sinks=(\d+) memories=(\d+) insertion=(\S+) skew=(\S+) mean=(\S+) earliest=(\S+) latest=(\S+)} \
                    $line -> _ _ name sinks memories insertion skew mean earliest latest]} {
                dict set found $name [list $sinks $memories $insertion $skew $earliest $latest $mean]
            }
        }
        foreach name {core acq} {
            if {![dict exists $found $name]} {
                lappend lines [format "%-8s %-13s %-4s unread (%s)" $mode $corner $name \
                    [lindex [lsearch -inline -all [split $output \n] unread:*] 0]]
                incr unread
                continue
            }
            lassign [dict get $found $name] sinks memories insertion skew earliest latest mean
            dict set means $mode $corner $name $mean
            set verdict pass
            if {$insertion > [dict get $limits ${name}_insertion] || $skew > [dict get $limits ${name}_skew]} {
                set verdict MISS
                incr misses
            }
            lappend lines [format "%-8s %-13s %-4s %5d %3d %9.3f %7.3f  %-4s  %s .. %s" \
                $mode $corner $name $sinks $memories $insertion $skew $verdict $earliest $latest]
        }
    }
}

# A drop-in grade holds its mean clk_acq arrival to that of the released layout that the chip
# balances against (CLOCK_ACQ_REFERENCE: its netlist and parasitics prefix), at every corner.
if {[info exists ::env(CLOCK_ACQ_REFERENCE)]} {
    lassign $::env(CLOCK_ACQ_REFERENCE) reference_netlist reference_prefix
    foreach corner $corners {
        set ::env(CLOCK_REPORT_SCENE) [list full $corner $reference_netlist $reference_prefix]
        catch {exec sta -no_init -no_splash -exit [info script] 2>@1} output
        if {![regexp -line {^figure \S+ \S+ acq .* mean=(\S+) } $output -> reference]
                || ![dict exists $means full $corner acq]} {
            lappend lines [format "%-8s %-13s acq mean arrival unread against %s" full $corner $reference_netlist]
            incr unread
            continue
        }
        set mean [dict get $means full $corner acq]
        set verdict pass
        if {abs($mean - $reference) > [dict get $limits acq_mean_match]} {
            set verdict MISS
            incr misses
        }
        lappend lines [format "%-8s %-13s acq mean arrival %.3f against %.3f of the reference, %+.3f  %s" \
            full $corner $mean $reference [expr {$mean - $reference}] $verdict]
    }
}

set header [format "%-8s %-13s %-4s %5s %3s %9s %7s  %s" mode corner tree sinks mem insertion skew verdict]
set limit_line "limits: [join [lmap {name value} $limits {format %s=%s $name $value}] {, }] (ns, late arrivals from the source pin)"
set text [join [concat [list $limit_line $header] $lines] \n]
puts $text
set handle [open $report w]
puts $handle $text
close $handle

if {$unread} {
    puts "clock report: $unread figures unread"
    exit 2
}
if {$misses} {
    puts "clock report: $misses figures over their limits"
    exit 1
}
puts "clock report: every figure within its limit"
