route-rtl-4
===========

The whole sign-off of commit dc25055 passed, but the own clock report of
its final layout gave clk_core skew of 0.626 ns at ss_100C_1v60, over the
0.6 ns limit, and insertion of 4.201 ns against 3.5 ns. The latest register
was reached through a clkbuf_16 that the timing repair on global routes had
put into the last leg of a trunk chain, after the trunk balance had
already padded that branch with a 0.885 ns delay cell::

    13.707 ^ core_trunk_root12435/X (sky130_fd_sc_hd__buf_16)
    14.093 ^ core_trunk_31_012398/X (sky130_fd_sc_hd__buf_16)
    14.343 ^ core_trunk_31_112397/X (sky130_fd_sc_hd__buf_16)
    14.731 ^ wire16903/X (sky130_fd_sc_hd__clkbuf_16)
    15.648 ^ core_delay12576/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
    15.920 ^ u_cg_fft_fwd.u_icg_17/GCLK (sky130_fd_sc_hd__sdlclkp_4)

Three trunk chains (20, 21 and 31) had such a buffer. The trunk nets are now
marked dont-touch ahead of the repair on global routes and in the ECO round,
since they were sized and balanced at the clock tree stage.

The run restarted from the clock tree database of that sign-off and went
through routing, the sign-off parasitics, the ECO round and
``signoff run --only slack,electrical,clocks,routing`` on ``10_eco``.

========================  ==============  ==============
Figure (ss_100C_1v60)     dc25055         this run
========================  ==============  ==============
clk_core skew, full       0.626 ns        0.373 ns
clk_core insertion, full  4.201 ns        3.973 ns
setup slack               1.451 ns        1.466 ns
hold slack                0.033 ns        0.122 ns
electrical                28 of 28        28 of 28
router violations         0               0
========================  ==============  ==============

Insertion still misses. The earliest register, ``u_image0.p0_writing`` in
the north row, is reached at 3.60 ns without any delay cell, so balancing
alone cannot bring the tree under 3.5 ns. The latest branches are the
padded ones: the balance works on placement estimates, which put the
unpadded branches about 0.7 ns later than the routed layout does, while the
delay cells keep their delay.

The drc, lvs, power and function checks were not run on this layout; the
next whole sign-off covers them.
