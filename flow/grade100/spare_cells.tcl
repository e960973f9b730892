# spare group: name in the group and cell
set spare_group {
    inv0 inv_2
    inv1 inv_2
    nand0 nand2_1
    nand1 nand2_1
    nor0 nor2_1
    nor1 nor2_1
    aoi a21oi_1
    oai o21ai_1
    xnor xnor2_1
    mux mux2_1
    buf buf_8
    hold dlygate4sd3_1
    flop sdfrtp_1
    tie conb_1
}
set spare_high_pins {RESET_B}

# bin edge and the farthest a logic cell may lie from a spare of each type, um
set spare_bin 250.0
set spare_reach 300.0

proc spare_logic_cell {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && ![regexp {__(decap|fill)} [$master getName]]
        && ![string match spare_* [$inst getName]]}]
}

# logic cells by bin: count, sums of their centres, the extremes of x + y and x - y, which
# bound the Manhattan distance to them, and count by unit, the unit being the first part of
# the instance name
proc spare_bins {block} {
    global spare_bin
    set core [$block getCoreArea]
    set size [expr {round($spare_bin * [$block getDbUnitsPerMicron])}]
    set bins {}
    foreach inst [$block getInsts] {
        if {![spare_logic_cell $inst]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set key x[expr {($x - [$core xMin]) / $size}]y[expr {($y - [$core yMin]) / $size}]
        set unit [expr {[string first . [$inst getName]] > 0 ? [lindex [split [$inst getName] .] 0] : "top"}]
        if {![dict exists $bins $key]} {
            dict set bins $key [list count 0 sum_x 0 sum_y 0 sum_min [expr {$x + $y}] sum_max [expr {$x + $y}] \
                difference_min [expr {$x - $y}] difference_max [expr {$x - $y}] units {}]
        }
        dict with bins $key {
            incr count
            incr sum_x $x
            incr sum_y $y
            set sum_min [expr {min($sum_min, $x + $y)}]
            set sum_max [expr {max($sum_max, $x + $y)}]
            set difference_min [expr {min($difference_min, $x - $y)}]
            set difference_max [expr {max($difference_max, $x - $y)}]
            dict incr units $unit
        }
    }
    return $bins
}

proc spare_centroid {bins key} {
    dict with bins $key {
        return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
}

# farthest logic cell of a bin from a point
proc spare_bin_reach {bins key x y} {
    dict with bins $key {
        return [expr {max($sum_max - $x - $y, $x + $y - $sum_min, $difference_max - $x + $y, $x - $y - $difference_min)}]
    }
}

# Clock of a bin's spare flop: clk_acq where the bin's centroid lies in the stream band beside
# one of the clk_acq regions, else the gate of the unit with the most logic cells in the bin
# that has one. A clk_acq flop far from the regions would hang on a tap by a long wire and set
# the tree's skew. Most cells of the netlist are named at the top level, so a bin without a
# gated unit takes the count of the bins around it, ring by ring.
proc spare_clock {block bins key} {
    global stream_band_width
    set core [$block getCoreArea]
    lassign [spare_centroid $bins $key] x y
    if {$x < [$core xMin] + $stream_band_width * [$block getDbUnitsPerMicron]} {
        foreach region [$block getRegions] {
            if {![string match acq_band_* [$region getName]]} {
                continue
            }
            set box [lindex [$region getBoundaries] 0]
            if {$y >= [$box yMin] && $y <= [$box yMax]} {
                return acq
            }
        }
    }
    regexp {x(\d+)y(\d+)} $key -> column row
    for {set ring 0} {$ring < 16} {incr ring} {
        set units {}
        dict for {other stats} $bins {
            regexp {x(\d+)y(\d+)} $other -> other_column other_row
            if {max(abs($other_column - $column), abs($other_row - $row)) > $ring} {
                continue
            }
            dict for {unit count} [dict get $stats units] {
                dict incr units $unit $count
            }
        }
        foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $units]] {
            set gate u_cg_[regsub {^u_} $unit {}].u_icg
            if {$unit ne "top" && [$block findInst $gate] ne "NULL"} {
                return $gate
            }
        }
    }
    error "spare pool: no gated unit near bin $key"
}
