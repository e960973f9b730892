source $::env(FLOW_DIR)/settings.tcl

# Hold is repaired at the fast corner as well as the slow one, so this session loads two
# corners where load_design reads one.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB) [glob $::env(MACRO_VIEWS)/*.lib]] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB) [glob $::env(MACRO_VIEWS)/*.lib]] {
    read_liberty -corner fast $lib
}
read_db $results/6_detail_place.odb
read_timing_setup

set_placement_padding -masters $tie_master -left 1 -right 1

# The constraints and the interface name these cells and their sizes, so the tree builder
# and the repair must neither resize nor copy them.
set clock_cells [get_cells {u_clocks.u_core_mux.u_gate_hi u_clocks.u_core_mux.u_gate_lo
    u_clocks.u_core_mux.u_gate_test u_clocks.u_core_mux.u_select u_clocks.u_acq_test_mux.u_mux *.u_icg}]
set_dont_touch $clock_cells

# test_mode buffer
# The test_mode net reaches the multiplexer's gates beside the pins and the reset
# synchronizers far from them. Repair cannot put a buffer ahead of a pin of a cell under
# set_dont_touch, so the net's other loads get a buffer of their own beside its driver: the
# routed net came out at 1.06 ns against the 0.5 ns limit.
set block [ord::get_db_block]
set net [[[$block findInst u_clocks.u_core_mux.u_gate_hi] findITerm A_N] getNet]
# Synthesis may leave the pin driving the net with no buffer, and the pin is then the driver.
if {[$net getFirstOutput] ne "NULL"} {
    set box [[[$net getFirstOutput] getInst] getBBox]
} else {
    set box [[lindex [$net getBTerms] 0] getBBox]
}
set far {}
foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal] || [string match u_clocks.u_core_mux.u_gate_* $name] || $name eq "u_clocks.u_acq_test_mux.u_mux"} {
        continue
    }
    lappend far [get_pins $name/[[$iterm getMTerm] getName]]
}
if {[llength $far]} {
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $far \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 3.0}]] \
        -buffer_name test_mode_buffer -net_name test_mode_buffered
    set_dont_touch [get_cells test_mode_buffer*]
}

