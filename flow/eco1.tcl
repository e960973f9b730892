source $::env(FLOW_DIR)/settings.tcl

define_corners slow fast
foreach lib [concat $::env(SLOW_LIB) [glob $::env(MACRO_VIEWS)/*.lib]] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB) [glob $::env(MACRO_VIEWS)/*.lib]] {
    read_liberty -corner fast $lib
}
read_db $::env(ECO1_BASE)
read_timing_setup
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set_placement_padding -masters $tie_master -left 1 -right 1
remove_fillers
global_route -start_incremental

# registers of the base by their RTL name
proc rtl_name {name} {
    return [regsub {\$.*$} [string map {\\[ [ \\] ]} $name] {}]
}

set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} {
        dict set registers [rtl_name [$inst getName]] $inst
    }
}

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Clock and scan enable nets are kept from repair, so they are opened for the one connection.
proc attach {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

proc find_register {key} {
    global registers
    if {![dict exists $registers $key]} {
        error "eco: no register $key in the base"
    }
    return [dict get $registers $key]
}

proc pin_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# nets of the patched netlist, created once; each takes the unit prefix of its name
set new_nets {}
set net_count 0
proc new_net {name} {
    global new_nets net_count block
    if {![dict exists $new_nets $name]} {
        set unit [expr {[regexp {^(u_[a-z0-9_]+)\.} $name -> prefix] ? "$prefix." : ""}]
        dict set new_nets $name [odb::dbNet_create $block "${unit}eco1_net_[incr net_count]"]
    }
    return [dict get $new_nets $name]
}

proc reference_net {words} {
    global block
    switch -- [lindex $words 0] {
        new { return [new_net [lindex $words 1]] }
        register { return [pin_net [find_register [lindex $words 1]] [lindex $words 2]] }
        port { return [[$block findBTerm [lindex $words 1]] getNet] }
        pin {
            set inst [$block findInst [db_name [lindex $words 1]]]
            if {$inst eq "NULL"} {
                error "eco: no instance [lindex $words 1]"
            }
            return [pin_net $inst [lindex $words 2]]
        }
        default { error "eco: cannot connect to $words" }
    }
}

# plan of the change
# The plan comes from both synthesized netlists: the added registers, the changed ones and
# the combinational cells of their fan-in cones, with every cone input named by the base
# register, port or macro pin that drives it.
set plan [split [string trim [read [open $::env(ECO1_PLAN)]]] \n]
set added_cells {}
set added_registers {}
set changed_registers {}
set touched {}
set cone_cells 0

foreach line $plan {
    if {[string match "#*" $line]} {
        puts $line
        continue
    }
    set words [lrange $line 0 end]
    switch -- [lindex $words 0] {
        cell {
            lassign $words - name master
            set unit [expr {[regexp {^(u_[a-z0-9_]+)\.} $name -> prefix] ? "$prefix." : ""}]
            set inst [odb::dbInst_create $block [$db findMaster $master] "${unit}eco1_cell_[incr cone_cells]"]
            dict set added_cells $name $inst
        }
        register_added {
            lassign $words - name master sibling
            regexp {^sky130_fd_sc_hd__(.*)$} $master -> base
            set scan_master [$db findMaster sky130_fd_sc_hd__s$base]
            if {$scan_master eq "NULL"} {
                error "eco: no scan twin of $master"
            }
            set inst [odb::dbInst_create $block $scan_master [db_name $name]]
            dict set added_cells $name $inst
            set candidates {}
            foreach key $sibling {
                lappend candidates [find_register $key]
            }
            dict set added_registers $name [list $inst $candidates]
        }
        register_changed {
            lassign $words - key master pins
            dict set changed_registers $key [find_register $key]
        }
        connect {
            lassign $words - name pin
            set inst [dict get $added_cells $name]
            attach [$inst findITerm $pin] [reference_net [lrange $words 3 end]]
        }
        connect_register {
            lassign $words - key pin
            set iterm [[find_register $key] findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
                $iterm disconnect
                lappend swept_candidates $old
            }
            attach $iterm [reference_net [lrange $words 3 end]]
        }
        default {
            error "eco: unknown plan line $line"
        }
    }
}

# dead gates
# A net that lost its last load takes its driver with it, back to the registers.
set removed_cells {}
set queue [expr {[info exists swept_candidates] ? $swept_candidates : {}}]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && ![$input isSpecial] && [$iterm isInputSignal]} {
            dict set touched [$input getName] 1
            lappend queue $input
        }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# placement
# Each new cell starts at the centre of the placed cells on its nets, found in rounds so that
# cells deep in a cone follow their neighbours; the legalizer then moves only the new cells.
proc centre_of {inst placed} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
                continue
            }
            lassign [dict get $placed [$neighbour getName]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set new_insts [dict values $added_cells]
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_insts {
        set centre [centre_of $inst $placed]
        if {[llength $centre]} {
            dict set placed [$inst getName] $centre
        }
    }
}
# A cone input from a register of the base may take any net of that register's buffer tree.
# Each is moved to the copy whose driver lies nearest the new cell, because the register
# itself can be far across the die.
proc buffer_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && [lsearch -exact $copies $output] < 0 && ![$output isSpecial]} {
                lappend copies $output
            }
        }
    }
    return $copies
}

proc nearest_copies {} {
    global new_insts new_nets placed
    set new_net_list [dict values $new_nets]
    set moved 0
    foreach inst $new_insts {
        if {![dict exists $placed [$inst getName]]} {
            continue
        }
        lassign [dict get $placed [$inst getName]] x y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [lsearch -exact $new_net_list $net] >= 0
                    || [$net getSigType] eq "CLOCK" || [$net isSpecial]} {
                continue
            }
            set best $net
            set best_distance {}
            foreach copy [buffer_copies $net] {
                set driver [driver_of $copy]
                if {$driver eq "NULL"} {
                    continue
                }
                set box [[$driver getInst] getBBox]
                set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
                if {$best_distance eq "" || $gap < $best_distance} {
                    set best $copy
                    set best_distance $gap
                }
            }
            if {$best ne $net} {
                $iterm disconnect
                attach $iterm $best
                incr moved
            }
        }
    }
    return $moved
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

for {set pass 0} {$pass < 2} {incr pass} {
    puts "eco: [nearest_copies] cone inputs moved to a nearer copy of their net"
    for {set round 0} {$round < 4} {incr round} {
        foreach inst $new_insts {
            set centre [centre_of $inst $placed]
            if {[llength $centre]} {
                dict set placed [$inst getName] $centre
            }
        }
    }
}

foreach inst $new_insts {
    if {![dict exists $placed [$inst getName]]} {
        error "eco: no placed neighbour for [$inst getName]"
    }
    lassign [dict get $placed [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# scan
# A new register joins the shortest chain of its clock tree that passes within
# eco_scan_distance of it, between the two adjacent registers nearest to it. A chain takes at
# most two new registers.
proc scan_source {inst} {
    set net [[$inst findITerm SCD] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[string match "scan_in*" [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set source [$driver getInst]
        if {[$source findITerm SCD] ne "NULL"} {
            return [list register $source]
        }
        set through [$source findITerm A]
        if {$through eq "NULL"} {
            return {}
        }
        set net [$through getNet]
    }
    return {}
}

proc scan_chains {} {
    global block new_insts
    set next {}
    set heads {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [lsearch -exact $new_insts $inst] >= 0} {
            continue
        }
        set source [scan_source $inst]
        if {[lindex $source 0] eq "port"} {
            regexp {\[([0-9]+)\]} [lindex $source 1] -> index
            dict set heads $index $inst
        } elseif {[lindex $source 0] eq "register"} {
            dict set next [lindex $source 1] $inst
        }
    }
    set chains {}
    foreach index [lsort -integer [dict keys $heads]] {
        set members [list [dict get $heads $index]]
        while {[dict exists $next [lindex $members end]]} {
            lappend members [dict get $next [lindex $members end]]
        }
        dict set chains $index $members
    }
    return $chains
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# clock, reset and scan enable of an added register
# Each takes the nets of a base register that the patched netlist clocks and resets from the
# same nets, so the new register sits on the same gate and leaf of the tree. Of those, the
# nearest gives its leaf net, so that the clock wire stays short.
dict for {name pair} $added_registers {
    lassign $pair inst candidates
    set sibling {}
    foreach candidate $candidates {
        if {$sibling eq "" || [distance $inst $candidate] < [distance $inst $sibling]} {
            set sibling $candidate
        }
    }
    dict set added_registers $name [list $inst $sibling]
    foreach pin {CLK RESET_B SET_B SCE} {
        if {[$inst findITerm $pin] eq "NULL"} {
            continue
        }
        set iterm [$sibling findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: sibling [$sibling getName] of $name has no net on $pin"
        }
        attach [$inst findITerm $pin] [$iterm getNet]
        dict set touched [[$iterm getNet] getName] 1
    }
}

set chains [scan_chains]
set tree_of_chain {}
foreach index [dict keys $chains] {
    dict set tree_of_chain $index [expr {$index < $scan_chains_core ? "core" : "acq"}]
}
set eco_scan_distance 150
set reach [expr {round($eco_scan_distance * $micron)}]
set joined {}
set grown {}
foreach index [dict keys $chains] {
    dict set grown $index 0
}
dict for {name pair} $added_registers {
    lassign $pair inst sibling
    set tree {}
    dict for {index members} $chains {
        if {[lsearch -exact $members $sibling] >= 0} {
            set tree [dict get $tree_of_chain $index]
        }
    }
    if {$tree eq ""} {
        error "eco: sibling [$sibling getName] of $name is on no chain"
    }
    set best {}
    dict for {index members} $chains {
        if {[dict get $tree_of_chain $index] ne $tree || [dict get $grown $index] >= 2} {
            continue
        }
        for {set position 1} {$position < [llength $members]} {incr position} {
            set before [lindex $members [expr {$position - 1}]]
            set after [lindex $members $position]
            if {[distance $inst $before] > $reach && [distance $inst $after] > $reach} {
                continue
            }
            set cost [list [llength $members] [expr {[distance $inst $before] + [distance $inst $after]}]]
            if {$best eq "" || [lindex $cost 0] < [lindex $best 0]
                    || ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
                set best [concat $cost [list $index $position]]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no chain of the $tree tree passes within $eco_scan_distance um of $name"
    }
    lassign $best length cost index position
    set members [dict get $chains $index]
    set after [lindex $members $position]
    set scan_in [[$after findITerm SCD] getNet]
    [$after findITerm SCD] disconnect
    attach [$inst findITerm SCD] $scan_in
    attach [$after findITerm SCD] [pin_net $inst Q]
    dict set touched [$scan_in getName] 1
    dict set chains $index [linsert $members $position $inst]
    dict incr grown $index
    lappend joined [format "eco scan: %s joins chain %d after %s, %d registers now; next %s" \
        $name $index [[lindex $members [expr {$position - 1}]] getName] [expr {$length + 1}] [$after getName]]
}
puts [join $joined \n]

# chain report of the level, in the form of the stitch stage's
set fh [open $reports/scan_chains.rpt w]
dict for {index members} $chains {
    puts $fh [format "chain %d: %s tree, %d registers, ends on %s" \
        $index [dict get $tree_of_chain $index] [llength $members] [[lindex $members end] getName]]
}
close $fh

# legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# repair
# A cone input can sit far from its register's nearest buffer, so the nets of the new cells
# get slew and capacitance repair. Every other cell and net of the base is kept from it, since
# the base is within its limits and placement estimates would only disturb it.
set before_repair [llength [$block getInsts]]
set repaired_nets {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [[$iterm getNet] getSigType] ne "CLOCK"} {
            dict set repaired_nets [[$iterm getNet] getName] 1
        }
    }
}
set kept_insts {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept_insts $inst
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {![dict exists $repaired_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
source $platform/setRC.tcl
estimate_parasitics -placement
repair_design
foreach inst $kept_insts {
    $inst setDoNotTouch 0
}
foreach net $kept_nets {
    if {[$block findNet [$net getName]] ne "NULL"} {
        $net setDoNotTouch 0
    }
}
set repair_cells [expr {[llength [$block getInsts]] - $before_repair}]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $locked $inst] < 0 && [lsearch -exact $new_insts $inst] < 0} {
        lappend new_insts $inst
    }
}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
puts "eco: $repair_cells repair cells"
global_connect

# nets to reroute: every net of a new cell and every net whose pins changed
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# report of the change
set fh [open $reports/11_0_eco1_change.rpt w]
puts $fh "cone cells copied $cone_cells"
puts $fh "registers added [dict size $added_registers]"
puts $fh "registers changed [dict size $changed_registers]"
puts $fh "repair cells $repair_cells"
puts $fh "cells removed [llength $removed_cells]"
puts $fh "nets rerouted [dict size $touched]"
foreach name [dict keys $added_registers] {
    puts $fh "added register $name"
}
dict for {name inst} $changed_registers {
    puts $fh "changed register [$inst getName]"
}
foreach name $removed_cells {
    puts $fh "removed cell $name"
}
foreach line $joined {
    puts $fh $line
}
close $fh
puts "eco: $cone_cells cone cells, [dict size $added_registers] registers added, [dict size $changed_registers] changed, [llength $removed_cells] cells removed, [dict size $touched] nets to reroute"

# route
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
set diode_master sky130_fd_sc_hd__diode_2
detailed_route -output_drc $reports/11_1_eco1_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top

for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $diode_master -ratio_margin 30
    detailed_route -output_drc $reports/11_1_eco1_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
}
check_antennas -report_file $reports/11_1_eco1_antenna.rpt

save_stage 11_1_eco1_route
