set work $::env(ECO_DIR)
file mkdir $work
set_thread_count $::env(ECO_THREADS)

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(MACRO_VIEWS)/*.lef]] {
    read_lef $lef
}
read_def $::env(ECO_START_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set met1 [$tech findLayer met1]

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "route eco: no net $name"
    }
    return $net
}

proc find_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "route eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "route eco: no pin $inst_name/$pin"
    }
    return $iterm
}

proc covers {box x y shape} {
    lassign $shape x0 y0 x1 y1
    return [expr {[$box xMin] < $x + $x1 && $x + $x0 < [$box xMax] && [$box yMin] < $y + $y1 && $y + $y0 < [$box yMax]}]
}

# plan, as written by plan_tcl.py
source $::env(ECO_PLAN_TCL)

set joins {}
set leaves {}
set touched {}
foreach cell $plan_cells {
    set spare [dict get $cell spare]
    set inst [$block findInst $spare]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [dict get $cell master]} {
        error "route eco: $spare is not a [dict get $cell master] of the layout"
    }
    dict for {pin net_name} [dict get $cell inputs] {
        set tie [[find_iterm $spare $pin] getNet]
        if {$tie eq "NULL" || ![regexp {^spare_.*_(lo|hi)$} [$tie getName]]} {
            error "route eco: $spare/$pin is not on a tie net"
        }
        find_net $net_name
        dict set joins [list $spare $pin] $net_name
        dict set leaves [list $spare $pin] [$tie getName]
        dict set touched [$tie getName] 1
        dict set touched $net_name 1
    }
    set pin [dict get $cell output pin]
    set net_name [dict get $cell output net]
    set net [[find_iterm $spare $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
        error "route eco: $spare/$pin is not on $net_name"
    }
    dict set touched $net_name 1
}
foreach move $plan_moves {
    set key [list [dict get $move inst] [dict get $move pin]]
    set net [[find_iterm {*}$key] getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $move from]} {
        error "route eco: [join $key /] is not on [dict get $move from]"
    }
    find_net [dict get $move to]
    dict set joins $key [dict get $move to]
    dict set leaves $key [dict get $move from]
    dict set touched [dict get $move from] 1
    dict set touched [dict get $move to] 1
}
foreach name [dict keys $touched] {
    set net [find_net $name]
    if {[$net getSigType] ni {SIGNAL}} {
        error "route eco: $name is a [$net getSigType] net"
    }
}
puts "route eco: [dict size $touched] touched nets"

# pin landings
# A landing is the li1-to-met1 via on a pin's li1 shape, or a spare output's stub, and its pad
# is the via's met1 box. A touched net with an li1 wire stops the stage, since the landing
# would then reach past the pin.
proc via_box {via layer} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "route eco: via [$via getName] has no $layer"
}

set landings {}
set segments {}
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
foreach name [dict keys $touched] {
    set net [find_net $name]
    set vias {}
    if {[$net getWire] ne "NULL"} {
        $walker begin [$net getWire]
        while {[$walker next $shape]} {
            if {![$shape isVia]} {
                if {[[$shape getTechLayer] getName] eq "li1"} {
                    error "route eco: $name has an li1 wire"
                }
                if {[[$shape getTechLayer] getName] eq "met1"} {
                    lappend segments [list [$walker isPatch] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                }
                continue
            }
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            if {[[$via getBottomLayer] getName] eq "li1"} {
                lassign [$shape getViaXY] x y
                lappend vias [list [$via getName] $x $y [via_box $via met1] [via_box $via li1]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [[$sbox getBlockVia] getName] eq "spare_stub"} {
                lassign [$sbox getViaXY] x y
                lappend vias [list spare_stub $x $y [via_box [$sbox getBlockVia] met1] [via_box [$sbox getBlockVia] li1]]
            }
        }
    }
    foreach iterm [$net getITerms] {
        set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        set pin_shapes {}
        set metal_pin 0
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            if {[$layer getName] eq "li1"} {
                lappend pin_shapes $box
            } elseif {[$layer getName] eq "met1"} {
                set metal_pin 1
            }
        }
        if {$pin_shapes eq ""} {
            continue
        }
        foreach via $vias {
            lassign $via via_name x y pad bottom
            foreach box $pin_shapes {
                if {[covers $box $x $y $bottom]} {
                    lassign $pad x0 y0 x1 y1
                    dict lappend landings $key [list $via_name $x $y [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
                    break
                }
            }
        }
        # A pin drawn on met1 as well (the flops' RESET_B) may be entered there, as the start's
        # route did, with no mcon; the router enters it again as a pin of its own.
        if {![dict exists $landings $key] && !$metal_pin} {
            error "route eco: no landing for [join $key /] on $name"
        }
    }
}

# final pins of the touched nets
set final {}
foreach name [dict keys $touched] {
    dict set final $name {}
    foreach iterm [[find_net $name] getITerms] {
        set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        if {![dict exists $leaves $key]} {
            dict lappend final $name $key
        }
    }
}
dict for {key name} $joins {
    if {[lsearch -exact [dict get $final $name] $key] < 0} {
        dict lappend final $name $key
    }
}

# pads of each final net, and the met1 wires that join them
# A met1 wire of the start that runs from pad to pad of one final net is kept with the pads,
# and so is a met1 patch on a pad, since pads of one net may lie closer than the met1
# spacing, which the router leaves open when they are separate pins. The pads that such wires
# join make one pin.
proc inside {box x y} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc touching {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

set pads {}
dict for {name keys} $final {
    foreach key $keys {
        if {[dict exists $landings $key]} {
            foreach landing [dict get $landings $key] {
                lappend pads [list $name $key {*}$landing]
            }
        }
    }
}
set spacing [$met1 getSpacing]
set dbu [$block getDbUnitsPerMicron]
set dbu_area [expr {$dbu * $dbu}]
set kept_wires {}
foreach item $segments {
    lassign $item patch segment
    lassign $segment x0 y0 x1 y1
    if {$patch} {
        # A patch is kept only where it bridges two pads, since on one pad alone it is a sliver
        # once the wire that it widened is gone.
        set ends {}
        foreach pad_item $pads {
            if {[touching [lrange $pad_item 5 8] $segment]} {
                lappend ends [lindex $pad_item 3] [lindex $pad_item 4]
            }
        }
        if {[llength $ends] < 4} {
            continue
        }
        set ends [lrange $ends 0 3]
    } elseif {$x1 - $x0 >= $y1 - $y0} {
        set half [expr {($y1 - $y0) / 2}]
        set ends [list [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x1 - $half}] [expr {$y0 + $half}]]
    } else {
        set half [expr {($x1 - $x0) / 2}]
        set ends [list [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x0 + $half}] [expr {$y1 - $half}]]
    }
    set owners {}
    foreach {x y} $ends {
        foreach pad_item $pads {
            if {[inside [lrange $pad_item 5 8] $x $y]} {
                lappend owners [lindex $pad_item 0]
                break
            }
        }
    }
    if {[llength $owners] != 2 || [lindex $owners 0] ne [lindex $owners 1]} {
        continue
    }
    set clear 1
    set spaced [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    foreach pad_item $pads {
        if {[lindex $pad_item 0] ne [lindex $owners 0] && [touching [lrange $pad_item 5 8] $spaced]} {
            set clear 0
        }
    }
    if {$clear} {
        lappend kept_wires [list [lindex $owners 0] $segment]
    }
}

# groups of pads joined by kept wires
set group {}
for {set index 0} {$index < [llength $pads]} {incr index} {
    lappend group $index
}
proc root {index} {
    global group
    while {[lindex $group $index] != $index} {
        set index [lindex $group $index]
    }
    return $index
}
set wire_pads {}
foreach kept $kept_wires {
    lassign $kept name segment
    set joined {}
    for {set index 0} {$index < [llength $pads]} {incr index} {
        set item [lindex $pads $index]
        if {[lindex $item 0] eq $name && [touching [lrange $item 5 8] $segment]} {
            lappend joined [root $index]
        }
    }
    foreach other [lrange $joined 1 end] {
        lset group $other [lindex $joined 0]
    }
    lappend wire_pads [list [lindex $joined 0] $segment]
}

# stubs
# A net that the patch leaves with its driver alone keeps only its landing, whose met1 pad is
# under the minimum area. It keeps a met1 stub of its start wire from the pad, 0.5 um long, and
# the stub is an obstruction of this session, so that no new wiring comes near it. The start
# wire was clear of every other net, so the stub is too.
# the database gives the minimum area in square database units, or in um2 from older LEF readers
set min_area [$met1 getArea]
if {$min_area < 1.0} {
    set min_area [expr {$min_area * $dbu_area}]
}
set stubs {}
dict for {name keys} $final {
    if {[llength $keys] != 1 || ![dict exists $landings [lindex $keys 0]]} {
        continue
    }
    lassign [lindex [dict get $landings [lindex $keys 0]] 0] via_name x y px0 py0 px1 py1
    set stub {}
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        $walker begin [$net getWire]
        while {[$walker next $shape] && $stub eq ""} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met1" || [$walker isPatch]} {
                continue
            }
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {![inside $box $x $y]} {
                continue
            }
            lassign $box x0 y0 x1 y1
            set width [$met1 getWidth]
            set length [expr {round(0.5 * $dbu)}]
            if {$x1 - $x0 >= $y1 - $y0} {
                set far [expr {$x - $x0 > $x1 - $x ? $x0 + $width / 2 : $x1 - $width / 2}]
                set step [expr {min($length, abs($far - $x))}]
                set end [expr {$far < $x ? $x - $step : $x + $step}]
                set stub [list $x $y $end $y]
            } else {
                set far [expr {$y - $y0 > $y1 - $y ? $y0 + $width / 2 : $y1 - $width / 2}]
                set step [expr {min($length, abs($far - $y))}]
                set end [expr {$far < $y ? $y - $step : $y + $step}]
                set stub [list $x $y $x $end]
            }
        }
    }
    if {$stub eq ""} {
        error "route eco: $name keeps its driver alone, and no met1 wire of the start leaves its landing"
    }
    lassign $stub sx0 sy0 sx1 sy1
    set half [expr {[$met1 getWidth] / 2}]
    set rect [list [expr {min($sx0, $sx1) - $half}] [expr {min($sy0, $sy1) - $half}] \
        [expr {max($sx0, $sx1) + $half}] [expr {max($sy0, $sy1) + $half}]]
    lassign $rect rx0 ry0 rx1 ry1
    set pad_area [expr {($px1 - $px0) * ($py1 - $py0)}]
    set overlap [expr {max(0, min($rx1, $px1) - max($rx0, $px0)) * max(0, min($ry1, $py1) - max($ry0, $py0))}]
    set area [expr {$pad_area + ($rx1 - $rx0) * ($ry1 - $ry0) - $overlap}]
    if {$area < $min_area} {
        error "route eco: the stub of $name gives [expr {double($area) / $dbu_area}] um2 of met1, under the minimum area"
    }
    odb::dbObstruction_create $block $met1 $rx0 $ry0 $rx1 $ry1
    lappend stubs [list $name $stub]
}

set handle [open $work/landings.txt w]
foreach item $pads {
    lassign $item name key via_name x y
    puts $handle "pin $name [lindex $key 0] [lindex $key 1] $via_name $x $y"
}
foreach kept $kept_wires {
    lassign $kept name segment
    puts $handle "wire $name met1 [join $segment]"
}
foreach item $stubs {
    lassign $item name stub
    puts $handle "stub $name met1 [join $stub]"
}
close $handle
puts "route eco: [llength $pads] landings, [llength $kept_wires] met1 wires kept between them, [llength $stubs] stubs of nets left with their driver alone"

# held nets
# Every other signal and clock net becomes special, its wire copied shape by shape, so that
# the router sees it as fixed metal and neither rips nor moves it.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "route eco: [llength $held] nets held as special wiring"

# pseudo pins
# Each group of pads stands in for its pins as the met1 pin of a scratch cell, so that the
# router enters the pins on met1 and above and makes no access of its own on li1. The cell
# carries the gate and diffusion areas of the pins that it stands for, so that antennas are
# judged and cured as on the real pins. The cells live in this session only.
foreach name [dict keys $touched] {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
        $iterm clearSpecial
        $iterm disconnect
    }
}
dict for {name keys} $final {
    foreach key $keys {
        if {![dict exists $landings $key]} {
            # a memory pin has no li1 and is entered by the router as before
            [find_iterm {*}$key] connect [find_net $name]
        }
    }
}

proc area_sum {pairs} {
    set total 0.0
    foreach pair $pairs {
        set total [expr {$total + [lindex $pair 0]}]
    }
    return $total
}

set groups {}
for {set index 0} {$index < [llength $pads]} {incr index} {
    set item [lindex $pads $index]
    set top [root $index]
    dict lappend groups $top $index
}
set dbu [$block getDbUnitsPerMicron]
set handle [open $work/pseudo_cells.lef w]
puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
set cells {}
dict for {top members} $groups {
    set boxes {}
    set pins {}
    foreach index $members {
        set item [lindex $pads $index]
        lappend boxes [lrange $item 5 8]
        if {[lsearch -exact $pins [lindex $item 1]] < 0} {
            lappend pins [lindex $item 1]
        }
    }
    foreach wire_pad $wire_pads {
        lassign $wire_pad first segment
        if {[root $first] == $top} {
            lappend boxes $segment
        }
    }
    set gate 0.0
    set diffusion 0.0
    foreach key $pins {
        set mterm [[find_iterm {*}$key] getMTerm]
        if {[$mterm hasDefaultAntennaModel]} {
            set gate [expr {$gate + [area_sum [[$mterm getDefaultAntennaModel] getGateArea]]}]
        }
        set diffusion [expr {$diffusion + [area_sum [$mterm getDiffArea]]}]
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set cell eco_pad_$top
    puts $handle "MACRO $cell\n  CLASS CORE ;\n  ORIGIN 0 0 ;"
    puts $handle [format "  SIZE %.3f BY %.3f ;" [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    puts $handle "  PIN P\n    DIRECTION INOUT ;\n    USE SIGNAL ;"
    if {$gate > 0} {
        puts $handle [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {$diffusion > 0} {
        puts $handle [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
    }
    puts $handle "    PORT\n      LAYER met1 ;"
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        puts $handle [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {double($bx0 - $x0) / $dbu}] [expr {double($by0 - $y0) / $dbu}] \
            [expr {double($bx1 - $x0) / $dbu}] [expr {double($by1 - $y0) / $dbu}]]
    }
    puts $handle "    END\n  END P\nEND $cell"
    dict set cells $top [list $cell [lindex [lindex $pads [lindex $members 0]] 0] $x0 $y0]
}
puts $handle "END LIBRARY"
close $handle
read_lef -library $work/pseudo_cells.lef

foreach {top cell} $cells {
    lassign $cell master_name name x y
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $master_name]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    [$inst findITerm P] connect [find_net $name]
}
puts "route eco: [dict size $cells] pseudo pins"

# clock keep-out
# A new wire beside a clock wire would add coupling to the clock net and move its arrival,
# though the clock wire itself stays. Every clock wire on met1 to met4 is therefore widened
# by keep_out_tracks track pitches on each side by an obstruction of this session alone. One
# track left the clock report of release 1.4 1 ps off at ss, three kept it equal.
set keep_out_tracks [expr {[info exists ::env(ECO_KEEP_OUT_TRACKS)] ? $::env(ECO_KEEP_OUT_TRACKS) : 3}]
set keep_out 0
foreach net $held {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set layer [$sbox getTechLayer]
            if {[$layer getName] ni {met1 met2 met3 met4}} {
                continue
            }
            set pitch [expr {$keep_out_tracks * [$layer getPitch]}]
            odb::dbObstruction_create $block $layer [expr {[$sbox xMin] - $pitch}] [expr {[$sbox yMin] - $pitch}] \
                [expr {[$sbox xMax] + $pitch}] [expr {[$sbox yMax] + $pitch}]
            incr keep_out
        }
    }
}
puts "route eco: $keep_out clock wire shapes kept $keep_out_tracks tracks away from the new wiring"

# route
set_routing_layers -signal met1-met4
global_route -guide_file $work/route_eco.guide
repair_antennas -jumper_only
detailed_route -output_drc $work/route_eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
set faults 0
foreach name [dict keys $touched] {
    incr faults [check_antennas -net $name]
}
puts "route eco: $faults antenna violations on the touched nets in the scratch session"

# Markers against the clock keep-out are the keep-out's own: between a held net and it, or
# where a new wire must reach a pad that lies inside it, which the sign-off's routing and drc
# checks judge against the real clock wire. Any other marker that names a touched net is a
# fault of the new wiring.
set handle [open $work/route_eco_drc.rpt]
set report [read $handle]
close $handle
set markers 0
set keep_out_entries 0
foreach marker [lrange [split [string map [list "violation type:" \x01] $report] \x01] 1 end] {
    if {![regexp {srcs:([^\n]*)} $marker -> sources]} {
        error "route eco: unread marker in route_eco_drc.rpt: [string range $marker 0 80]"
    }
    set new_wiring 0
    foreach source $sources {
        if {[string match net:* $source] && [dict exists $touched [string range $source 4 end]]} {
            set new_wiring 1
        }
    }
    if {!$new_wiring} {
        continue
    }
    if {[lsearch -glob $sources obstruction*] >= 0} {
        incr keep_out_entries
        puts "route eco: new wiring inside the clock keep-out:[string range $marker 0 200]"
    } else {
        incr markers
        puts "route eco: left on the new wiring:[string range $marker 0 200]"
    }
}
puts "route eco: $markers rule violations on the touched nets, $keep_out_entries entries into the clock keep-out"
if {$faults > 0 || $markers > 0} {
    error "route eco: the new wiring breaks rules"
}

# Only the touched nets' wiring is taken from this session, so the held copies are dropped
# before the DEF is written: the writer can't put odd patches of special wiring as paths.
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $work/scratch_routed.def
set handle [open $work/touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