# scan enable tree
# scan_en and test_mode are under case analysis in the functional constraints, and repair
# leaves such nets unbuffered unless told otherwise.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# clock gate placement
# The placer keeps each gate beside the register that enables it, up to 1.4 mm from its
# registers. Each gate inside a unit is moved to the middle of its registers, and each
# memory port gate beside the clock pin it drives, so that no branch doubles back. The unit
# gates go to the root further down.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set core [$block getCoreArea]
set halo_x [expr {round(([lindex $macro_halo 0] + 2) * $dbu)}]
set halo_y [expr {round(([lindex $macro_halo 1] + 2) * $dbu)}]
foreach gate [get_cells -hierarchical *u_icg] {
    if {[string match u_cg_*.u_icg [get_full_name $gate]]} {
        continue
    }
    set inst [$block findInst [get_full_name $gate]]
    set net [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

    # a point inside a macro goes to its nearest edge, beyond the row cut
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $halo_x && $x < $x1 + $halo_x && $y > $y0 - $halo_y && $y < $y1 + $halo_y} {
            set moves [list [list [expr {$x - $x0 + $halo_x}] [expr {$x0 - $halo_x}] $y] \
                [list [expr {$x1 + $halo_x - $x}] [expr {$x1 + $halo_x}] $y] \
                [list [expr {$y - $y0 + $halo_y}] $x [expr {$y0 - $halo_y}]] \
                [list [expr {$y1 + $halo_y - $y}] $x [expr {$y1 + $halo_y}]]]
            set moves [lsort -integer -index 0 [lmap move $moves {
                lassign $move cost mx my
                if {$mx < [$core xMin] || $mx > [$core xMax] || $my < [$core yMin] || $my > [$core yMax]} {
                    continue
                }
                set move
            }]]
            lassign [lindex $moves 0] cost x y
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement

# tree roots
# Seen from clk_hi, clk_core lies behind the multiplexer's own registers, and the builder
# delays those registers by the whole clk_core tree. Each tree is therefore built from its
# own root, and the real clocks are restored afterwards. clk_hi and clk_lo get no tree,
# because their few registers sit at the pins and two buffers there add 0.2 ns to clk_core.
set core_period [get_property [get_clocks clk_core] period]
set acq_period [get_property [get_clocks clk_acq] period]
delete_generated_clock -all
delete_clock -all
create_clock -name core_tree -period $core_period [get_pins u_clocks.u_core_mux.u_select/Y]
create_clock -name acq_tree -period $acq_period [get_pins u_clocks.u_acq_test_mux.u_mux/X]
set_disable_timing [get_cells u_clocks.u_core_mux.u_select]

# clock taps
# Registers are gathered under one tap for each group of at most a given number in a tile.
proc split_group {members limit} {
    if {[llength $members] <= $limit} {
        return [list $members]
    }
    set sorted [lsort -integer -index 1 $members]
    set size [expr {int(ceil([llength $members] / ceil([llength $members] / double($limit))))}]
    set groups {}
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
        lappend groups [lrange $sorted $first [expr {$first + $size - 1}]]
    }
    return $groups
}

proc group_loads {net tile limit} {
    global core dbu
    set tiles {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [string match *dlclkp* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend tiles [list [expr {($x - [$core xMin]) / round([lindex $tile 0] * $dbu)}] \
            [expr {($y - [$core yMin]) / round([lindex $tile 1] * $dbu)}]] [list $iterm $x $y]
    }
    set groups {}
    foreach key [lsort [dict keys $tiles]] {
        lappend groups {*}[split_group [dict get $tiles $key] $limit]
    }
    return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
}

proc middle {members} {
    set count [llength $members]
    return [list [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / $count}]]
}

# unit gates at the root
# A unit gate copied to the far end of a trunk chain left that chain and its delay cells
# clocked at idle whatever the gate did. Each unit gate now stands beside the multiplexer,
# ahead of chains of its own, so that a closed gate stops its whole branch.
set root_inst [$block findInst u_clocks.u_core_mux.u_select]
set root_net [[$root_inst findITerm Y] getNet]
set root_box [$root_inst getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set root_y [expr {[$root_box yMax] + 5 * $dbu}]
set drivers [list $root_net]
set unit_gates [get_cells u_cg_*.u_icg]
set index 0
foreach gate $unit_gates {
    set inst [$block findInst [get_full_name $gate]]
    set offset [expr {round((12.0 * $index - 6.0 * [llength $unit_gates]) * $dbu)}]
    $inst setLocation [expr {$root_x + $offset}] [expr {$root_y + 15 * $dbu}]
    $inst setPlacementStatus PLACED
    lappend drivers [[$inst findITerm GCLK] getNet]
    incr index
}

# The registers on the root net and on each unit gate's net get their taps. Gates inside the
# units stay loads of their net.
set index 0
foreach net $drivers {
    if {$net eq $root_net} {
        set groups [group_loads $net $tap_tile $tap_limit]
    } else {
        set groups [group_loads $net $gated_tap_tile $gated_tap_limit]
    }
    foreach members $groups {
        lassign [middle $members] x y
        set tap [insert_buffer -buffer_cell $tap_cell \
            -load_pins [lmap member $members {get_pins [[[lindex $member 0] getInst] getName]/[[[lindex $member 0] getMTerm] getName]}] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name core_tap_$index -net_name core_tap_$index]
        incr index
    }
}
detailed_placement

# The enable nets now run to the root.
estimate_parasitics -placement
repair_design

set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]

# copies of the gates inside the units
# The builder gave 32 capture registers behind one gate a tree five levels deep, the latest
# branch of the whole clk_core tree. Each clk_core gate inside a unit is now copied, as the
# unit gates are, once for each group of its registers, and every copy takes its enable from
# the same net and scan_en on its test enable. Behind a unit gate each copy drives a group of
# at most gate_copy_limit registers in a gate_copy_tile directly from the middle of it, which
# keeps the clock pins within the sign-off's 150 ps slew at the typical corner. On the root
# net every copy takes a trunk chain of its own, clocked at idle, so the groups there are
# larger (root_gate_copy_limit) and each copy drives them through a tap beside it: with eight
# registers to a copy the idle share rose from 9.3 to 16.2%.
set core_nets [lmap net $drivers {$net getName}]
set acq_gate_nets {}
set index 0
foreach gate [get_cells -hierarchical *u_icg] {
    set name [get_full_name $gate]
    if {[string match u_cg_*.u_icg $name]} {
        continue
    }
    set inst [$block findInst $name]
    set net [[$inst findITerm GCLK] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    if {[lsearch -exact $core_nets [$clock_net getName]] < 0} {
        lappend acq_gate_nets [$net getName]
        continue
    }
    if {[llength [$net getITerms]] - 1 <= $gate_copy_limit} {
        continue
    }
    if {$clock_net eq $root_net} {
        set groups [group_loads $net $gated_tap_tile $root_gate_copy_limit]
    } else {
        set groups [group_loads $net $gate_copy_tile $gate_copy_limit]
    }
    set copy_index 0
    foreach members $groups {
        lassign [middle $members] x y
        if {$copy_index == 0} {
            set copy $inst
            set copy_net $net
        } else {
            set copy [odb::dbInst_create $block $gate_master [$inst getName]_$copy_index]
            set copy_net [odb::dbNet_create $block [$inst getName]_gclk_$copy_index]
            $copy_net setSigType CLOCK
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $copy_net
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        if {$clock_net eq $root_net && [llength $members] > $gate_copy_limit} {
            insert_buffer -buffer_cell $tap_cell \
                -load_pins [lmap member $members {get_pins [[[lindex $member 0] getInst] getName]/[[[lindex $member 0] getMTerm] getName]}] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 3.0}]] \
                -buffer_name core_tap_gate_$index -net_name core_tap_gate_$index
            incr index
        }
        incr copy_index
    }
}
detailed_placement

