# Setup and hold slack of every path that the ECO added or rewired, in each mode at each
# corner, one scene a session as in the clock report. The endpoints are the data and scan
# inputs of the added and changed registers and of the registers whose scan input moved.

set modes {full monitor shift}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# the least slack over every path group that ends at the pin
proc worst {pin delay} {
    with_output_to_variable text [list report_checks -to $pin -path_delay $delay -digits 3 -format end]
    if {[regexp {No paths found} $text]} {
        return none
    }
    set least {}
    foreach line [split $text \n] {
        if {[regexp {^\s*\S+\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> required arrival slack]} {
            if {$least eq "" || $slack < $least} {
                set least $slack
            }
        } elseif {[regexp {^\s*\S+\s+\(} $line]} {
            error "unparsed line for [get_full_name $pin]: $line"
        }
    }
    if {$least eq ""} {
        error "no slack in the report for [get_full_name $pin]"
    }
    return $least
}

proc measure {mode corner netlist spef_prefix endpoints} {
    set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
    read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach view [glob $::env(MACRO_VIEWS)/*.lib] {
        read_liberty $view
    }
    read_verilog $netlist
    link_design tiree_gwi
    set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
    read_sdc $constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef_prefix.$corner.spef
    foreach name $endpoints {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "no pin $name"
        }
        set setup [worst $pin max]
        set hold [worst $pin min]
        puts [format "figure %s %s %s setup=%s hold=%s" $mode $corner $name $setup $hold]
    }
}

if {[info exists ::env(ECO_PATHS_SCENE)]} {
    lassign $::env(ECO_PATHS_SCENE) mode corner netlist spef_prefix endpoints
    if {[catch {measure $mode $corner $netlist $spef_prefix $endpoints} message]} {
        puts "unread: $message"
        exit 2
    }
    exit 0
}

if {[llength $argv] != 4} {
    puts stderr "usage: tclsh scripts/eco1_paths.tcl NETLIST SPEF_PREFIX CHANGE_REPORT REPORT"
    exit 2
}
lassign $argv netlist spef_prefix change_report report

# endpoints from the stage's own report of the change
set endpoints {}
set handle [open $change_report]
foreach line [split [read $handle] \n] {
    if {[regexp {^added register (\S+)$} $line -> name]} {
        lappend endpoints "$name/D" "$name/SCD"
    } elseif {[regexp {^changed register (\S+)$} $line -> name]} {
        lappend endpoints "$name/D"
    } elseif {[regexp {^eco scan: \S+ joins chain \d+ after \S+, \d+ registers now; next (\S+)$} $line -> name]} {
        lappend endpoints "$name/SCD"
    } elseif {[regexp {^changed endpoint (\S+)$} $line -> name]} {
        lappend endpoints $name
    }
}
close $handle
if {[llength $endpoints] == 0} {
    puts stderr "new paths: no endpoint in $change_report"
    exit 2
}

set lines {}
set misses 0
set unread 0
foreach mode $modes {
    foreach corner $corners {
        set ::env(ECO_PATHS_SCENE) [list $mode $corner $netlist $spef_prefix $endpoints]
        catch {exec sta -no_init -no_splash -exit [info script] 2>@1} output
        set found 0
        foreach line [split $output \n] {
            if {[regexp {^figure (\S+) (\S+) (\S+) setup=(\S+) hold=(\S+)$} $line -> _ _ name setup hold]} {
                incr found
                set verdict pass
                foreach slack [list $setup $hold] {
                    if {$slack ne "none" && $slack < 0} {
                        set verdict MISS
                        incr misses
                    }
                }
                lappend lines [format "%-8s %-13s %8s %8s  %-4s  %s" $mode $corner $setup $hold $verdict $name]
            }
        }
        if {$found != [llength $endpoints]} {
            lappend lines [format "%-8s %-13s unread (%s)" $mode $corner \
                [lindex [lsearch -inline -all [split $output \n] unread:*] 0]]
            incr unread
        }
    }
}

set header [format "%-8s %-13s %8s %8s  %-4s  %s" mode corner setup hold verdict endpoint]
set text [join [concat [list "slack in ns of the paths into each endpoint; none: no path in that mode" $header] $lines] \n]
puts $text
set handle [open $report w]
puts $handle $text
close $handle

if {$unread} {
    puts "new paths: $unread scenes unread"
    exit 2
}
if {$misses} {
    puts "new paths: $misses slacks negative"
    exit 1
}
puts "new paths: every slack met"
