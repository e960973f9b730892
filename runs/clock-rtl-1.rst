clock-rtl-1
===========

This run tried to shorten the clk_core insertion delay of signoff-7
(4.258 ns at ss_100C_1v60 against 3.5 ns). Its latest branch carries no
delay cell, so the delay lies in the stages themselves::

    13.435 ^ u_clocks.u_core_test_mux.u_mux/X (sky130_fd_sc_hd__mux2_8)    22 loads, 0.144 pF, slew 0.383
    14.062 ^ u_cg_memory.u_icg/GCLK (sky130_fd_sc_hd__sdlclkp_4)          4 chains, 0.627 ns
    15.622 ^ core_trunk_38_312515/X (sky130_fd_sc_hd__buf_16)            four trunk buffers
    15.972 ^ u_path_table.u_cg_p1.u_icg/GCLK (sky130_fd_sc_hd__sdlclkp_4)
    15.972 ^ u_path_table.u_macro/clk1

The test multiplexer drove all 22 root gates, copies and root buffers with
a slow edge, and each root gate drove four chains. The trial put one buf_16
ahead of every six of the multiplexer's loads and copied each root gate for
every two chains instead of four. It restarted from the placed database of
signoff-7 and ran to ``9_final`` with 8 threads; the clock report was read
there.

========================  ==============  ==============
Figure (ss_100C_1v60)     signoff-7       this run
========================  ==============  ==============
clk_core insertion, full  4.258 ns        4.236 ns
clk_core skew, full       0.431 ns        0.375 ns
setup slack, 9_final      1.101 ns        0.480 ns
========================  ==============  ==============

The extra stage took back what the sharper edges gave, and the latest branch
moved by 22 ps. The change was not kept. No sign-off check was run on this
layout.
