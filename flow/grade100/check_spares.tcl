source [file join [file dirname [info script]] spare_cells.tcl]

set dbu [$block getDbUnitsPerMicron]
set placement [expr {$stage eq "6_detail_place"}]
set routed [expr {![regexp {^(6|7|8_1)_} $stage]}]
set spare_faults $faults

# spares used by a metal-only fix, from its plan written as Tcl (SPARE_PLAN): their used inputs
# are cut from the tie nets and their outputs drive logic, so the rules below hold for the unused
# pins and the free spares, and the reach of free spares is reported without failing, as the
# figure for the next fix
set spare_used {}
if {[info exists ::env(SPARE_PLAN)] && $::env(SPARE_PLAN) ne ""} {
    source $::env(SPARE_PLAN)
    foreach cell $plan_cells {
        dict set spare_used [dict get $cell spare] [concat [dict keys [dict get $cell inputs]] \
            [dict get $cell output pin]]
    }
}
set spare_reach_fails [expr {[dict size $spare_used] == 0}]

# The first misses of each kind are named and the rest counted.
set misses {}
proc miss {kind message} {
    global misses
    dict incr misses $kind
    if {[dict get $misses $kind] <= 5} {
        fault $message
    }
}

# groups by bin
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(x\d+y\d+)_(\w+)$} [$inst getName] -> key name]} {
        dict set groups $key $name $inst
    }
}
# The groups are held to the list that the pool made, and at placement to the bins with
# logic cells. The clock tree and repair later add buffers to bins without logic or take the
# last cells out of one, so a later stage prints the bins that changed and leaves their cells
# to the reach figures.
set made [odb::dbStringProperty_find $block spare_groups]
set bins [spare_bins $block]
if {$made eq "NULL"} {
    fault "the block has no list of the spare groups that the pool made"
    set made {}
} else {
    set made [$made getValue]
    foreach key $made {
        if {![dict exists $groups $key]} {
            miss "groups gone" "spare group $key is gone"
        }
    }
    foreach key [lsort -dictionary [dict keys $groups]] {
        if {$key ni $made} {
            miss "groups not made by the pool" "spare group $key is not one that the pool made"
        }
    }
    set changed {}
    foreach key [lsort -dictionary [dict keys $bins]] {
        if {$key ni $made} {
            lappend changed "bin $key has no spare group for its logic cells ([dict get $bins $key count])"
        }
    }
    foreach key $made {
        if {![dict exists $bins $key]} {
            lappend changed "bin $key of group $key holds no logic cells"
        }
    }
    foreach line $changed {
        if {$placement} {
            miss "bins changed" $line
        } else {
            puts "check spares: since placement, $line"
        }
    }
}
foreach key [lsort -dictionary [dict keys $groups]] {
    foreach {name cell} $spare_group {
        if {![dict exists $groups $key $name]} {
            fault "spare group $key lacks its $name ($cell)"
        } elseif {[[[dict get $groups $key $name] getMaster] getName] ne "sky130_fd_sc_hd__$cell"} {
            fault "spare_${key}_$name is [[[dict get $groups $key $name] getMaster] getName], not $cell"
        }
    }
    if {[dict size [dict get $groups $key]] != [llength $spare_group] / 2} {
        fault "spare group $key holds [dict size [dict get $groups $key]] cells, not [expr {[llength $spare_group] / 2}]"
    }
}
puts [format "check spares: %d groups of %d cells, %d made by the pool, %d bins with logic cells" [dict size $groups] \
    [expr {[llength $spare_group] / 2}] [llength $made] [dict size $bins]]

