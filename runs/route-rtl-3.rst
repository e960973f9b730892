route-rtl-3
===========

This run takes the RTL of the work tree on commit 3453086, with both test
multiplexers on sky130_fd_sc_hd__mux2_8, through synthesis, placement, a
rebuilt clock tree stage, routing, fill and the clock report (``make place
cts finish clock_report``, 6 threads pinned to cores 6 to 11). clk_core insertion at the slow corner
falls to 3.94 ns with a skew of 0.428 ns. It still misses its 3.5 ns limit.

Cause
-----

At ss_100C_1v60 every stage of the tree is slow. The kit's Liberty gives a
clkbuf_16 0.38 ns at 0.1 pF and 0.48 ns at 0.2 pF, and each further pF adds
about 1 ns. An sdlclkp_4 takes 0.40 ns at 0.02 pF and 0.66 ns at 0.1 pF. The
pin, ``u_gate_hi``, ``u_or`` and the test multiplexer take 1.2 ns before the
tree starts.

A control run with the scripts of route-rtl-2 on the same constraints and an
earlier netlist of this RTL (placement, tree and routing as in route-rtl-2)
ended at 4.334 ns. Its tree, built by the builder from the test multiplexer,
was 3.0 to 3.1 ns deep. The builder balances every branch to its deepest
one, which was the branch behind ``u_cg_das``. Its gate was reached after
four stages at 2.51 ns, and its 301 registers, spread over 1.5 x 1.2 mm,
took another 1.13 to 1.27 ns behind the gate. Every other branch was padded
to match with weak cells. The latest sink, the port 0 clock pin of
``u_inv_buf1``, was reached through clkbuf_4, bufbuf_8 and two clkbuf_1 on
the last 480 um::

    2.555  clkbuf_7_4_0__0968_       inv_12       (2268,1353)
    3.085  clkbuf_8_2_0__0968_       clkbuf_4     (2432,1225)
    3.621  clkbuf_9_8_0__0968_       bufbuf_8     (2428,858)
    3.780  clkbuf_10_7__f__0968_     clkbuf_1     (2428,880)
    3.988  clkbuf_leaf_111__0968_    clkbuf_1     (2436,880)
    4.334  u_inv_buf1.u_cg_p0.u_icg  sdlclkp_4    (2431,872)

Fix
---

The stage now builds the top of the clk_core tree itself and leaves only
the leaf levels to the builder.

- Each unit gate is copied for every group of at most 40 of its registers
  within a 200 um tile, and each copy is placed at the middle of its group.
  All copies of a gate share its enable, which still comes straight from
  the one sequencer register, and ``scan_en``. 118 gates stand in the
  netlist, 20 of them at the memory ports. ``repair_design`` then buffers
  the enable nets.
- The registers on the root net are gathered under a clkbuf_16 tap for
  every group of at most 60 registers in a 300 x 260 um tile.
- The builder builds the trees below the taps and the gate copies, and the
  whole clk_acq tree.
- The taps, gate copies and memory port gates are grouped (at most six
  within 200 um, farthest first), and each group gets a chain of buf_16 from
  the multiplexer, north in the trunk channel, along the nearest band and on
  to the group, with one buffer every 1,000 um. The multiplexer drives one
  buf_16 for every ten chains.
- Groups whose registers are reached early get clkdlybuf4s50_1,
  clkdlybuf4s25_1 or clkbuf_2 ahead of them, in up to five rounds timed on
  placement estimates.

A chain spacing of 1,800 um was faster on estimates, but its segments had
0.85 ns of slew, over the 0.5 ns limit of the constraints, and the repair at
global route put buffers into the trunk (5.34 ns routed). A spacing of
800 um added stages and ended at 4.071 ns.

Trials not kept
^^^^^^^^^^^^^^^

Each was one tree stage on placement estimates at the slow corner. Figures
are the depth of the builder's tree from the test multiplexer, against 3.04
to 3.14 ns for the control.

==========================================  ===============  =============================================
Trial                                       Depth            Note
==========================================  ===============  =============================================
``-max_slew 0.35``                          2.40 to 2.60 ns  0.221 ns clock slew at typical, over 150 ps
``-max_slew 0.25``                          2.74 to 2.84 ns  0.155 ns at typical
``-max_slew 0.2``                           2.92 to 3.00 ns  0.125 ns at typical
sink clusters of 50 within 120 um           2.55 to 2.75 ns  not repeated with a slew limit
``-clone_clock_gates``, unit gates free     2.95 to 3.03 ns
``-apply_ndr full``                         3.04 to 3.14 ns  no change
``-distance_between_buffers 400``           3.73 to 3.78 ns
unit regions in bands A and B               3.36 to 3.58 ns  see below
==========================================  ===============  =============================================

Regions for the forward and inverse FFT, the warp and the delay-and-sum in
their bands shrank the gated subtrees from up to 1.4 ns to 0.7 to 0.9 ns,
but the detailed placer keeps every cell outside a region's group out of
it. Gate copies and the builder's first buffers were legalized onto the
region edges, up to 450 um from their registers, and a routed run with the
new stage and regions ended at 4.078 ns. The regions were dropped.

