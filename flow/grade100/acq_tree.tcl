set acq_root [[[$block findInst u_clocks.u_acq_test_mux.u_mux] findITerm X] getNet]

# The clock cells are released meanwhile, because no buffer can be put ahead of a pin of a
# cell under set_dont_touch.
unset_dont_touch $clock_cells

# band boxes and sinks
# Each load of the multiplexer's net belongs to the band box that holds it, or else to the
# nearest one.
set boxes {}
foreach side {in out} {
    set region [$block findRegion acq_band_$side]
    if {$region eq "NULL"} {
        error "acq tree: no region acq_band_$side"
    }
    set box [lindex [$region getBoundaries] 0]
    dict set boxes $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set outside 0
set loads {in {} out {}}
foreach iterm [$acq_root getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    dict for {side area} $boxes {
        lassign $area x0 y0 x1 y1
        set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $side
            set best_distance $distance
        }
    }
    if {$best_distance > 0} {
        incr outside
    }
    dict lappend loads $best [list $iterm $x $y]
}
puts "acq tree: [llength [dict get $loads in]] loads in the in box, [llength [dict get $loads out]] in the out box, $outside outside both"

# taps
# The gates hang on the spine itself, since each starts a tree of its own. The registers that
# no gate drives are taken in each box from south to north in groups of equal size, one for
# every acq_tap_loads of them, and each group hangs on a tap at the spine, level with its
# middle register. A tap is a delay cell, which stands for the gate that the other registers
# sit behind.
set spine_x [expr {([lindex [dict get $boxes in] 0] + [lindex [dict get $boxes in] 2]) / 2}]
set taps {}
set gate_pins {}
set index 0
dict for {side members} $loads {
    set registers {}
    foreach member $members {
        set iterm [lindex $member 0]
        if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
            lappend gate_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        } else {
            lappend registers $member
        }
    }
    set count [expr {max(1, int(ceil([llength $registers] / double($acq_tap_loads))))}]
    set size [expr {int(ceil([llength $registers] / double($count)))}]
    set registers [lsort -integer -index 2 $registers]
    for {set first 0} {$first < [llength $registers]} {incr first $size} {
        set members [lrange $registers $first [expr {$first + $size - 1}]]
        set pins [lmap member $members {get_pins [[[lindex $member 0] getInst] getName]/[[[lindex $member 0] getMTerm] getName]}]
        set y [lindex $members [expr {[llength $members] / 2}] 2]
        set tap [insert_buffer -buffer_cell $acq_register_tap_cell -load_pins $pins \
            -location [list [expr {$spine_x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name acq_tap_$index -net_name acq_tap_$index]
        lappend taps [get_full_name $tap]
        incr index
    }
    puts "acq tree: $side box, [llength $registers] registers on $count taps, [expr {[llength [dict get $loads $side]] - [llength $registers]}] gates"
}

# Puts a cell of the given master at x y (dbu) ahead of the given load pins: the loads move
# to a net of its own, and the cell's input takes their net. Inverters are allowed, so odb
# makes the cell rather than insert_buffer.
proc drive_loads {master name x y loads} {
    global block acq_root
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach pin $loads {
        set iterm [$block findITerm [get_full_name $pin]]
        $iterm disconnect
        $iterm connect $net
    }
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    [$cell findITerm A] connect $acq_root
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    return $cell
}

# trunk and spine
# The trunk runs west from the multiplexer along its row to the spine and north up the band
# to the junction in the middle of the in box, which holds most of the registers. Its first buffer stands beside the multiplexer,
# which cannot drive a long wire at a sharp edge, and the others at equal spacing from there.
# The last of them stands at the junction and drives the spine, which reaches every tap.
set mux_box [[$block findInst u_clocks.u_acq_test_mux.u_mux] getBBox]
set mux_x [expr {([$mux_box xMin] + [$mux_box xMax]) / 2}]
set mux_y [expr {[$mux_box yMax] + round(3.0 * $dbu)}]
set junction_y [expr {([lindex [dict get $boxes in] 1] + [lindex [dict get $boxes in] 3]) / 2}]
set length [expr {abs($mux_x - $spine_x) + abs($junction_y - $mux_y)}]
set loads_next [concat [lmap tap $taps {get_pins $tap/A}] $gate_pins]
set inverters [expr {[string match *inv* $acq_trunk_cell] ? $acq_trunk_stages : 0}]
foreach master $acq_root_delay {
    incr inverters [string match *inv* $master]
}
if {$inverters % 2} {
    error "acq tree: an odd number of inverters in the trunk and root delay inverts the clock"
}
set trunk_cells {}
for {set stage [expr {$acq_trunk_stages - 1}]} {$stage >= 0} {incr stage -1} {
    set walked [expr {$length * $stage / double($acq_trunk_stages - 1)}]
    set leg [expr {abs($mux_x - $spine_x)}]
    if {$walked <= $leg} {
        set x [expr {$mux_x + ($spine_x < $mux_x ? -1 : 1) * $walked}]
        set y $mux_y
    } else {
        set x $spine_x
        set y [expr {$mux_y + ($junction_y > $mux_y ? 1 : -1) * ($walked - $leg)}]
    }
    set cell [drive_loads $acq_trunk_cell acq_trunk_$stage $x $y $loads_next]
    lappend trunk_cells [$cell getName]
    set loads_next [list [get_pins [$cell getName]/A]]
}

# root delay
# The cells of acq_root_delay stand beside the multiplexer ahead of the trunk. They set the
# tree's arrival, which the chip's clk_acq tree is balanced to, and were chosen for their
# delay at the slow, typical and fast corners together.
set root_delay {}
foreach master [lreverse $acq_root_delay] {
    set index [llength $root_delay]
    set cell [drive_loads $master acq_root_delay_$index $mux_x [expr {$mux_y + round(3.0 * ($index + 1) * $dbu)}] $loads_next]
    lappend root_delay [$cell getName]
    set loads_next [list [get_pins [$cell getName]/A]]
}
lappend trunk_cells {*}$root_delay
puts [format "acq tree: %d root delay cells, trunk of %d %s over %.0f um, %d taps of %s" [llength $root_delay] \
    $acq_trunk_stages $acq_trunk_cell [expr {$length / double($dbu)}] [llength $taps] $acq_register_tap_cell]
detailed_placement

# clusters
# The builder makes only the local trees under the gates and the taps, from the one cell type
# of the settings. Repair may neither resize nor buffer any cell of the tree afterwards.
set cluster_nets [concat $acq_gate_nets [lmap tap $taps {get_full_name [get_nets -of_objects [get_pins $tap/X]]}]]
clock_tree_synthesis -max_skew $tree_skew -no_gate_clones -clk_nets $cluster_nets -buf_list $acq_cluster_cell \
    -root_buf $acq_cluster_cell -tree_buf $acq_cluster_cell -sink_clustering_buffer $acq_cluster_cell \
    -sink_clustering_size $acq_cluster_size

# The builder puts the root buffer of a gate's tree in the middle of the leaves, up to 130 um
# from the gate, so that the gate's weak output drove the longest net of the branch, and a
# detour of that net by the router moved the branch by 0.12 ns (the clk_acq skew went from
# 0.42 to 0.53 ns between two routes of one placement). The root buffer now stands beside
# its gate, and the clkbuf_16 drives the wire to the leaves.
set moved 0
foreach name $acq_gate_nets {
    set net [$block findNet $name]
    set gate [[$net getFirstOutput] getInst]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getName] ne $acq_cluster_cell} {
        continue
    }
    set box [$gate getBBox]
    [lindex $loads 0] setLocation [$box xMin] [$box yMax]
    [lindex $loads 0] setPlacementStatus PLACED
    incr moved
}
detailed_placement
puts "acq tree: $moved root buffers of gate trees moved beside their gates"

set acq_cells {}
set acq_nets {}
set queue [list $acq_root]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend acq_nets [$net getName]
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s[0-9]+)_|dlclkp} [[$inst getMaster] getName]]} {
            continue
        }
        if {![string match *dlclkp* [[$inst getMaster] getName]]} {
            lappend acq_cells [$inst getName]
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
set_dont_touch [get_cells $acq_cells]
set_dont_touch [get_nets $acq_nets]
set_dont_touch $clock_cells
puts "acq tree: [llength $acq_cells] cells on [llength $acq_nets] nets kept as built"
