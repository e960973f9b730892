lassign $argv output_folder threads
set sources [lrange $argv 2 end]
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
set kit $::env(PDK_ROOT)/sky130A/libs.ref

set_thread_count $threads

# libraries
# The slow corner comes first and sets the units; the memories have a typical view only.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}

read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# design
read_rtl -top tiree_gwi $sources

# Units stay apart so that every cell carries its unit's name into the flat netlist. The
# clock unit is flattened, because the constraints name its cells.
set units {input_unit fft_engine warp das output_unit sequencer sram_512x32 sram_256x32}
set_keep_hierarchy $units

# Registers keep their names and polarity and are neither merged nor dropped as constants,
# so that the netlist pairs register for register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_acq_n}

# constraints
# A level with constraints of its own names its full-mode SDC in SYNTH_SDC.
set full_sdc $constraints/full.sdc
if {[info exists ::env(SYNTH_SDC)]} {
    set full_sdc $::env(SYNTH_SDC)
}
# A level's own constraints source the shared files of the folder above them.
read_sdc -read_dir /opt/signoff -read_dir $constraints $full_sdc

# The clock multiplexer, the test multiplexers and every clock gate keep the cells and
# names that the constraints and the layout refer to.
set_dont_touch [get_cells {u_clocks.u_core_mux.u_gate_hi u_clocks.u_core_mux.u_gate_lo u_clocks.u_core_mux.u_gate_test}]
set_dont_touch [get_cells {u_clocks.u_core_mux.u_select u_clocks.u_acq_test_mux.u_mux}]
set_dont_touch [get_cells {u_cg_*.u_icg}]

# Wide enables and selects get their buffer trees here rather than in placement, so that
# the reports time a netlist without fan-outs of a hundred.
set_layout_estimate -figures {pin_trees 16}

# build
# Rewrites that hold only in reachable states are left out, so that every register's next
# state can be proved against the RTL on its own.
synthesize -effort high -unknowns keep -provable -stages $output_folder/stages

# reports
report_results > $output_folder/results.txt
report_cell_usage > $output_folder/cell_usage.txt
report_checks -path_count 20 > $output_folder/paths.txt
report_estimate > $output_folder/estimate.txt
report_self_check > $output_folder/self_check.txt
write_register_record -flat $output_folder/registers.tsv

write_netlist -flat -paths $output_folder/tiree_gwi.v
