lassign $argv netlist mode
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
set kit $::env(PDK_ROOT)/sky130A/libs.ref

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_rtl $netlist
link_design -as_written tiree_gwi
if {[info exists ::env(SYNTH_CONSTRAINTS)]} {
    set constraints $::env(SYNTH_CONSTRAINTS)
}
read_sdc -read_dir /opt/signoff $constraints/$mode.sdc

# cells by top-level instance
# Memory macros are counted apart, so that the cell area is that of the standard cells.
array set cells {}
array set registers {}
array set area {}
array set macros {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set unit top
    regexp {^(u_[^.]+)\.} $name -> unit
    foreach table {cells registers area macros} {
        if {![info exists ${table}($unit)]} { set ${table}($unit) 0 }
    }
    if {[string match sky130_sram_* $master]} {
        incr macros($unit)
        continue
    }
    if {![info exists area_of($master)]} {
        set area_of($master) [get_property [get_lib_cells */$master] area]
    }
    incr cells($unit)
    set area($unit) [expr {$area($unit) + $area_of($master)}]
    if {[regexp {__(df|edf|sdf|dlx|dlr)} $master]} {
        incr registers($unit)
    }
}

puts "mode $mode"
puts [format "%-14s %7s %9s %12s %6s" instance cells registers area_um2 macros]
set totals {0 0 0.0 0}
foreach unit [lsort [array names cells]] {
    set row [list $cells($unit) $registers($unit) $area($unit) $macros($unit)]
    puts [format "%-14s %7d %9d %12.1f %6d" $unit {*}$row]
    set totals [lmap total $totals value $row { expr {$total + $value} }]
}
puts [format "%-14s %7d %9d %12.1f %6d" total {*}$totals]

# slack
puts ""
puts "worst setup slack [format %.3f [worst_slack -max]] ns"
puts "total negative slack [format %.3f [total_negative_slack -max]] ns"
report_checks -path_count 5 -format end
report_checks -path_count 1
