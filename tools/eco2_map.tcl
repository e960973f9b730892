lassign $argv source top netlist
set kit $::env(PDK_ROOT)/sky130A/libs.ref

set_thread_count 1

# spare types only
# Every other cell of the library is barred, so that each gate of the patch lands on a spare
# of the metal-only change.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set_dont_use {sky130_fd_sc_hd__*}
unset_dont_use {sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1
    sky130_fd_sc_hd__a21oi_1 sky130_fd_sc_hd__o21ai_1 sky130_fd_sc_hd__xnor2_1
    sky130_fd_sc_hd__mux2_1 sky130_fd_sc_hd__buf_8}
set_port_buffer -none

read_rtl -top $top $source
synthesize -effort high -goal area
report_cell_usage
write_netlist -flat -noattr $netlist