# leaf trees and the clk_acq tree
# The builder stops at a clock gate, so the clk_acq gates get their trees first and the tree
# above them is built with their latency in place. Every tap gets a leaf tree of its own in
# the same call, which keeps the register clock pins within the sign-off's 150 ps slew at the
# typical corner: driven by the taps alone, 324 of them were over. Built alone, the clk_acq
# tree planned skew for the data paths and came out 0.4 ns later.
set tree_skew 0.3
set acq_net [get_full_name [get_nets -of_objects [get_pins u_clocks.u_acq_test_mux.u_mux/X]]]
set tree_nets [list $acq_net]

# A level with a clk_acq tree by structure builds the whole tree, the gates' trees included, in
# a script of its own, so that its arrival follows from the trunk, spine and taps and not from
# the builder's choices.
if {[info exists acq_tree_script]} {
    source $acq_tree_script
    set tree_nets {}
} else {
    if {[llength $acq_gate_nets]} {
        clock_tree_synthesis -max_skew $tree_skew -no_gate_clones -clk_nets $acq_gate_nets
    }

    # A level that holds its clk_acq arrival to a released layout builds the clk_acq tree
    # alone, from inverters only and without regard to the data paths, since the builder's
    # choice between buffers and inverters moved the arrival by up to 0.8 ns between
    # netlists. The ECO round then brings the arrival to its aim.
    if {[info exists acq_tree_cells]} {
        clock_tree_synthesis -max_skew $tree_skew -no_gate_clones -no_timing -clk_nets [list $acq_net] \
            -buf_list $acq_tree_cells {*}$acq_tree_options
        set tree_nets {}
    }
}
foreach tap [get_cells -quiet core_tap_*] {
    lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $tap]/X]]]
}
clock_tree_synthesis -max_skew $tree_skew -no_gate_clones -clk_nets $tree_nets
report_cts -out_file $reports/7_cts.tree.rpt

