# Runs in sta, in one of two roles. Without SDC_READ it reads the project's SDC of SDC_MODE,
# records each constraint that the constraint files set and writes them to SDC_OUT, with the
# port delays as numbers for SDC_CORNER. With SDC_READ it only reads and times that file, so
# that scripts/check_views.py can compare the two sessions.

set corner $::env(SDC_CORNER)
set netlist $::env(SDC_NETLIST)
set spef $::env(SDC_SPEF)

# design
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach view [lsort [glob $::env(MACRO_VIEWS)/*.lib]] {
    read_liberty $view
}
read_verilog $netlist
link_design tiree_gwi

# Parasitics come first, as in sign-off's timing, because the reference register of a port
# delay is chosen on the arrivals of the session.
read_spef $spef

namespace eval write_sdc {
    variable commands {
        create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
        set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
        set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
        set_ideal_network set_ideal_transition set_input_delay set_input_transition set_load
        set_logic_dc set_logic_one set_logic_zero set_max_capacitance set_max_delay set_max_fanout
        set_max_time_borrow set_max_transition set_min_delay set_min_pulse_width set_multicycle_path
        set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock
        set_sense set_timing_derate set_units set_wire_load_mode set_wire_load_model
    }
    variable records {}
    variable sourced {}
    variable top ""
}

# a constraint is recorded when a line of a file in the constraints folder, or in the folder
# above a level's own, sets it
proc write_sdc::caller_line {frame} {
    variable top
    set folder [file dirname $top]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
        set file [file normalize [dict get $frame file]]
        # a level's own folder sources the shared files of the folder above it
        if {[file dirname $file] in [list $folder [file dirname $folder]]} {
            return [list $file [dict get $frame line]]
        }
        return {}
    }
    # read_sdc evaluates the top file command by command and counts its lines itself
    if {[dict get $frame type] eq "eval" && [dict exists $frame proc] && [dict get $frame proc] eq "::sta::include_file"} {
        set text [string trimright [dict get $frame cmd]]
        return [list $top [expr {$::sta::include_line - [regexp -all {\n} $text]}]]
    }
    return {}
}

proc write_sdc::record {name args} {
    variable records
    set where [caller_line [info frame -1]]
    if {[llength $where] > 0} {
        lappend records [list $name [lindex $where 0] [lindex $where 1] $args]
    }
    # the timer reads the first word of each frame's command, so no {*} stands in it
    set command [linsert $args 0 ::write_sdc_original_$name]
    uplevel 1 $command
}

proc write_sdc::follow_source {args} {
    variable sourced
    set file [file normalize [lindex $args end]]
    if {$file ni $sourced} {
        lappend sourced $file
    }
    set command [linsert $args 0 ::write_sdc_original_source]
    uplevel 1 $command
}

# Every line of a constraint file must be a comment, a variable, a source or a constraint
# that is recorded. Anything else (a loop, a proc, an unknown command) would be lost.
proc write_sdc::commands_of {file} {
    set handle [open $file r]
    set text [read $handle]
    close $handle
    set found {}
    set command ""
    set first 0
    set number 0
    foreach line [split $text \n] {
        incr number
        if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
            continue
        }
        if {$command eq ""} {
            set first $number
        }
        append command $line \n
        if {[string index $line end] ne "\\" && [info complete $command]} {
            lappend found [list $first [string trim $command]]
            set command ""
        }
    }
    return $found
}

proc write_sdc::check_files {} {
    variable commands
    variable sourced
    variable top
    set folder [file dirname $top]
    foreach file [concat [list $top] $sourced] {
        if {[file dirname $file] ni [list $folder [file dirname $folder]]} {
            continue
        }
        foreach item [commands_of $file] {
            lassign $item line text
            regexp {^(\S+)} $text -> name
            if {$name ni [concat $commands {set source}]} {
                error "[file tail $file]:$line: '$name' is neither a constraint nor a variable, and would not reach the written SDC"
            }
        }
    }
}

# the comment lines of a file between two lines, with the blank lines that part them
proc write_sdc::comments {file from to} {
    set handle [open $file r]
    set lines [split [read $handle] \n]
    close $handle
    set kept {}
    for {set number $from} {$number < $to} {incr number} {
        set line [string trim [lindex $lines [expr {$number - 1}]]]
        if {[string match #* $line]} {
            lappend kept $line
        } elseif {[llength $kept] > 0 && [lindex $kept end] ne ""} {
            lappend kept ""
        }
    }
    while {[llength $kept] > 0 && [lindex $kept end] eq ""} {
        set kept [lrange $kept 0 end-1]
    }
    return $kept
}

# objects back to names
proc write_sdc::escape {name} {
    string map {[ \\[ ] \\]} $name
}

proc write_sdc::ports_text {ports} {
    set names {}
    set buses {}
    foreach port $ports {
        set name [get_full_name $port]
        if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
            dict lappend buses $base $name
            if {"bus:$base" ni $names} {
                lappend names "bus:$base"
            }
        } else {
            lappend names $name
        }
    }
    set words {}
    foreach name $names {
        if {[string match bus:* $name]} {
            set base [string range $name 4 end]
            set bits [dict get $buses $base]
            if {[llength $bits] == [llength [get_ports "$base\[*\]"]]} {
                lappend words "$base\[*\]"
            } else {
                lappend words {*}$bits
            }
        } else {
            lappend words [escape $name]
        }
    }
    return "\[get_ports [list [join $words]]\]"
}

proc write_sdc::object_type {word} {
    if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
        return $type
    }
    return ""
}

proc write_sdc::objects_text {objects} {
    set groups {}
    foreach object $objects {
        dict lappend groups [object_type $object] $object
    }
    set parts {}
    dict for {type members} $groups {
        switch $type {
            Port { lappend parts [ports_text $members] }
            Pin { lappend parts "\[get_pins [list [join [lmap pin $members { escape [get_full_name $pin] }]]]\]" }
            Instance { lappend parts "\[get_cells [list [join [lmap cell $members { escape [get_full_name $cell] }]]]\]" }
            Net { lappend parts "\[get_nets [list [join [lmap net $members { escape [get_full_name $net] }]]]\]" }
            Clock { lappend parts "\[get_clocks [list [join [lmap clock $members { get_name $clock }]]]\]" }
            LibertyCell { lappend parts "\[get_lib_cells [list [join [lmap cell $members { format */%s [get_name $cell] }]]]\]" }
            default { error "no way to write a $type object" }
        }
    }
    if {[llength $parts] == 1} {
        return [lindex $parts 0]
    }
    return "\[concat [join $parts]\]"
}

