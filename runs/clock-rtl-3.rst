clock-rtl-3
===========

The second attempt aims at the trunk. trunk-stage-1 measured a buf_16 stage
on the block's own trunk wire values at 0.458 ns/mm every 1,000 um and
0.399 ns/mm every 1,500 um, with a 0.402 ns far-end slew, inside the 0.5 ns
limit. A rule of double width and spacing gave no gain there. It also found
39 of the 66 first trunk stages of signoff-7 detoured onto met2 (354 um at
the median, 977 um at most). The hand-built trunk, tap and delay nets were
of signal type, and the router keeps only clock nets on met3 and met4.

``trunk_spacing`` is now 1,500 um, and every net driven by a trunk, tap,
delay or root cell or by a clock gate is set to clock type before the trunk
balance routes it. The layout was built from the RTL and flow of
clock-rtl-2 with these two changes, with 2 threads, and measured in the same
way on 9_final.

=====================================  ==============  ==============
Figure (9_final)                       clock-rtl-2     this run
=====================================  ==============  ==============
clk_core insertion at ss, full         3.796 ns        3.485 ns
clk_core insertion at ss, monitor      3.826 ns        3.549 ns
clk_core skew at ss                    0.513 ns        0.340 ns
clk_acq insertion / skew at ss         2.544 / 0.097   2.560 / 0.101
setup / hold slack, flow report        0.984 / 0.115   1.371 / 0.074
idle / load at tt (ss)                 9.6 % (10.4)    9.3 % (10.0)
=====================================  ==============  ==============

The latest branch now crosses the die in two trunk stages. Its root gate
takes its edge straight from the select, which drives every root load, and
the capture gate at its end drives a five-level tree that the tree builder
made for 32 registers::

    0.847  u_core_mux.u_select/Y (nand3_4, all root loads)   0.509
    1.590  u_cg_memory.u_icg_3/GCLK (sdlclkp_4)               0.734
    2.558  two buf_16 trunk stages                            0.968
    2.860  delay cell (clkbuf_2)                              0.282
    3.185  u_inv_buf1.u_cg_capture1.u_icg/GCLK                0.325
    3.450  two levels of the builder's tree                   0.264

The change was kept. Monitor mode still missed 3.5 ns by 49 ps. No sign-off
check was run on this layout.