# taps of one load
# The builder gives most small groups a tree of one root inverter, so that their tap drives
# that inverter alone and only adds a stage to the branch. Such a tap is taken out and the
# inverter joins the tap's driver net, where the trunk below reaches it. A tap that drives a
# lone register stays, since that register's clock pin would see the slew of a trunk stage,
# which is not held to the 150 ps that the sign-off allows at the typical corner.
set removed 0
foreach tap [get_cells -quiet core_tap_*] {
    set inst [$block findInst [get_full_name $tap]]
    set out [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$out getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set load [lindex $loads 0]
    if {![regexp {__(clk)?(inv|buf)_} [[[$load getInst] getMaster] getName]]} {
        continue
    }
    set in [[$inst findITerm A] getNet]
    $load disconnect
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    $load connect $in
    incr removed
}
puts "clock taps: $removed taps of one load taken out"

# clock trunk
# Every tap and gate on the root net or on a unit gate's net joins the group of the farthest
# one within trunk_radius, up to trunk_group_limit loads. Each group is reached by a chain of
# buf_16 from the multiplexer or the unit gate, north in the trunk channel, along the nearest
# band and on to the group, with one buffer for every trunk_spacing at most. Longer segments
# are faster, but at 1.8 mm their slew passed the 0.5 ns limit of the constraints and the
# router's repair put buffers into them. The clock cells are released meanwhile, because no
# buffer can be put ahead of a pin of a cell under set_dont_touch.
#
# The groups of one driver on one band and side share the start of their path. The stage
# length is that of the farthest group's chain, and one shared chain of such stages runs
# from the driver up the trunk channel to a cluster point: the first stage boundary at or
# past the band, but at least one stage short of the farthest group. The chain heads of the
# groups stand side by side there on the shared chain's last net, and each group's own chain
# goes on with stages of the same length, so that no group takes a stage more than the
# farthest one of its band and side, and none hangs behind a side buffer. Every chain head
# adds its input to the shared stage, so the groups within trunk_share_margin of the
# farthest path of the whole tree keep chains of their own from the driver, a cluster point
# holds at most trunk_cluster_limit heads, and the heads are trunk_cluster_head_cell: with
# six buf_16 heads (13 fF each) on 1,154 um, a shared stage came out at 0.505 ns of slew in
# extraction, over the 0.5 ns limit, where a clkbuf_16 takes 7.5 fF.
unset_dont_touch $clock_cells
foreach {name row column orientation} $macro_plan {
    set box [[$block findInst $name.u_macro] getBBox]
    dict lappend row_bottoms $row [$box yMin]
    dict lappend row_tops $row [$box yMax]
    dict lappend column_wests $column [$box xMin]
    dict lappend column_easts $column [$box xMax]
}
set spine_x [expr {([tcl::mathfunc::max {*}[dict get $column_easts 1]] + [tcl::mathfunc::min {*}[dict get $column_wests 2]]) / 2}]
set band_y [list [expr {([$core yMin] + [tcl::mathfunc::min {*}[dict get $row_bottoms 1]]) / 2}]]
foreach {lower upper} {1 2 2 3} {
    lappend band_y [expr {([tcl::mathfunc::max {*}[dict get $row_tops $lower]] + [tcl::mathfunc::min {*}[dict get $row_bottoms $upper]]) / 2}]
}
lappend band_y [expr {([tcl::mathfunc::max {*}[dict get $row_tops 3]] + [$core yMax]) / 2}]

set radius [expr {round($trunk_radius * $dbu)}]
# The farthest group's own chain is as long as one of its shared stages, but the quotient of
# the two can come out a hair above a whole number, which gave that group a second buffer and
# made it the latest branch of the tree. A level that sets trunk_stage_slack counts a rest
# within that many um of a whole number of stages as that number; at 0 the count is as in
# release 1.3.
set stage_slack [expr {([info exists trunk_stage_slack] ? $trunk_stage_slack : 0.0) * $dbu}]
set spacing [expr {double($trunk_spacing) * $dbu}]
set unit_gate_names [lmap gate $unit_gates {get_full_name $gate}]

proc nearest_band {y} {
    global band_y
    set band 0
    for {set candidate 1} {$candidate < [llength $band_y]} {incr candidate} {
        if {abs([lindex $band_y $candidate] - $y) < abs([lindex $band_y $band] - $y)} {
            set band $candidate
        }
    }
    return $band
}

# length of a path given as x y pairs, with right-angled legs between its points
proc path_length {path} {
    set length 0
    for {set i 0} {$i + 3 < [llength $path]} {incr i 2} {
        lassign [lrange $path $i [expr {$i + 3}]] x0 y0 x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# Puts count buffers along a path, the first at its start and one every length / count, the
# last driving the given pins. The first is head_cell where one is given. Returns the input
# pin of the first.
proc build_chain {pins path count name {head_cell ""}} {
    global trunk_cell dbu
    set length [path_length $path]
    for {set step [expr {$count - 1}]} {$step >= 0} {incr step -1} {
        set walked [expr {$length * $step / double($count)}]
        for {set i 0} {$i + 3 < [llength $path]} {incr i 2} {
            lassign [lrange $path $i [expr {$i + 3}]] x0 y0 x1 y1
            set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$walked <= $leg || $i + 4 >= [llength $path] - 1} {
                set fraction [expr {$leg > 0 ? min(1.0, $walked / $leg) : 0.0}]
                set node_x [expr {($x0 + ($x1 - $x0) * $fraction) / $dbu}]
                set node_y [expr {($y0 + ($y1 - $y0) * $fraction) / $dbu}]
                break
            }
            set walked [expr {$walked - $leg}]
        }
        set cell [expr {$step == 0 && $head_cell ne "" ? $head_cell : $trunk_cell}]
        set node [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $node_x $node_y] \
            -buffer_name ${name}_$step -net_name ${name}_$step]
        set pins [list [get_pins [get_full_name $node]/A]]
    }
    return [lindex $pins 0]
}

# groups of every driver, each as pins, middle, band, side and path length from the root
set groups_of {}
set farthest 0
foreach net $drivers {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [lsearch -exact $unit_gate_names [[$iterm getInst] getName]] >= 0} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend loads [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $x $y \
            [expr {abs($x - $root_x) + abs($y - $root_y)}]]
    }
    set loads [lsort -integer -decreasing -index 3 $loads]
    set groups {}
    while {[llength $loads]} {
        lassign [lindex $loads 0] seed seed_x seed_y
        set near {}
        foreach load $loads {
            lappend near [list [expr {abs([lindex $load 1] - $seed_x) + abs([lindex $load 2] - $seed_y)}] $load]
        }
        set members {}
        set rest {}
        foreach item [lsort -integer -index 0 $near] {
            lassign $item distance load
            if {$distance <= $radius && [llength $members] < $trunk_group_limit} {
                lappend members $load
            } else {
                lappend rest $load
            }
        }
        set loads [lsort -integer -decreasing -index 3 $rest]
        lassign [middle $members] x y
        set band [nearest_band $y]
        set level [lindex $band_y $band]
        set side [expr {$x < $spine_x ? "west" : "east"}]
        set length [expr {abs($level - $root_y) + abs($x - $spine_x) + abs($y - $level)}]
        set farthest [expr {max($farthest, $length)}]
        lappend groups [list [lmap member $members {lindex $member 0}] $x $y $band $side $length]
    }
    dict set groups_of [$net getName] $groups
}
set share_below [expr {$farthest - $trunk_share_margin * $dbu}]
puts [format "clock sharing: farthest path %.0f um, chains of their own above %.0f um" [expr {$farthest / $dbu}] \
    [expr {$share_below / $dbu}]]

