source [file join [file dirname [info script]] spare_cells.tcl]

# group place: reach kept for the spread of a group and for legalization, um, and the share
# of the way from the centroid to the middle of the bin
set spare_margin 30.0
set spare_pull 0.33

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The cells are legalized first, since global placement leaves some inside the macros, and
# the bins are those of the legal places.
detailed_placement
set bins [spare_bins $block]

# taken row space
# Cells, macros with their halo, hard blockages and the placement regions count as taken, so
# that each spare lands in a gap that the legalizer keeps. The soft blockages of the channels
# take buffers, and spares too.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken {}
proc take {x0 y0 x1 y1} {
    global taken core row_height
    for {set y [expr {[$core yMin] + max(0, ($y0 - [$core yMin]) / $row_height) * $row_height}]} {$y < $y1} {incr y $row_height} {
        dict lappend taken $y [list $x0 $x1]
    }
}

set halo_x [expr {round(([lindex $macro_halo 0] + 2) * $dbu)}]
set halo_y [expr {round(([lindex $macro_halo 1] + 2) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        take [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
    } elseif {[[$inst getMaster] getName] eq $tie_master} {
        take [expr {[$box xMin] - $site_width}] [$box yMin] [expr {[$box xMax] + $site_width}] [$box yMax]
    } else {
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# The free gap nearest to a point that holds a given width, searched over a widening window.
# Returns the cell's lower left corner and the row's orientation.
proc free_spot {x y width} {
    global taken row_spans row_height site_width
    for {set reach [expr {10 * $row_height}]} {$reach < 4000000} {set reach [expr {$reach * 2}]} {
        set best {}
        dict for {row_y spans} $row_spans {
            set dy [expr {abs($row_y + $row_height / 2 - $y)}]
            if {$dy > $reach} {
                continue
            }
            set near {}
            foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
                if {[lindex $span 1] > $x - $reach && [lindex $span 0] < $x + $reach} {
                    lappend near $span
                }
            }
            foreach row $spans {
                lassign $row row_x0 row_x1 orient
                set start [expr {max($row_x0, $x - $reach)}]
                foreach span [concat [lsort -integer -index 0 $near] [list [list $row_x1 $row_x1]]] {
                    lassign $span x0 x1
                    set first [expr {$row_x0 + ($start - $row_x0 + $site_width - 1) / $site_width * $site_width}]
                    set last [expr {$row_x0 + (min($x0, $row_x1) - $width - $row_x0) / $site_width * $site_width}]
                    if {$first <= $last} {
                        set left [expr {$row_x0 + ($x - $width / 2 - $row_x0) / $site_width * $site_width}]
                        set left [expr {min(max($left, $first), $last)}]
                        set cost [expr {abs($left + $width / 2 - $x) + $dy}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $left $row_y $orient]
                        }
                    }
                    set start [expr {max($start, $x1)}]
                }
            }
        }
        if {$best ne "" && [lindex $best 0] <= $reach} {
            return [lrange $best 1 end]
        }
    }
    error "spare pool: no free row space near $x $y"
}

# groups
# One group for each bin with logic cells, near their centroid. A point inside a macro or its
# halo goes to the macro's nearest edge, as the clock gates do. The block keeps the list of
# groups, and each flop the clock it was given, for the check of the later stages.
set acq_net [[[$block findInst u_clocks.u_acq_test_mux.u_mux] findITerm X] getNet]
set order [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[lmap {name cell} $spare_group {
    list $name [[$db findMaster sky130_fd_sc_hd__$cell] getWidth]
}]]]
set size [expr {round($spare_bin * $dbu)}]
set limit [expr {($spare_reach - $spare_margin) * $dbu}]
set kept {}
set flops 0
foreach key [lsort -dictionary [dict keys $bins]] {
    # The centroid is drawn part of the way toward the middle of the bin, since the clock tree
    # and repair later put buffers between the centroids of neighbouring bins: with the groups
    # at the centroids one ended 324 um from the nearest spare. A bin with a cell still out of
    # reach takes its group on toward the point nearest to all of its cells, as far as needed.
    lassign [spare_centroid $bins $key] x y
    regexp {x(\d+)y(\d+)} $key -> column row
    set middle_x [expr {([$core xMin] + $column * $size + min([$core xMin] + ($column + 1) * $size, [$core xMax])) / 2}]
    set middle_y [expr {([$core yMin] + $row * $size + min([$core yMin] + ($row + 1) * $size, [$core yMax])) / 2}]
    set x [expr {round($x + $spare_pull * ($middle_x - $x))}]
    set y [expr {round($y + $spare_pull * ($middle_y - $y))}]
    if {[spare_bin_reach $bins $key $x $y] > $limit} {
        set sum [expr {([dict get $bins $key sum_min] + [dict get $bins $key sum_max]) / 2}]
        set difference [expr {([dict get $bins $key difference_min] + [dict get $bins $key difference_max]) / 2}]
        set nearest_x [expr {($sum + $difference) / 2}]
        set nearest_y [expr {($sum - $difference) / 2}]
        set inside 1.0
        set outside 0.0
        for {set step 0} {$step < 20} {incr step} {
            set share [expr {($inside + $outside) / 2}]
            if {[spare_bin_reach $bins $key [expr {$x + $share * ($nearest_x - $x)}] [expr {$y + $share * ($nearest_y - $y)}]] > $limit} {
                set outside $share
            } else {
                set inside $share
            }
        }
        set x [expr {round($x + $inside * ($nearest_x - $x))}]
        set y [expr {round($y + $inside * ($nearest_y - $y))}]
    }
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
                list $cost $mx $my [spare_bin_reach $bins $key $mx $my]
            }]]
            set move [lindex $moves 0]

            # Where the nearest edge leaves a cell of the bin out of reach, the group takes the
            # point of the halo's outline nearest to all of the bin's cells, found on each side
            # by halving, since the reach along a line has one minimum.
            if {[lindex $move 3] > $limit} {
                set corners [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y0 - $halo_y}] \
                    [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}] [expr {$x0 - $halo_x}] [expr {$y1 + $halo_y}]]
                foreach side {0 1 2 3} {
                    lassign [lrange [concat $corners $corners] [expr {2 * $side}] [expr {2 * $side + 3}]] ax ay bx by
                    set lower 0.0
                    set upper 1.0
                    for {set step 0} {$step < 40} {incr step} {
                        set first [expr {$lower + ($upper - $lower) / 3}]
                        set second [expr {$upper - ($upper - $lower) / 3}]
                        if {[spare_bin_reach $bins $key [expr {$ax + $first * ($bx - $ax)}] [expr {$ay + $first * ($by - $ay)}]] <=
                                [spare_bin_reach $bins $key [expr {$ax + $second * ($bx - $ax)}] [expr {$ay + $second * ($by - $ay)}]]} {
                            set upper $second
                        } else {
                            set lower $first
                        }
                    }
                    set mx [expr {min(max(round($ax + $lower * ($bx - $ax)), [$core xMin]), [$core xMax])}]
                    set my [expr {min(max(round($ay + $lower * ($by - $ay)), [$core yMin]), [$core yMax])}]
                    set reach [spare_bin_reach $bins $key $mx $my]
                    if {$reach < [lindex $move 3]} {
                        set move [list 0 $mx $my $reach]
                    }
                }
            }
            lassign $move cost x y
        }
    }

    set low [odb::dbNet_create $block spare_${key}_lo]
    set high [odb::dbNet_create $block spare_${key}_hi]
    set clock [spare_clock $block $bins $key]
    foreach {name width} $order {
        set cell [dict get $spare_group $name]
        set master [$db findMaster sky130_fd_sc_hd__$cell]
        set inst [odb::dbInst_create $block $master spare_${key}_$name]
        set pad [expr {[$master getName] eq $tie_master ? $site_width : 0}]
        lassign [free_spot $x $y [expr {$width + 2 * $pad}]] left row_y orient
        take $left $row_y [expr {$left + $width + 2 * $pad}] [expr {$row_y + $row_height}]
        $inst setOrient $orient
        $inst setLocation [expr {$left + $pad}] $row_y
        $inst setPlacementStatus PLACED

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin [$mterm getName]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$pin eq "HI"} {
                $iterm connect $high
            } elseif {$pin eq "LO"} {
                $iterm connect $low
            } elseif {$pin eq "CLK"} {
                $iterm connect [expr {$clock eq "acq" ? $acq_net : [[[$block findInst $clock] findITerm GCLK] getNet]}]
            } elseif {[$mterm getIoType] eq "OUTPUT"} {
                $iterm connect [odb::dbNet_create $block spare_${key}_${name}_$pin]
            } elseif {$pin in $spare_high_pins} {
                $iterm connect $high
            } else {
                $iterm connect $low
            }
        }
        if {$name ne "flop"} {
            lappend kept spare_${key}_$name
        } else {
            odb::dbStringProperty_create $inst spare_clock $clock
            incr flops
        }
    }
    puts [format "spare pool: group %s at %.1f %.1f um, %d logic cells, flop on %s" $key \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $bins $key count] $clock]
}
global_connect
odb::dbStringProperty_create $block spare_groups [lsort -dictionary [dict keys $bins]]

# Repair and buffer removal keep the combinational spares and the ties, and leave their tie
# nets unbuffered. The flops stay free until the clock tree is built around them.
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets spare_*_lo]
set_dont_touch [get_nets spare_*_hi]
puts "spare pool: [dict size $bins] groups, [expr {[llength $kept] + $flops}] cells"