proc write_sdc::word_text {word} {
    if {[llength $word] > 0 && [object_type [lindex $word 0]] ne ""} {
        return [objects_text $word]
    }
    if {$word eq [current_design]} {
        return {[current_design]}
    }
    if {[string is double -strict $word] || [regexp {^-?[A-Za-z_][\w.]*$} $word]} {
        return $word
    }
    return [list $word]
}

# clock arrival of a rise of the clock at a register's clock pin, early and late
proc write_sdc::arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}

# A port delay against a reference register counts from that register's clock arrival: the
# late one for -max and the early one for -min. An input delay adds it and an output delay
# takes it off. The timer itself adds a generated clock's arrival at its own source pin to
# the delay of a port on that clock, so that part is taken back out of the number.
proc write_sdc::resolve {name arguments} {
    set reference ""
    set clock ""
    set value ""
    set sides {}
    set rest {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -reference_pin { set reference [lindex $arguments [incr index]] }
            -clock {
                set clock [lindex $arguments [incr index]]
                if {[object_type $clock] eq "Clock"} {
                    set clock [get_name $clock]
                }
                lappend rest -clock $clock
            }
            -max - -min { lappend sides [string range $word 1 end] }
            default {
                if {$value eq "" && [string is double -strict $word]} {
                    set value $word
                } else {
                    lappend rest $word
                }
            }
        }
    }
    if {$reference eq ""} {
        return [list [list $arguments ""]]
    }
    if {[llength $sides] == 0} {
        set sides {max min}
    }
    lassign [arrival $clock $reference] early late
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} {
        error "$clock has [llength $sources] source pins, and its port delays need exactly one"
    }
    lassign [arrival $clock [lindex $sources 0]] source_early source_late
    set lines {}
    foreach side $sides {
        set kind [expr {$side eq "max" ? "late" : "early"}]
        set offset [expr {$side eq "max" ? $source_late : $source_early}]
        set at [expr {($side eq "max" ? $late : $early) - $offset}]
        set sign [expr {$name eq "set_input_delay" ? "+" : "-"}]
        set number [expr {$name eq "set_input_delay" ? $value + $at : $value - $at}]
        set note [format "budget %s %s %s arrival %.4f" $value $sign $kind $at]
        if {$offset != 0} {
            append note " from the source pin of $clock"
        }
        set ports [lindex $rest end]
        lappend lines [list [concat [lrange $rest 0 end-1] -$side [format %.4f $number] [list $ports]] $note]
        lappend ::write_sdc::arrivals [list $clock [get_full_name $reference] $early $late $offset \
            $name $side $value [format %.4f $number] [ports_text $ports]]
    }
    return $lines
}