A first hand trunk, a spine with a clkbuf_16 every 450 um along each band,
reached its latest register 5.5 ns after the test multiplexer, because its
loaded nets took 0.6 to 0.85 ns a stage. A second one, six hubs fed by star
nets of about 2 mm, reached it after 4.0 ns.

Results
-------

Figures from ``make clock_report`` on ``9_final`` (late arrivals from the
source pin, memory clock pins included).

============  =======  ====================  ====================  ====================
Corner        Mode     clk_core insertion    clk_core skew         clk_acq insertion
                       rtl-2 / ctrl / rtl-3  rtl-2 / ctrl / rtl-3  rtl-2 / ctrl / rtl-3
============  =======  ====================  ====================  ====================
ss_100C_1v60  full     4.025 / 4.334 / 3.941  0.270 / 0.334 / 0.428  2.046 / 2.140 / 1.835
ss_100C_1v60  monitor  3.990 / 4.343 / 3.941  0.270 / 0.334 / 0.428  2.046 / 2.140 / 1.835
tt_025C_1v80  full     2.157 / 2.323 / 2.179  0.135 / 0.164 / 0.247  1.136 / 1.185 / 1.030
tt_025C_1v80  monitor  2.138 / 2.326 / 2.177  0.135 / 0.164 / 0.247  1.136 / 1.185 / 1.030
ff_n40C_1v95  full     1.438 / 1.554 / 1.457  0.088 / 0.113 / 0.186  0.771 / 0.802 / 0.703
ff_n40C_1v95  monitor  1.426 / 1.555 / 1.455  0.088 / 0.113 / 0.185  0.771 / 0.802 / 0.703
============  =======  ====================  ====================  ====================

rtl-2 is route-rtl-2, on the netlist of place-rtl-5. ctrl is the control
run above. clk_acq skew is 0.037 ns at the slow corner. The worst clock slew
at a register clock pin at the typical corner, on the extracted layout, is
0.100 ns.

=====================  ===========  ===========  ==========  ======================
Stage                  WNS          TNS          hold        parasitics
=====================  ===========  ===========  ==========  ======================
7_1_tree (no repair)   -0.871 ns    -2.700 ns    -0.014 ns   placement estimate
7_cts                  1.038 ns     0            0.150 ns    placement estimate
8_0_global_route       0.736 ns     0            0.102 ns    global routes
8_1_global_route       0.998 ns     0            0.123 ns    global routes
9_final                0.844 ns     0            0.125 ns    extracted, max/min RC
=====================  ===========  ===========  ==========  ======================

Setup is the slow corner and hold the worse of slow and fast, in full mode.
Global routing ended with 117 cell edges over the reduced capacity (131
tracks) and none over the real one. The router ended with ``Number of
violations = 0`` and no antenna fault, after 81, 47 and 2 diodes and 366
jumpers. The final netlist has 22,872 standard cells (taps and fill left
out) of 273,295 um2, against 22,190 in route-rtl-1.

What remains
------------

clk_core insertion at the slow corner is 3.94 ns against 3.5 ns, with a
skew of 0.43 ns. The pin and the three cells of the multiplexer take 1.28 ns,
and the latest register, ``u_fft_fwd.sum_real[10]``, is reached through eight
more stages (root buf_16, two chain buffers, one buffer that the repair at
global route added to the chain, two clkbuf_2 of balance, the gate copy and
a clkinv_16 leaf), each 0.3 to 0.5 ns at this corner. The farthest groups
lie 3 mm from the pins, so a tree needs about three stages of distance and
two of fan-out after the multiplexer, about 2.3 ns, even where no branch is
padded. Meeting 3.5 ns at ss therefore needs about 0.45 ns more from
outside the tree, for example clock pins nearer the middle of the die or
fewer cells ahead of the root. Within the
tree, the balance is computed on placement estimates before the repair at
global route, which still adds a buffer to some trunk segments. On the
latest path that buffer and its wire cost 0.43 ns after the balance had
already padded the branch.

The figures hold for the RTL above, with 27 clock gates. A second run of the
same flow synthesized a later work tree that holds 72 gates (gates
for the memory capture registers, the FIFO words and more) and ended at
6.24 ns with a skew of 0.63 ns. There the builder put a chain of fifteen
buf_1 and buf_2 behind ``u_cg_das.u_icg``, and the balance reached its
registers from 4.40 to 4.93 ns after the multiplexer. The stage copies only
the gates named ``u_cg_*.u_icg`` and hangs every other gate on the trunk as
one load, so gates behind gates are not handled yet. That run was not
examined further.

Not run: sign-off, setup and hold in the monitor and shift modes, GDS,
KLayout DRC and LVS, the ECO round, and the equivalence check of the routed
netlist, which now holds the gate copies. The bench passed on the RTL with
the new multiplexer cells (``signoff run ... --only lock,design,bench``: 17
of 17 items). The clock slew at typical was measured on the extracted
layout by a session of its own, not by sign-off.
