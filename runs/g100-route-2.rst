g100-route-2
============

The grade's flow of release 1.4 to its routed trial layout (9_final), on
commit 68f9b00 with 6 threads, with the own clock report, the floorplan
and placement gates and the pool check. The sign-off was not run on it.

Figures
-------

=========================================  =================  ==============
Figure                                     Release 1.3        Trial layout
=========================================  =================  ==============
setup / hold, flow's report (ns)           1.827 / 0.082 (1)  1.196 / 0.123
clk_core insertion / skew at ss (ns)       3.159 / 0.460      3.539 / 0.455
clk_acq insertion / skew at ss (ns)        2.716 / 0.217      2.775 / 0.404
mean clk_acq arrival against release 1.2   +8 / +31 / +33     +9 / +25 / +29
(ps, ss / tt / ff, own report)
utilization                                46.7 %             46.99 %
cells after synthesis                      14,673             14,970
spare cells                                none               1,050
=========================================  =================  ==============

(1) by the sign-off on the final layout of signoff-15.

The clock report misses on clk_core insertion::

    full     ss_100C_1v60  core  4112  20     3.539   0.455  MISS  spare_x1y7_flop/CLK .. u_fft_fwd.read_index[7]$_DFFE_PN0P_/CLK

Sign-off's reading
------------------

``signoff run --only parasitics,slack,clocks,electrical`` on 9_final, and
again on 10_eco after an ECO round that started from those parasitics (10
cells changed, 4 hold buffers), each with its own output folder:

=========================================  ======================  =================
Check or figure                            9_final                 10_eco
=========================================  ======================  =================
slack, every mode and corner               PASS, 84 of 84          PASS, 84 of 84
setup / hold slack (ns)                    1.285 / 0.120           1.285 / 0.121
clocks                                     PASS, 21 of 21          PASS, 21 of 21
mean clk_acq arrival, ss / tt / ff (ns)    2.570 / 1.426 / 0.965
electrical                                 FAIL, 21 of 28          FAIL, 21 of 28
=========================================  ======================  =================

Against release 1.2's 2.575 / 1.418 / 0.952 ns by the sign-off, the mean
clk_acq arrival is -5 / +8 / +13 ps. The electrical check fails on two
items::

    fail slew/full/ss_100C_1v60: 43 pins over; worst _2471_/A 1.075 ns (at most 0.5), _2305_/A 1.074 ns (at most 0.5)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: in_valid, out_ready

The slow net, ``_1377_``, is the inverted ``test_mode`` that a bufinv_8
carries to the OR gates of the reset release registers across the die;
under the constraints' case analysis repair leaves it alone. In release 1.3
hold buffers of the ECO round stood between ``in_valid`` and
``out_ready`` and their logic; here the ECO round put none there.

Cause
-----Cause
-----

The trunk balance pads every branch to the latest arrival before padding::

    trunk balance 0: registers reached from 1.260 to 2.905 ns
    trunk balance: latest 2.905 ns at u_output.u_fifo.g_word[7].u_cg_word.u_icg/CLK

In release 1.3 the latest was 2.552 ns. The output FIFO's words and word
gates followed the ``out_*`` registers, which now sit in their region at
the pins, from x = 917 um to x = 478 um, and its clk_core branch grew by two
stages. The spare flops, each a load of its unit's gate, gave the tree 165
trunk chains against 112 (``u_cg_das.u_icg`` 34 against 10), which loads
the root.

Tried, not kept
---------------

=============================================================  ===================  =========
Change                                                         clk_core at ss (ns)  Setup (ns)
=============================================================  ===================  =========
trunk_spacing 1,000 um                                         3.561                
trunk_spacing 1,700 um                                         3.514                1.097
trunk_spacing 2,000 um                                         3.508                0.505
trunk_share_margin 800 um                                      3.629                
cluster heads buf_16                                           3.635                1.533
root_buffer_limit 5                                            3.652                1.443
output FIFO's clk_core side held between the first two         3.638                0.741
macro columns
spare flops off their nets for the tree, then on the nearest   3.606                1.274
register's net of their tree (165 chains down to 110)
spare flops of a tile without registers grouped with the       3.710                1.304
nearest tile of their net (125 chains)
the same within a tile's width (about 130 chains)              3.562                1.515
buffers at in_valid and out_ready, and the placement repair    3.761                1.258
run with test_mode's case analysis lifted (the electrical
items); clk_acq skew rose to 0.603 ns
=============================================================  ===================  =========

The first five ran with an earlier root delay of the clk_acq tree, which
does not touch clk_core. Fewer spare chains do not bring the latest branch
below 2.85 ns, because it is the output FIFO's: keeping the spare flops off
the tree until it stands brought it to 2.845 ns, but a spare attached to a
register 200 um away became the latest sink; grouping lone spares with the
nearest tile moved that tile's tap (3.049 ns before padding), and within a
tile's width left the output FIFO's branch at 2.895 ns. A fix needs the
output FIFO's clk_core branch shortened, by where its words and gates are
placed or by a chain of its own, before the spare flops matter; the layout
stays at the trial stage.