set chain 0
set reach {}
set saved 0
foreach net $drivers {
    set driver [$net getFirstOutput]
    set first_chain $chain
    set heads {}
    set lengths {}
    set buckets {}
    foreach group [dict get $groups_of [$net getName]] {
        lassign $group pins x y band side length
        if {$length > $share_below} {
            dict lappend buckets [list own [dict size $buckets]] $group
        } else {
            dict lappend buckets [list $band $side] $group
        }
    }
    # Each band and side is served in chunks of at most trunk_cluster_limit groups, the
    # farthest first, since every chain head adds the input of a buf_16 to the shared stage.
    set chunks {}
    dict for {key groups} $buckets {
        set groups [lsort -real -decreasing -index 5 $groups]
        for {set first 0} {$first < [llength $groups]} {incr first $trunk_cluster_limit} {
            lappend chunks [list $key [lrange $groups $first [expr {$first + $trunk_cluster_limit - 1}]]]
        }
    }
    foreach item $chunks {
        lassign $item key groups
        set longest [lindex $groups 0 5]
        set count [expr {max(1, int(ceil($longest / $spacing)))}]
        set stage [expr {$longest / double($count)}]
        lassign [lindex $groups 0] pins x y band side
        set level [lindex $band_y $band]
        set rise [expr {abs($level - $root_y)}]
        set shared [expr {min($count - 1, max(1, int(ceil($rise / $stage))))}]
        if {[lindex $key 0] eq "own" || [llength $groups] < 2 || $shared < 1} {
            foreach group $groups {
                lassign $group pins x y band side length
                set level [lindex $band_y $band]
                set count [expr {max(1, int(ceil($length / $spacing)))}]
                set head [build_chain $pins [list $spine_x $root_y $spine_x $level $x $level $x $y] $count core_trunk_$chain]
                puts [format "clock trunk %d: %d loads, %d buffers over %.0f um" $chain [llength $pins] $count [expr {$length / $dbu}]]
                lappend heads $head
                lappend lengths $length
                incr chain
            }
            continue
        }
        # cluster point: the end of the shared stages, each of the farthest group's stage
        # length, in the trunk channel or on the band
        set along [expr {$shared * $stage}]
        if {$along <= $rise} {
            set cluster_x $spine_x
            set cluster_y [expr {$root_y + ($level > $root_y ? 1 : -1) * $along}]
            set shared_path [list $spine_x $root_y $spine_x $cluster_y]
        } else {
            set cluster_x [expr {$spine_x + ($side eq "west" ? -1 : 1) * ($along - $rise)}]
            set cluster_y $level
            set shared_path [list $spine_x $root_y $spine_x $level $cluster_x $level]
        }
        set shared_chain $chain
        incr chain
        set cluster_pins {}
        foreach group $groups {
            lassign $group pins x y band side length
            set path [list $cluster_x $cluster_y $spine_x $level $x $level $x $y]
            if {$cluster_y == $level} {
                set path [list $cluster_x $level $x $level $x $y]
            }
            set rest [path_length $path]
            set own [expr {max(1, int(ceil(($rest - $stage_slack) / $stage)))}]
            lappend cluster_pins [build_chain $pins $path $own core_trunk_$chain $trunk_cluster_head_cell]
            puts [format "clock trunk %d: %d loads, %d buffers over %.0f um from chain %d" \
                $chain [llength $pins] $own [expr {$rest / $dbu}] $shared_chain]
            set saved [expr {$saved + $length - $rest}]
            incr chain
        }
        set head [build_chain $cluster_pins $shared_path $shared core_trunk_$shared_chain]
        set saved [expr {$saved - $along}]
        puts [format "clock trunk %d: %d chains, %d buffers over %.0f um" \
            $shared_chain [llength $groups] $shared [expr {$along / $dbu}]]
        lappend heads $head
        lappend lengths $longest
    }
    set order [lsort -real -decreasing -indices $lengths]
    set heads [lmap index $order {lindex $heads $index}]
    set lengths [lmap index $order {lindex $lengths $index}]

    # The multiplexer drives one buf_16 for every root_fanout chains. A unit gate of more than
    # gate_fanout chains is copied beside itself instead, so that its branch takes no extra
    # stage. Every copy takes its enable from the same register and scan_en on its test enable.
    set inst [$driver getInst]
    set box [$inst getBBox]
    if {$net eq $root_net} {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {[$box yMax] / double($dbu) + 8.0}]
        for {set first 0} {$first < [llength $heads]} {incr first $root_fanout} {
            set last [expr {$first + $root_fanout - 1}]
            set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins [lrange $heads $first $last] \
                -location [list [expr {$x + 6.0 * $first / $root_fanout}] $y] \
                -buffer_name core_trunk_root -net_name core_trunk_root]
            dict set reach [get_full_name $buffer] [tcl::mathfunc::max {*}[lrange $lengths $first $last]]
        }
    } else {
        dict set reach [$inst getName] [tcl::mathfunc::max {*}[lrange $lengths 0 [expr {$gate_fanout - 1}]]]
        for {set first $gate_fanout} {$first < [llength $heads]} {incr first $gate_fanout} {
            set index [expr {$first / $gate_fanout}]
            set copy [odb::dbInst_create $block $gate_master [$inst getName]_$index]
            set copy_net [odb::dbNet_create $block [$inst getName]_gclk_$index]
            $copy_net setSigType CLOCK
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $copy_net
            foreach head [lrange $heads $first [expr {$first + $gate_fanout - 1}]] {
                set iterm [$block findITerm [get_full_name $head]]
                $iterm disconnect
                $iterm connect $copy_net
            }
            dict set reach [$copy getName] [tcl::mathfunc::max {*}[lrange $lengths $first [expr {$first + $gate_fanout - 1}]]]
            $copy setLocation [$box xMin] [expr {[$box yMin] + round(3 * $index * $dbu)}]
            $copy setPlacementStatus PLACED
        }
    }
    puts [format "clock driver %s: %d chains" [$inst getName] [expr {$chain - $first_chain}]]
}
puts [format "clock sharing: %.0f um of chain wire saved" [expr {$saved / $dbu}]]
detailed_placement