# ties, open outputs and stubs
# met1 minimum area of the kit, um2
set met1_area [expr {0.083 * $dbu * $dbu}]
set tied 0
set open 0
set stubs 0
dict for {key members} $groups {
    set tie [expr {[dict exists $members tie] ? [[dict get $members tie] getName] : ""}]
    dict for {name inst} $members {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin [$mterm getName]
            set net [$iterm getNet]
            if {[$mterm getSigType] in {POWER GROUND} || $pin eq "CLK"} {
                continue
            }
            set where [$inst getName]/$pin
            if {[dict exists $spare_used [$inst getName]] && $pin in [dict get $spare_used [$inst getName]]} {
                continue
            }
            if {![$iterm isOutputSignal]} {
                set want [expr {$pin in $spare_high_pins ? "HI" : "LO"}]
                set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                if {$driver eq "NULL" || [[$driver getInst] getName] ne $tie || [[$driver getMTerm] getName] ne $want} {
                    miss "inputs not tied" "$where is not tied to $tie/$want"
                } else {
                    incr tied
                }
                continue
            }
            if {$name eq "tie"} {
                continue
            }
            if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
                miss "outputs not open" "$where is not open"
                continue
            }
            incr open
            if {!$routed} {
                continue
            }
            set cut {}
            set patch 0
            foreach wire [$net getSWires] {
                foreach box [$wire getWires] {
                    if {![$box isVia]} {
                        if {[[$box getTechLayer] getName] eq "met1" && [$box getDX] * [$box getDY] >= $met1_area} {
                            set patch 1
                        }
                        continue
                    }
                    lassign [$box getViaXY] via_x via_y
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    foreach via_box [$via getBoxes] {
                        set layer [[$via_box getTechLayer] getName]
                        if {$layer eq "mcon"} {
                            lappend cut [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
                                [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]
                        } elseif {$layer eq "met1" && [$via_box getDX] * [$via_box getDY] >= $met1_area} {
                            set patch 1
                        }
                    }
                }
            }
            set landed 0
            foreach shape [$iterm getGeometries] {
                lassign $shape layer box
                foreach {x0 y0 x1 y1} $cut {
                    if {[$layer getName] eq "li1" && $x0 >= [$box xMin] && $y0 >= [$box yMin] && $x1 <= [$box xMax] && $y1 <= [$box yMax]} {
                        set landed 1
                    }
                }
            }
            if {!$landed || !$patch} {
                miss "outputs without a stub" "$where has no met1 stub on an mcon"
            } else {
                incr stubs
            }
        }
    }
}
puts [format "check spares: %d inputs tied to their group's tie cell, %d outputs open%s" $tied $open \
    [expr {$routed ? ", $stubs with their met1 stub" : ""}]]
dict for {name pins} $spare_used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fault "used spare $name is not in the block"
        continue
    }
    set connections {}
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net eq "NULL"} {
            fault "used spare pin $name/$pin is not connected"
            continue
        }
        lappend connections "$pin=[$net getName]"
    }
    puts "check spares: used [[$inst getMaster] getName] $name [join $connections { }]"
}

# kept cells
# The flops stay free at placement, since a kept register stops the tree builder.
set kept 0
set free_flops 0
dict for {key members} $groups {
    dict for {name inst} $members {
        set keep [expr {$name ne "flop" || !$placement}]
        if {[$inst isDoNotTouch] != $keep} {
            miss "cells not kept" "[$inst getName] is [expr {$keep ? "not dont_touch" : "dont_touch before the clock tree"}]"
        } elseif {$keep} {
            incr kept
        } else {
            incr free_flops
        }
    }
    foreach side {lo hi} {
        set net [$block findNet spare_${key}_$side]
        if {$net eq "NULL" || ![$net isDoNotTouch]} {
            miss "tie nets not kept" "tie net spare_${key}_$side is not dont_touch"
        } elseif {$routed && [$net getWire] eq "NULL"} {
            miss "tie nets not routed" "tie net spare_${key}_$side is not routed"
        }
    }
}
puts [format "check spares: %d spare cells and their tie nets dont_touch%s, %d flops free for the clock tree" $kept \
    [expr {$routed ? ", the tie nets routed" : ""}] $free_flops]