proc write_sdc::command_text {name arguments} {
    set words [list $name]
    foreach word $arguments {
        lappend words [word_text $word]
    }
    join $words
}

proc write_sdc::write {path mode corner stage} {
    variable records
    variable top
    set handle [open $path w]
    puts $handle "# tiree_gwi, $mode mode at $corner, written by scripts/write_sdc.tcl from\
        [string map [list "[pwd]/" ""] $top] on layout $stage"
    puts $handle "# Port delays are numbers for this corner: the budget plus (inputs) or less (outputs)\
        the clock's arrival at the register nearest its mean."
    set seen {}
    foreach record $records {
        lassign $record name file line arguments
        set from [expr {[dict exists $seen $file] ? [dict get $seen $file] + 1 : 1}]
        set notes [comments $file $from $line]
        if {[llength $notes] > 0} {
            puts $handle ""
            puts $handle [join $notes \n]
        }
        dict set seen $file $line
        foreach item [resolve $name $arguments] {
            lassign $item resolved note
            set text [command_text $name $resolved]
            if {$note ne ""} {
                append text " ;# $note"
            }
            puts $handle $text
        }
    }
    puts $handle ""
    puts $handle "# routed layout"
    puts $handle {set_propagated_clock [all_clocks]}
    close $handle
}

# the figures that both sessions print
proc write_sdc::summary {label} {
    puts [format "summary %s worst_setup %.4f" $label [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts [format "summary %s worst_hold %.4f" $label [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts [format "summary %s tns_setup %.4f" $label [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    foreach port [concat [all_inputs] [all_outputs]] {
        set slacks {}
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            lappend slacks [expr {[string is double -strict $slack] ? [format %.4f $slack] : $slack}]
        }
        puts "summary $label port [get_full_name $port] setup [lindex $slacks 0] hold [lindex $slacks 1]"
    }
    with_output_to_variable text {check_setup -verbose}
    set problems [llength [lsearch -all -inline -not [split [string trim $text] \n] {}]]
    puts "summary $label check_setup_lines $problems"
    foreach limit {slew capacitance} {
        puts "summary $label max_${limit}_violations [sta::max_${limit}_violation_count]"
    }

    # the timer's own account of the constraints, for a line-by-line comparison
    write_sdc -no_timestamp $::env(SDC_DUMP)
}

if {[info exists ::env(SDC_READ)]} {
    puts "read begin $::env(SDC_READ)"
    read_sdc $::env(SDC_READ)
    puts "read end"
    write_sdc::summary written
    exit 0
}

set write_sdc::top [file normalize $::env(SDC_PROJECT)]
set write_sdc::arrivals {}
set ::clock_tree_built 1
set present {}
foreach name $write_sdc::commands {
    if {[info commands ::$name] ne ""} {
        lappend present $name
    }
}
set write_sdc::commands $present
foreach name $write_sdc::commands {
    rename ::$name ::write_sdc_original_$name
    interp alias {} ::$name {} ::write_sdc::record $name
}
rename ::source ::write_sdc_original_source
interp alias {} ::source {} ::write_sdc::follow_source

read_sdc $write_sdc::top

interp alias {} ::source {}
rename ::write_sdc_original_source ::source
foreach name $write_sdc::commands {
    interp alias {} ::$name {}
    rename ::write_sdc_original_$name ::$name
}
write_sdc::check_files
set_propagated_clock [all_clocks]

write_sdc::write $::env(SDC_OUT) $::env(SDC_MODE) $corner $::env(SDC_STAGE)
foreach item $write_sdc::arrivals {
    lassign $item clock reference early late offset name side budget number ports
    puts [format "arrival %s %s %s early %.4f late %.4f source %.4f %s %s budget %s resolved %s ports %s" \
        $::env(SDC_MODE) $corner $clock $early $late $offset $name $side $budget $number $ports]
    puts "reference $::env(SDC_MODE) $corner $clock $reference"
}
foreach name [lsort -unique [lmap item $write_sdc::arrivals { lindex $item 0 }]] {
    if {[catch {mean_clock_arrival $name} mean]} {
        error "no mean arrival of $name: $mean"
    }
    puts [format "mean %s %s %s %.4f" $::env(SDC_MODE) $corner $name $mean]
}
write_sdc::summary project
