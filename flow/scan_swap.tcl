source $::env(FLOW_DIR)/settings.tcl
load_design 2_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

# Each flop is rebuilt from its scan twin under the same name, because the masters differ in pins.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9])$} [[$inst getMaster] getName] -> base]} {
        continue
    }
    if {[string match $scan_exclude $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__s$base]
    if {$scan_master eq "NULL"} {
        error "scan swap: no scan twin for $name"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, $kept kept off the chains"

save_stage 3_scan_swap
