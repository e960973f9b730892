# Spare inputs whose pin landings on a tie net lie closer than the met1 spacing. Such pins were
# joined by the tie net in the base, and their mcons can't move, so they must stay on one net.
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set spacing [[[ord::get_db_tech] findLayer met1] getSpacing]
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]

proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
    set dy [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
    return [expr {sqrt($dx * $dx + $dy * $dy)}]
}

set handle [open $::env(ECO_BOUND) w]
set pairs 0
foreach net [$block getNets] {
    if {![regexp {^spare_x\d+y\d+_(lo|hi)$} [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    set pads {}
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
        if {![$shape isVia]} {
            continue
        }
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        if {[[$via getBottomLayer] getName] ne "li1"} {
            continue
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] eq "met1"} {
                lappend pads [list $x $y [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
            }
        }
    }
    set landed {}
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            if {[$layer getName] ne "li1"} {
                continue
            }
            foreach pad $pads {
                lassign $pad x y
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    lappend landed [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [lindex $pad 2]]
                }
            }
        }
    }
    for {set i 0} {$i < [llength $landed]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $landed]} {incr j} {
            lassign [lindex $landed $i] inst_a pin_a pad_a
            lassign [lindex $landed $j] inst_b pin_b pad_b
            if {"$inst_a $pin_a" ne "$inst_b $pin_b" && [gap $pad_a $pad_b] < $spacing} {
                puts $handle "$inst_a $pin_a $inst_b $pin_b"
                incr pairs
            }
        }
    }
}
close $handle
puts "bound pins: $pairs pairs of spare inputs whose landings lie closer than the met1 spacing"
