set kit $::env(PDK_ROOT)/sky130A/libs.ref

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $kit/sky130_sram_macros/lef/$macro.lef
}

read_def $::env(SCAN_ORDER_DEF)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Each chain is walked back from scan_out to scan_in, through the buffers and inverter pairs
# that later stages may put on a scan net. Any other cell on the way stops the check, and so
# does an odd number of inverters between two registers.
set buffer_pattern {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}
set inverter_pattern {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$}
set scan_pattern {^sky130_fd_sc_hd__se?df}

set lines {}
set on_chain {}
for {set chain 0} {[$block findBTerm scan_out\[$chain\]] ne "NULL"} {incr chain} {
    set net [[$block findBTerm scan_out\[$chain\]] getNet]
    set members {}
    set inverted 0
    set after scan_out\[$chain\]
    while 1 {
        if {$net eq "NULL"} {
            error "chain order: chain $chain is open after [llength $members] registers"
        }
        set port {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            if {$inverted} {
                error "chain order: chain $chain inverts between $port and $after"
            }
            if {$port ne "scan_in\[$chain\]"} {
                error "chain order: chain $chain starts at port $port"
            }
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "chain order: net [$net getName] of chain $chain has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $scan_pattern $master] && [[$driver getMTerm] getName] eq "Q"} {
            if {$inverted} {
                error "chain order: chain $chain inverts between [$inst getName] and $after"
            }
            set after [$inst getName]
            if {[dict exists $on_chain [$inst getName]]} {
                error "chain order: [$inst getName] is on chain [dict get $on_chain [$inst getName]] and on chain $chain"
            }
            dict set on_chain [$inst getName] $chain
            lappend members [$inst getName]
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp $buffer_pattern $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp $inverter_pattern $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } else {
            error "chain order: chain $chain passes through [$inst getName] ($master)"
        }
    }
    if {[llength $members] == 0} {
        error "chain order: chain $chain has no register"
    }
    set position 0
    foreach name [lreverse $members] {
        incr position
        lappend lines "chain $chain position $position $name"
    }
}

# every scan register on exactly one chain
set missing 0
foreach inst [$block getInsts] {
    if {[regexp $scan_pattern [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        puts "chain order: [$inst getName] is on no chain"
        incr missing
    }
}
if {$missing > 0} {
    error "chain order: $missing scan registers are on no chain"
}

set fh [open $::env(SCAN_ORDER) w]
puts $fh [join $lines \n]
close $fh
puts "chain order: $chain chains, [dict size $on_chain] registers"
