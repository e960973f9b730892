route-rtl-2
===========

This run takes the placement of place-rtl-5 through a changed clock tree
stage, routing and fill (``make cts finish clock_report`` on
``6_detail_place.odb`` of place-rtl-5, 6 threads pinned to cores 6 to 11).
clk_core insertion at the slow corner falls from 4.52 to 4.03 ns and its
skew from 0.548 to 0.270 ns, but it still misses its 3.5 ns limit.

Cause
-----

The clock paths of route-rtl-1 were traced on its extracted layout at the
slow corner. Three faults stood out.

The placer had left every unit clock gate beside the sequencer register
that enables it, between x = 940 and 1,105 um, while the registers behind
the gates spread far to the east (those of ``u_cg_das`` from x = 1,113 to
2,577 um). The memory port gates stood up to 750 um from the clock pin that
each drives (``u_image0.u_cg_p0`` at (909, 1,495) um for ``clk0`` at
(160, 1,551) um), and the builder put two inverters behind each of them.
The latest sink, ``u_twiddle.u_macro/clk0``, was reached by a trunk that
ran north to the middle of the die at y = 1,300 um and back south to the
port gate at (578, 824) um, and the gate with its two inverters took
another 0.9 ns::

    3.601  clkbuf_leaf_4__0969_              buf_12          (595,710)
    3.962  u_twiddle.u_cg_p0.u_icg           sdlclkp_4       (578,824)
    4.520  clkbuf_leaf_0_u_twiddle__066_     clkinv_8        (579,821)

The stage also built trees on clk_hi and clk_lo for the seven registers of
each side of the multiplexer, which stand at the pins. Those two to four
inverters delayed the gates ``u_gate_hi`` and ``u_gate_lo`` by 0.2 and
0.3 ns.

Fix
---

Before the tree is built, each unit gate is moved to the middle of the
bounding box of its registers, and each memory port gate next to the clock
pin that it drives, out of the macro and its row cut. The stage then
legalizes them. The gates now drive the memory pins with no cell between
(0.34 to 0.43 ns for the gate and its wire). clk_hi and clk_lo are no longer
defined while the tree is built, so they get no tree.

The builder then put 452 cells in the trees, against 639 in route-rtl-1::

    [INFO CTS-0901]  Latency 2790.4 - 2847.7 ps, skew 57.3 ps, largest slew at a register 163.5 ps, wire 76544 um
    [WARNING CTS-0927] core_tree reaches a clock gate or divider 1456.3 ps before its last register.

Results
-------

Figures from ``make clock_report`` on ``9_final`` (late arrivals from the
source pin, memory clock pins included). route-rtl-1 is the run before.

============  =======  ==================  ==================  ==================
Corner        Mode     clk_core insertion  clk_core skew       clk_acq insertion
                       rtl-1 / rtl-2       rtl-1 / rtl-2       rtl-1 / rtl-2
============  =======  ==================  ==================  ==================
ss_100C_1v60  full     4.520 / 4.025 ns    0.548 / 0.270 ns    2.030 / 2.046 ns
ss_100C_1v60  monitor  4.627 / 3.990 ns    0.548 / 0.270 ns    2.030 / 2.046 ns
tt_025C_1v80  full     2.411 / 2.157 ns    0.270 / 0.135 ns    1.126 / 1.136 ns
tt_025C_1v80  monitor  2.476 / 2.138 ns    0.270 / 0.135 ns    1.126 / 1.136 ns
ff_n40C_1v95  full     1.589 / 1.438 ns    0.169 / 0.088 ns    0.766 / 0.771 ns
ff_n40C_1v95  monitor  1.640 / 1.426 ns    0.170 / 0.088 ns    0.766 / 0.771 ns
============  =======  ==================  ==================  ==================

clk_acq skew is 0.091 ns at the slow corner. Monitor mode is now the
earlier one, because the clk_lo tree cost more than the clk_hi tree.

=====================  ===========  ===========  ==========  ======================
Stage                  WNS          TNS          hold        parasitics
=====================  ===========  ===========  ==========  ======================
7_1_tree (no repair)   -0.543 ns    -0.849 ns    0.008 ns    placement estimate
7_cts                  1.213 ns     0            0.151 ns    placement estimate
8_0_global_route       1.068 ns     0            0.089 ns    global routes
8_1_global_route       1.196 ns     0            0.132 ns    global routes
9_final                1.101 ns     0            0.126 ns    extracted, max/min RC
=====================  ===========  ===========  ==========  ======================

Setup is the slow corner and hold the worse of slow and fast, in full mode.
The moved gates lengthen their enable wires by up to 0.93 mm, and every
enable path keeps at least 8.1 ns of slack at the slow corner. Global routing ended with 223 cell edges over the
reduced capacity (236 tracks) and none over the real one. The router ended
with ``Number of violations = 0`` and no antenna fault, after 58 and 46
diodes and 348 jumpers.

What remains
------------

The builder balances every sink to its deepest branch, which now lies
behind the gates of ``u_das``, ``u_fft_inv`` and ``u_warp``. Their clock
arrives at 2.46 to 2.57 ns, and the gate and its own subtree take another
1.0 to 1.1 ns, because each of these units spreads its registers over up
to 1.5 x 0.7 mm. Every other sink is delayed to match, such as the path to
``u_image2.u_macro/clk1``, which carries a buf_1 of 0.4 ns. Ahead of the
tree root, the pin, ``u_gate_hi``, ``u_or`` and the test multiplexer still
take 1.09 ns.

Trials at the tree stage, timed on placement estimates at the slow corner
and not kept: sink clusters of 30 within 250 um gave 2.84 to 2.94 ns from
the root, against 2.79 to 2.85 ns; a skew limit of 3 ns built the same tree;
``-clone_clock_gates`` changed nothing, because the gates are under
``set_dont_touch``. On the cells of the kit at the slow corner, with a
0.04 pF load, dlclkp_4, or2_4 and mux2_4 take 0.874 ns for a rising edge;
mux2_8 takes this to 0.819 ns, and a21o_4 with mux2_8 to 0.782 ns. Those
cells were not changed in this run.

Not run: sign-off, setup and hold in the monitor and shift modes on this
layout, GDS, KLayout DRC and LVS, the ECO round, and the equivalence check
of the routed netlist.
