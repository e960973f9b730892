set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# clk_acq sinks
# Every register and clock gate that the clk_acq multiplexer reaches, through the gates, joins
# the band. The output side's registers sit at the out_* pins and all others at the in_* pins.
proc acq_sinks {block} {
    set root [[[$block findInst u_clocks.u_acq_test_mux.u_mux] findITerm X] getNet]
    set queue [list $root]
    set sinks {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            lappend sinks $inst
            if {[string match *dlclkp* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $sinks
}

set sides {in {} out {}}
foreach inst [acq_sinks $block] {
    set side [expr {[string match u_output.* [$inst getName]] ? "out" : "in"}]
    dict lappend sides $side $inst
}

# band boxes
# Each side's box spans the band from the core's west edge to the first macro column's halo,
# and is tall enough to hold its cells at acq_band_density, and at least as tall as the
# side's pins. It is centred on those pins.
set x0 [$core xMin]
set x1 [expr {$x0 + round(($stream_band_width - [lindex $macro_halo 0]) * $dbu)}]
set row_step [expr {round(2.72 * $dbu)}]
foreach side {in out} {
    set area 0.0
    foreach inst [dict get $sides $side] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set ys {}
    foreach bterm [$block getBTerms] {
        if {[string match ${side}_* [$bterm getName]]} {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend ys [$box yMin] [$box yMax]
        }
    }
    set pin_low [tcl::mathfunc::min {*}$ys]
    set pin_high [tcl::mathfunc::max {*}$ys]
    set height [expr {max($area / $acq_band_density / ($x1 - $x0), $pin_high - $pin_low)}]
    set middle [expr {($pin_low + $pin_high) / 2.0}]
    set y0 [expr {[$core yMin] + round(($middle - $height / 2 - [$core yMin]) / $row_step) * $row_step}]
    set y1 [expr {$y0 + int(ceil($height / $row_step)) * $row_step}]

    set region [odb::dbRegion_create $block acq_band_$side]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    foreach inst [dict get $sides $side] {
        $region addInst $inst
    }
    puts [format "acq band %s: %d cells, %.0f um2, box %.1f %.1f %.1f %.1f um" $side [llength [dict get $sides $side]] \
        [expr {$area / $dbu / $dbu}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# clk_acq multiplexer at its pin
# Global placement put the test multiplexer anywhere within about 30 um of the pins, and its
# wires moved the tree's arrival by up to 50 ps between netlists. It is fixed on the first row
# at the clk_acq pin, at the nearest site that no tap cell takes.
set mux [$block findInst u_clocks.u_acq_test_mux.u_mux]
set pin_box [[lindex [[$block findBTerm clk_acq] getBPins] 0] getBBox]
set site [expr {round(0.46 * $dbu)}]
set width [[$mux getMaster] getWidth]
set y [$core yMin]
set start [expr {[$core xMin] + (([$pin_box xMin] + [$pin_box xMax]) / 2 - [$core xMin]) / $site * $site}]
foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
    set x [expr {$start + $step * $site}]
    set free 1
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || $inst eq $mux} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + round(2.72 * $dbu) && [$box yMax] > $y} {
            set free 0
            break
        }
    }
    if {$free} {
        break
    }
}
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
        $mux setOrient [$row getOrient]
    }
}
$mux setLocation $x $y
$mux setPlacementStatus FIRM
puts [format "acq band: clk_acq multiplexer fixed at %.2f %.2f um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

