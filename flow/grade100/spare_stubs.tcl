# output stubs
# The router leaves a net of one pin alone, so every open spare output gets an mcon and a met1
# patch of the minimum area (0.23 x 0.37 um) as special wiring of its own net. The stub is
# one via of the block, since the legalizer's check takes a met1 wire of a special net over a
# cell for a blocked layer. Of the pin's li1 shapes the one that keeps the patch farthest from
# the cell's sides is taken, with the met1 spacing to the cell's rails.
set cut_half 0.085
set patch_half {0.115 0.185}
set spacing 0.14

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set cut [expr {round($cut_half * $dbu)}]
set half_width [expr {round([lindex $patch_half 0] * $dbu)}]
set half_height [expr {round([lindex $patch_half 1] * $dbu)}]
set clear [expr {round(($rail_width / 2 + $spacing) * $dbu) + $half_height}]
set via [$block findVia spare_stub]
if {$via eq "NULL"} {
    set via [odb::dbVia_create $block spare_stub]
    odb::dbBox_create $via [$tech findLayer li1] -$cut -$cut $cut $cut
    odb::dbBox_create $via [$tech findLayer mcon] -$cut -$cut $cut $cut
    odb::dbBox_create $via [$tech findLayer met1] -$half_width -$half_height $half_width $half_height
}

set stubs 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set cell [$inst getBBox]
    set middle_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set middle_y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 1 || [$net getSWires] ne ""} {
            continue
        }
        set best {}
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            if {[$layer getName] ne "li1"} {
                continue
            }
            set x0 [expr {[$box xMin] + $cut}]
            set x1 [expr {[$box xMax] - $cut}]
            set y0 [expr {max([$box yMin] + $cut, [$cell yMin] + $clear)}]
            set y1 [expr {min([$box yMax] - $cut, [$cell yMax] - $clear)}]
            if {$x0 > $x1 || $y0 > $y1} {
                continue
            }
            set x [expr {min(max($middle_x, $x0), $x1)}]
            set y [expr {min(max($middle_y, $y0), $y1)}]
            set margin [expr {min($x - [$cell xMin], [$cell xMax] - $x)}]
            if {$best eq "" || $margin > [lindex $best 0]} {
                set best [list $margin $x $y]
            }
        }
        if {$best eq ""} {
            error "spare stubs: no room for an mcon on [$inst getName]/[[$iterm getMTerm] getName]"
        }
        lassign $best margin x y
        $net setSpecial
        $iterm setSpecial
        odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $via $x $y NONE
        incr stubs
    }
}
puts "spare stubs: $stubs open outputs given an mcon and a met1 stub"
