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
    u_clocks.u_core_mux.u_or u_clocks.u_core_test_mux.u_mux u_clocks.u_acq_test_mux.u_mux *.u_icg}]
set_dont_touch $clock_cells

# scan enable tree
# scan_en and test_mode are under case analysis in the functional constraints, and repair
# leaves such nets unbuffered unless told otherwise.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# clock gate placement
# The placer keeps each unit gate beside the sequencer register that enables it, up to
# 1.4 mm from its registers. Each gate is moved to the middle of its registers, and each
# memory port gate beside the clock pin it drives, so that no branch doubles back.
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
create_clock -name core_tree -period $core_period [get_pins u_clocks.u_core_test_mux.u_mux/X]
create_clock -name acq_tree -period $acq_period [get_pins u_clocks.u_acq_test_mux.u_mux/X]
set_disable_timing [get_cells u_clocks.u_core_mux.u_or]

# clock tree
set tree_skew 0.3
clock_tree_synthesis -max_skew $tree_skew -no_gate_clones
report_cts -out_file $reports/7_cts.tree.rpt

delete_clock [get_clocks {core_tree acq_tree}]
unset_disable_timing [get_cells u_clocks.u_core_mux.u_or]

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
