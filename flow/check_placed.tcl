source $::env(FLOW_DIR)/settings.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_detail_place"}]
load_design $stage

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set faults 0

proc fault {message} {
    global faults
    puts "check placed: $message"
    incr faults
}

# macros inside the core, on the grid, fixed and apart
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
if {[llength $macros] != 10} {
    fault "[llength $macros] macros, not 10"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fault "$name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault "[$first getName] overlaps [$second getName]"
        }
    }
}

# every supply pin on its net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                fault "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 10} {
    fault "[expr {$unconnected - 10}] more unconnected supply pins"
}
check_power_grid -net VDD
check_power_grid -net VSS

if {$faults > 0} {
    error "check placed: $faults faults"
}
puts "check placed: 10 macros legal, every supply pin connected"

# a level with a spare cell pool checks it on the same database
if {[info exists spare_check_script]} {
    source $spare_check_script
}

# netlist for the equivalence check, of the placed stage only, since a later stage has its
# netlist from the final stage, without fill cells
if {$stage eq "6_detail_place"} {
    write_verilog -remove_cells [list $tap_master] $results/$stage.v
}