# root buffers
# The nand3 of the multiplexer cannot drive the root gates and the chain heads at a sharp
# slew, and repair gave them one buf_6 at 0.41 ns. The root_direct loads whose chains reach
# farthest stay on the multiplexer, since they set the insertion delay of the whole tree.
# Every root_buffer_limit of the others get a buffer of their own beside the root, ordered
# by position.
set loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set length [expr {[dict exists $reach [$inst getName]] ? [dict get $reach [$inst getName]] : 0}]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $length]
}
foreach load [lsort -real -decreasing -index 3 $loads] {
    puts [format "clock root: %s reaches %.0f um" [[[lindex $load 0] getInst] getName] [expr {[lindex $load 3] / $dbu}]]
}
set loads [lsort -integer -index 1 [lrange [lsort -real -decreasing -index 3 $loads] $root_direct end]]
set count [expr {int(ceil([llength $loads] / double($root_buffer_limit)))}]
set size [expr {int(ceil([llength $loads] / double($count)))}]
for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set members [lrange $loads $first [expr {$first + $size - 1}]]
    lassign [middle $members] x y
    insert_buffer -buffer_cell $tap_cell \
        -load_pins [lmap member $members {get_pins [[[lindex $member 0] getInst] getName]/[[[lindex $member 0] getMTerm] getName]}] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name core_root -net_name core_root
}
detailed_placement

