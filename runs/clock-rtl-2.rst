clock-rtl-2
===========

The first attempt on the clk_core insertion delay of signoff-7 (4.258 ns at
ss_100C_1v60 against 3.5 ns) aims at the source path. In the clock report
of that layout the latest branch, to ``u_path_table.u_macro/clk1``, spends
1.45 ns before the root gates::

    0.333  clk_hi_pin_buffer/X (clkbuf_16)             0.263
    0.658  u_core_mux.u_gate_hi/GCLK (dlclkp_4)         0.324
    0.884  u_core_mux.u_or/X (or2_4)                    0.226
    1.453  u_core_test_mux.u_mux/X (mux2_8, 22 loads)   0.569
    2.148  u_cg_memory.u_icg/GCLK (sdlclkp_4)           0.684
    3.872  four buf_16 trunk stages                     1.724
    4.259  u_path_table.u_cg_p1.u_icg/GCLK              0.371

The enable registers of the multiplexer already change on the falling edge,
so the latch inside dlclkp_4 only delays the clock. Each side is now gated by
a nand3b with ``test_mode`` on its inverted input, scan_clk by a nand2 on
``test_mode``, and a nand3 (``u_select``) merges the three. The clock pins
drive the gates with no buffer between. The monitor side's enable is set by
the reset on its falling edge, since an asynchronous set could start a
phase in the middle of a clk_lo pulse. The constraints' case analysis and
generated clocks moved to the new cells.

The layout was built from synthesis to ``9_final`` with 4 threads on the
flow of 876af22 and measured with ``make clock_report`` and ``make
power-ratio`` on 9_final. The control is the layout of 876af22, whose RTL
and flow are those of signoff-7, measured the same way.

=====================================  ==============  ==============
Figure (9_final)                       876af22         this run
=====================================  ==============  ==============
clk_core insertion at ss, full         4.258 ns        3.796 ns
clk_core insertion at ss, monitor      4.268 ns        3.826 ns
clk_core skew at ss                    0.431 ns        0.513 ns
clk_acq insertion / skew at ss         2.428 / 0.117   2.544 / 0.097
setup / hold slack, flow report        0.997 / 0.086   0.984 / 0.115
idle / load at tt (ss)                 10.5 % (11.2)   9.6 % (10.4)
=====================================  ==============  ==============

The new latest branch, to ``u_image2.p0_writing``, reaches the root gates at
0.903 ns, but repair put a buf_6 on the select's output (0.449 ns), which
drives the root gates at a 0.4 ns edge::

    0.338  u_core_mux.u_gate_hi/Y (nand3b_4)      0.214
    0.454  u_core_mux.u_select/Y (nand3_4)        0.116
    0.903  wire buffer (buf_6, 21 loads)          0.449
    1.606  u_cg_memory.u_icg_4/GCLK (sdlclkp_4)   0.693
    2.503  two buf_16 trunk stages                0.897
    3.521  delay cell (clkdlybuf4s50_1)           0.999
    3.775  core_tap/X (clkbuf_16)                 0.253

The change was kept. The clock unit testbench and the rate-change testbench
pass on it (``switch_ns`` 147.3, ``min_phase_ns`` 6.060), and the clock
unit testbench kills all six of its mutants. No sign-off check was run on
this layout.
