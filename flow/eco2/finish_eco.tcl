set work $::env(ECO_DIR)
set stage $::env(ECO_STAGE)
set_thread_count $::env(ECO_THREADS)

# The result is the start's database with the touched nets edited in it, so that every other
# net keeps exactly the shapes from which release 1.4 was extracted: the same layout read back
# from its DEF extracts a few picoseconds apart on the clock trees.
foreach lib [concat $::env(SLOW_LIB) [lsort [glob $::env(MACRO_VIEWS)/*.lib]]] {
    read_liberty $lib
}
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $work/touched_wires.tcl
set eco_wires [lmap item $eco_wires {
    list [lindex $item 0] [lmap key [lindex $item 1] {list [lindex $key 0] [lindex $key 1]}] [lindex $item 2]
}]

proc find_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "finish eco: no pin $inst_name/$pin"
    }
    return [$inst findITerm $pin]
}

# connections
# Used spares and tie nets are dont_touch, which they lose only while they are reconnected.
set kept_insts {}
set kept_nets {}
foreach item $eco_wires {
    lassign $item name pins steps
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "finish eco: no net $name"
    }
    if {[$net isDoNotTouch]} {
        lappend kept_nets $net
        $net setDoNotTouch 0
    }
    foreach key $pins {
        set inst [[find_iterm {*}$key] getInst]
        if {[$inst isDoNotTouch]} {
            lappend kept_insts $inst
            $inst setDoNotTouch 0
        }
    }
}
foreach item $eco_wires {
    lassign $item name pins steps
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        if {[lsearch -exact $pins $key] < 0} {
            $iterm disconnect
        }
    }
}
set moved 0
foreach item $eco_wires {
    lassign $item name pins steps
    set net [$block findNet $name]
    foreach key $pins {
        set iterm [find_iterm {*}$key]
        if {[$iterm getNet] ne $net} {
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
            incr moved
        }
    }
}

# wiring
set encoder [odb::dbWireEncoder]
foreach item $eco_wires {
    lassign $item name pins steps
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
        $iterm clearSpecial
    }
    $encoder begin [odb::dbWire_create $net]
    foreach step $steps {
        switch [lindex $step 0] {
            path {
                $encoder newPath [$tech findLayer [lindex $step 1]] ROUTED
            }
            point {
                $encoder addPoint [lindex $step 1] [lindex $step 2]
            }
            rect {
                $encoder addRect {*}[lrange $step 1 4]
            }
            via {
                set via [$tech findVia [lindex $step 1]]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    set via [$block findVia [lindex $step 1]]
                    if {$via eq "NULL"} {
                        error "finish eco: no via [lindex $step 1]"
                    }
                    $encoder addVia $via
                }
            }
        }
    }
    $encoder end
}
foreach inst $kept_insts {
    $inst setDoNotTouch 1
}
foreach net $kept_nets {
    $net setDoNotTouch 1
}
puts "finish eco: [llength $eco_wires] touched nets rewired in the start's database, $moved pins moved"

write_db $work/$stage.odb
write_def $work/$stage.written.def
set fill_masters {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
write_verilog -remove_cells [concat $fill_masters sky130_fd_sc_hd__tapvpwrvgnd_1] $work/$stage.v

# antennas of the touched nets, then of the whole block
set faults 0
foreach item $eco_wires {
    set name [lindex $item 0]
    incr faults [check_antennas -net $name -report_file $work/antenna_[regsub -all {[^A-Za-z0-9_.]} $name _].rpt]
}
puts "finish eco: $faults antenna violations on [llength $eco_wires] touched nets"
set total [check_antennas -report_file $work/antenna.rpt]
puts "finish eco: $total antenna violations in the block"

# parasitics by corner, as the flow's final stage extracts them
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner rc} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $rules.$rc.calibre
    write_spef $work/$stage.$corner.spef
}
if {$faults > 0 || $total > 0} {
    error "finish eco: antenna violations left"
}