# The repair buffers the long ends of some chains, so it runs before the balance rather than
# after it.
estimate_parasitics -placement
repair_design
detailed_placement

# The router keeps clock nets on the clock layers, but it knows the hand-built ones only by
# their type: trunk nets left as signals went up to 1 mm over met2 in the trunk channel.
proc mark_clock_nets {} {
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set name [[$driver getInst] getName]
        if {[string match core_* $name] || [[$driver getMTerm] getName] eq "GCLK"
                || $name eq "u_clocks.u_core_mux.u_select"} {
            $net setSigType CLOCK
        }
    }
}
mark_clock_nets

# trunk balance
# Each tap or gate whose registers are reached early gets the longest delay cell that fits
# the gap to the latest register, in a few rounds.
proc trunk_load {pin} {
    for {set level 0} {$level < 64} {incr level} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        set inst [get_full_name [get_cells -of_objects $driver]]
        if {[string match core_trunk_* $inst] || $inst eq "u_clocks.u_core_mux.u_select"} {
            return [get_full_name $pin]
        }
        set pin [lindex [get_pins -quiet [list $inst/A $inst/CLK]] 0]
    }
    error "trunk balance: no trunk above [get_full_name $pin]"
}

proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    set late [lmap {match value} [regexp -all -inline {\(core_tree \^\) r -?[0-9.]+:(-?[0-9.]+)} $text] {set value}]
    if {$late eq ""} {
        error "trunk balance: no arrival at $pin"
    }
    return [tcl::mathfunc::max {*}$late]
}

# The balance times the wires on a global route. On placement estimates the memory branches
# came out up to 0.25 ns later than extraction put them, and every other branch was padded
# past them.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route

# With the platform's wire values the global-route estimate put the long trunk stages up to
# 0.27 ns slower than extraction of the routed layout, and the padded branches ended later
# than the unpadded ones. The balance therefore times met3 and met4 with the values that
# trunk-stage-1 measured on the trunk wires of a routed layout, and the platform's values
# come back after it.
foreach layer {met3 met4} {
    set_layer_rc -layer $layer -resistance $trunk_wire_resistance -capacitance $trunk_wire_capacitance
}

