source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_timing_setup

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# areas, with every flop counted at its scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9])$} $name -> base]} {
        set scan [$db findMaster sky130_fd_sc_hd__s$base]
        if {$scan ne "NULL" && ![string match $scan_exclude [$inst getName]]} {
            set area [expr {double([$scan getWidth]) * [$scan getHeight] / $dbu / $dbu}]
        }
    }
    set cell_area [expr {$cell_area + $area}]
}

# taps take one site in every tap_distance * 2 of row
set site_width 0.46
set row_height 2.72
set tap_share [expr {$site_width / (2.0 * $tap_distance)}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($core_utilization - $tap_share)}]
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {round((sqrt($core_area * $die_aspect) + 2 * $core_x0) / $site_width) * $site_width}]
set die_height [expr {round($die_width / $die_aspect / $row_height) * $row_height}]

# A level that must fit a released outline gives its die, which then overrides the size from
# the cell area.
if {[info exists die_size]} {
    lassign $die_size die_width die_height
}
set core_width [expr {$die_width - 2 * $core_x0}]
set core_height [expr {$die_height - 2 * $core_y0}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um" \
    $cell_area $macro_area $die_width $die_height $core_width $core_height]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site unithd
source $platform/make_tracks.tcl

# macro columns and rows
set macros {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
        dict set macros [lindex [split [$inst getName] .] 0] $inst
    }
}
set column_master [[dict get $macros u_image0] getMaster]
set macro_width [expr {double([$column_master getWidth]) / $dbu}]
set macro_height [expr {double([$column_master getHeight]) / $dbu}]
set trunk_width [expr {$core_width - $stream_band_width - $east_margin - 4 * $macro_width - 2 * $channel_width}]
if {$trunk_width < $channel_width} {
    error "floorplan: trunk channel of [format %.1f $trunk_width] um is narrower than a channel"
}
set column_x {}
set x [expr {$core_x0 + $stream_band_width}]
foreach gap [list $channel_width $trunk_width $channel_width 0] {
    lappend column_x $x
    set x [expr {$x + $macro_width + $gap}]
}

set band_space [expr {$core_height - 3 * $macro_height}]
set row_y {}
set y $core_y0
foreach band {south a b} {
    set y [expr {$y + [dict get $band_shares $band] * $band_space}]
    lappend row_y $y
    set y [expr {$y + $macro_height}]
}

# Each macro's top edge sits 0.8 um above a multiple of the router's 6.9 um cell, because
# SRAM pins along that edge route at this offset and overflowed at others.
foreach {name row column orientation} $macro_plan {
    set inst [dict get $macros $name]
    set master [$inst getMaster]
    set height [expr {double([$master getHeight]) / $dbu}]
    set x [expr {round([lindex $column_x $column] / $site_width) * $site_width}]
    set top [expr {[lindex $row_y [expr {$row - 1}]] + $height}]
    set top [expr {round(($top - 0.8) / 6.9) * 6.9 + 0.8}]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $height}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] \
    -row_min_width $tap_distance

# Soft blockages keep the global placer out of the channels between macros and beside
# the east column, so that the macro pins keep their routing room; buffers may still go
# there. A gap narrower than a macro counts as a channel.
set boxes {}
foreach inst [dict values $macros] {
    set box [$inst getBBox]
    lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach {ax0 ay0 ax1 ay1} $boxes {
    set east [expr {round($core_x1 * $dbu)}]
    foreach {bx0 by0 bx1 by1} $boxes {
        if {$bx0 > $ax1 && $bx0 < $east && $by0 < $ay1 && $by1 > $ay0} {
            set east $bx0
        }
    }
    if {$east - $ax1 < $macro_width * $dbu} {
        create_blockage -soft -region [list [expr {double($ax1) / $dbu}] [expr {double($ay0) / $dbu}] \
            [expr {double($east) / $dbu}] [expr {double($ay1) / $dbu}]]
    }
}

# pins
set mid_y [expr {($core_y0 + $core_y1) / 2.0}]
set trunk_x [expr {[lindex $column_x 1] + $macro_width + $trunk_width / 2.0}]
set_io_pin_constraint -pin_names [get_ports $stream_in_pins] -region left:0-[expr {$mid_y - 20}]
set_io_pin_constraint -pin_names [get_ports $stream_out_pins] -region left:[expr {$mid_y + 20}]-$die_height
set pin_span [expr {$trunk_width / 2 - [lindex $macro_halo 0]}]
set_io_pin_constraint -pin_names [get_ports $south_pins] \
    -region bottom:[expr {$trunk_x - $pin_span}]-[expr {$trunk_x + $pin_span}]
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20

# A drop-in level takes every signal pin's shape from the released layout's table, because
# the pin placer's slots follow the netlist and moved most pins of an unchanged outline.
if {[info exists pin_table]} {
    set tech [$db getTech]
    set placed 0
    foreach line [split [read [open $pin_table]] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line name layer x0 y0 x1 y1
        set pin [lindex [[$block findBTerm $name] getBPins] 0]
        foreach box [$pin getBoxes] {
            odb::dbBox_destroy $box
        }
        odb::dbBox_create $pin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {
            expr {round($value * $dbu)}
        }]
        $pin setPlacementStatus PLACED
        incr placed
    }
    if {$placed != [llength [get_ports *]]} {
        error "floorplan: $placed pins in $pin_table for [llength [get_ports *]] ports"
    }
    puts "floorplan: $placed pins placed from $pin_table"
}

set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage 1_floorplan
