source $::env(FLOW_DIR)/settings.tcl
load_design 4_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set tree_roots {u_clocks.u_core_mux.u_select core u_clocks.u_acq_test_mux.u_mux acq}
set async_ports {rate_sel rst_core_n rst_acq_n}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# tree and edge of a clock pin, walked back through buffers, inverters and gates to a test multiplexer
proc clock_tree_of {iterm} {
    global tree_roots
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[dict exists $tree_roots [$inst getName]]} {
            return [list [dict get $tree_roots [$inst getName]] $inverted]
        }
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?inv} $master]} {
            set inverted [expr {!$inverted}]
        }
        set through [$inst findITerm CLK]
        if {$through eq "NULL"} {
            set through [$inst findITerm A]
        }
        if {$through eq "NULL"} {
            break
        }
        set net [$through getNet]
    }
    return [list none 0]
}

# registers and asynchronous ports that reach a D pin through at most a few gates
proc data_sources {iterm depth} {
    global async_ports
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set sources {}
    foreach bterm [$net getBTerms] {
        if {[lsearch -exact $async_ports [$bterm getName]] >= 0} {
            lappend sources port
        }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return $sources
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
        return [concat $sources [list $inst]]
    }
    if {$depth > 0} {
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set sources [concat $sources [data_sources $input [expr {$depth - 1}]]]
            }
        }
    }
    return $sources
}

# scan registers by tree
set flops {core {} acq {}}
set flop_tree {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [clock_tree_of [$inst findITerm CLK]] tree inverted
    if {$tree eq "none"} {
        error "scan stitch: [$inst getName] is on neither clock tree"
    }
    if {[regexp {df[a-z]*n_} [[$inst getMaster] getName]]} {
        set inverted [expr {!$inverted}]
    }
    lassign [$inst getLocation] x y
    dict lappend flops $tree [list $inst $x $y $inverted]
    dict set flop_tree $inst $tree
}

# A register whose data or reset comes from the other tree or from an asynchronous port is
# taken for a synchronizer's first stage. No chain ends on one, so that scan_out is no crossing.
# A level whose later repair can take gates out of such a path looks deeper
# (scan_source_depth).
proc first_stage {inst tree} {
    global flop_tree scan_source_depth
    set depth [expr {[info exists scan_source_depth] ? $scan_source_depth : 3}]
    set sources {}
    foreach pin {D RESET_B SET_B} {
        if {[$inst findITerm $pin] ne "NULL"} {
            set sources [concat $sources [data_sources [$inst findITerm $pin] $depth]]
        }
    }
    foreach source $sources {
        if {$source eq "port"} {
            return 1
        }
        if {[dict exists $flop_tree $source] && [dict get $flop_tree $source] ne $tree} {
            return 1
        }
    }
    return 0
}

# order along horizontal strips, alternating direction, with falling-edge registers first
proc serpentine {entries strip} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y inverted
        set band [expr {$y / $strip}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list [expr {!$inverted}] $band $along $inst]
    }
    set ordered [lsort -integer -index 2 $keyed]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set result {}
    foreach item $ordered {
        lappend result [lindex $item 3]
    }
    return $result
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc q_net {inst} {
    global block
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# The tie or buffer that holds scan_out low gives way to the chain's last register.
proc drive_scan_out {index net} {
    global block db
    set out_net [port_net scan_out\[$index\]]
    set driver [driver_of $out_net]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL" && [[$driver getInst] findITerm X] ne "NULL"} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $net
        return
    }
    if {$driver ne "NULL"} {
        $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] scan_out_buffer_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    set pin [[$block findBTerm scan_out\[$index\]] getBBox]
    $buffer setLocation [$pin xMin] [expr {[$pin yMax] + 5000}]
    $buffer setPlacementStatus PLACED
}

set strip [expr {round(40.0 * [$block getDbUnitsPerMicron])}]
set chain 0
set summary {}
foreach {tree count} [list core $scan_chains_core acq $scan_chains_acq] {
    set ordered [serpentine [dict get $flops $tree] $strip]
    set total [llength $ordered]
    if {$total < $count} {
        error "scan stitch: $total registers on the $tree tree for $count chains"
    }
    for {set part 0} {$part < $count} {incr part} {
        set members [lrange $ordered [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
        set last [expr {[llength $members] - 1}]
        while {$last > 0 && [first_stage [lindex $members $last] $tree]} {
            incr last -1
        }
        if {$last < [llength $members] - 1} {
            set tail [lindex $members $last]
            set members [concat [lreplace $members $last $last] [list $tail]]
        }
        if {[first_stage [lindex $members end] $tree]} {
            error "scan stitch: chain $chain can end only on a synchronizer"
        }
        set previous [port_net scan_in\[$chain\]]
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set previous [q_net $inst]
        }
        drive_scan_out $chain $previous
        lappend summary [format "chain %d: %s tree, %d registers, ends on %s" \
            $chain $tree [llength $members] [[lindex $members end] getName]]
        incr chain
    }
}

# ties left with nothing to drive
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"
                && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

set fh [open $reports/scan_chains.rpt w]
puts $fh [join $summary \n]
close $fh
puts [join $summary \n]

save_stage 5_scan_stitch