# The SRAMs' clock pins count as sinks as well: behind their port gates they are loads of the
# trunk like any register, and the clock report measures them.
set sinks [all_registers -clock [get_clocks core_tree] -clock_pins -edge_triggered]
foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {[$iterm getNet] ne "NULL" && [string match clk* [[$iterm getMTerm] getName]]
                && ![catch {late_arrival $pin}]} {
            lappend sinks [get_pins $pin]
        }
    }
}
# The goal is the latest arrival before any padding. A delay cell is chosen by its delay
# into a light load, and one that drives a larger load, such as a builder's root inverter,
# can overshoot the goal: the next round gives it the next shorter cell, or takes it out.
proc remove_delay_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$out getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm [$inst getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    set pins {}
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    odb::dbNet_destroy $out
    return $pins
}

set placed {}
set barred {}
set cell_names [lmap {cell delay} $delay_cells {set cell}]
for {set round 0} {$round < $balance_rounds} {incr round} {
    estimate_parasitics -global_routing
    set latest {}
    foreach sink $sinks {
        set load [trunk_load $sink]
        set arrival [late_arrival [get_full_name $sink]]
        if {![dict exists $latest $load] || $arrival > [dict get $latest $load]} {
            dict set latest $load $arrival
        }
    }
    set target [tcl::mathfunc::max {*}[dict values $latest]]
    puts [format "trunk balance %d: registers reached from %.3f to %.3f ns" $round \
        [tcl::mathfunc::min {*}[dict values $latest]] $target]
    if {$round == 0} {
        set goal $target
        set order [lsort -real -decreasing -stride 2 -index 1 $latest]
        foreach {load arrival} [lrange $order 0 11] {
            puts [format "trunk balance: latest %.3f ns at %s" $arrival $load]
        }
    }
    set added 0
    set changed 0
    global_route -start_incremental
    dict for {load arrival} $latest {
        set name [get_full_name [get_cells -of_objects [get_pins $load]]]
        if {$arrival > $goal + $balance_tolerance && [dict exists $placed $name]} {
            set index [expr {[dict get $placed $name] + 1}]
            dict unset placed $name
            if {$index < [llength $cell_names]} {
                replace_cell $name [lindex $cell_names $index]
                dict set placed $name $index
            } else {
                foreach pin [remove_delay_cell $name] {
                    dict set barred $pin 1
                }
            }
            incr changed
            continue
        }
        if {[dict exists $barred [get_full_name [get_pins $load]]]} {
            continue
        }
        set index 0
        foreach {cell delay} $delay_cells {
            if {$goal - $arrival >= $delay} {
                set box [[$block findInst $name] getBBox]
                set new [insert_buffer -buffer_cell $cell -load_pins [get_pins $load] -buffer_name core_delay -net_name core_delay \
                    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]]
                dict set placed [get_full_name $new] $index
                incr added
                break
            }
            incr index
        }
    }
    puts "trunk balance $round: $added delay cells added, $changed made shorter or taken out"
    detailed_placement
    global_route -end_incremental
    if {$added == 0 && $changed == 0} {
        break
    }
}
mark_clock_nets
set_dont_touch $clock_cells
set_dont_touch [get_cells -quiet {*.u_icg_* core_root* core_trunk_* core_tap_* core_delay*}]

# spare flops stay free for the tree builder and are kept from here on
if {[info exists spare_flop_pattern]} {
    set_dont_touch [get_cells -quiet $spare_flop_pattern]
}

# The later repair buffered the ends of some chains after the balance and spread the
# registers by up to 0.3 ns, so the balanced nets are kept as they are.
puts "clock network: [protect_clock_network] nets kept from repair"

source $platform/setRC.tcl
delete_clock [get_clocks {core_tree acq_tree}]
unset_disable_timing [get_cells u_clocks.u_core_mux.u_select]

# Port budgets count from the mean clock arrival at the registers, so the constraints are
# read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_stage 7_1_tree

# timing repair
set setup_margin 0.1
set hold_margin 0.15
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency > $reports/7_cts.latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_cts.limits.rpt
report_stage 7_cts
save_stage 7_cts