# flop clocks
# Each CLK is traced back through the tree's buffers and inverters to the unit gate or one of
# its copies, or to the clk_acq multiplexer.
proc spare_clock_root {iterm} {
    for {set level 0} {$level < 64} {incr level} {
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {[$inst getName] eq "u_clocks.u_acq_test_mux.u_mux"} {
            return acq
        }
        if {[regexp {^(u_cg_\w+\.u_icg)(_\d+)?$} [$inst getName] -> gate] && [[$driver getMTerm] getName] eq "GCLK"} {
            return $gate
        }
        if {![regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set iterm [$inst findITerm A]
    }
    return none
}

# The clock given at placement is read from the flop, and at placement it must still be the
# one that its bin asks for.
set clocked {}
dict for {key members} $groups {
    if {![dict exists $members flop]} {
        continue
    }
    set flop [dict get $members flop]
    set given [odb::dbStringProperty_find $flop spare_clock]
    set given [expr {$given eq "NULL" ? "none" : [$given getValue]}]
    set root [spare_clock_root [$flop findITerm CLK]]
    if {$placement && [dict exists $bins $key] && [spare_clock $block $bins $key] ne $given} {
        fault "spare_${key}_flop was given $given, where its bin asks for [spare_clock $block $bins $key]"
    } elseif {$root ne $given} {
        fault "spare_${key}_flop is clocked from $root, not $given"
    } else {
        dict incr clocked [expr {$given eq "acq" ? "clk_acq" : $given}]
    }
}
puts "check spares: flops on the clock of their bin: [join [lmap {root count} $clocked {format "%d on %s" $count $root}] {, }]"

# reach
# The farthest logic cell from the nearest spare of each cell type, the spares looked up in
# the bins around each cell ring by ring. After placement the limit holds for the bins of the
# groups, and the cells of bins that took logic later are counted apart.
set size [expr {round($spare_bin * $dbu)}]
set core [$block getCoreArea]
set places {}
dict for {key members} $groups {
    dict for {name inst} $members {
        if {[dict exists $spare_used [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set cell [dict get $spare_group $name]
        dict lappend places [list [expr {($x - [$core xMin]) / $size}] [expr {($y - [$core yMin]) / $size}]] [list $cell $x $y]
    }
}
set farthest {}
foreach {name cell} $spare_group {
    dict set farthest $cell {0 {}}
}
set stranded 0
set later {0 0 {}}
foreach inst [$block getInsts] {
    if {![spare_logic_cell $inst]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {($x - [$core xMin]) / $size}]
    set row [expr {($y - [$core yMin]) / $size}]
    set nearest {}
    for {set ring 0} {$ring < 16} {incr ring} {
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
            for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $places [list $i $j]]} {
                    continue
                }
                foreach place [dict get $places [list $i $j]] {
                    lassign $place cell spare_x spare_y
                    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
                    if {![dict exists $nearest $cell] || $distance < [dict get $nearest $cell]} {
                        dict set nearest $cell $distance
                    }
                }
            }
        }
        # a spare beyond this ring lies at least ring bins away
        if {[dict size $nearest] == [dict size $farthest] && [tcl::mathfunc::max {*}[dict values $nearest]] <= $ring * $size} {
            break
        }
    }
    if {[dict size $nearest] < [dict size $farthest]} {
        incr stranded
    }
    if {!$placement && "x${column}y$row" ni $made} {
        lassign $later count worst name
        set distance [tcl::mathfunc::max 0 {*}[dict values $nearest]]
        set later [expr {$distance > $worst ? [list [incr count] $distance [$inst getName]] : [list [incr count] $worst $name]}]
        continue
    }
    dict for {cell distance} $nearest {
        if {$distance > [lindex [dict get $farthest $cell] 0]} {
            dict set farthest $cell [list $distance [$inst getName]]
        }
    }
}
if {$stranded > 0} {
    fault "$stranded logic cells lack a spare of some type"
}
if {[lindex $later 0] > 0} {
    lassign $later count worst name
    puts [format "check spares: since placement, %d logic cells in bins without a group, the farthest %.1f um from a spare, %s" \
        $count [expr {double($worst) / $dbu}] $name]
}
dict for {cell item} $farthest {
    lassign $item distance name
    puts [format "check spares: farthest logic cell from a %s%s spare %.1f um (limit %.0f um%s), %s" \
        [expr {$spare_reach_fails ? "" : "free "}] $cell [expr {double($distance) / $dbu}] $spare_reach \
        [expr {$spare_reach_fails ? "" : ", reported only"}] $name]
    if {$spare_reach_fails && $distance > $spare_reach * $dbu} {
        fault "$name lies [format %.1f [expr {double($distance) / $dbu}]] um from the nearest $cell spare"
    }
}

dict for {kind count} $misses {
    if {$count > 5} {
        fault "[expr {$count - 5}] more $kind"
    }
}
if {$faults > $spare_faults} {
    error "check spares: [expr {$faults - $spare_faults}] faults"
}
