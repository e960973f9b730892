route-rtl-1
===========

This run takes the placement of place-rtl-5 through the clock tree, timing
repair, routing, fill, GDS and one ECO round (``make gds eco`` on
``6_detail_place.odb`` of place-rtl-5, 6 threads pinned to cores 0 to 5).
Setup and hold are met at both repair corners on extracted wires, the router
ends with no violation and no antenna fault remains, but clk_core misses its
3.5 ns insertion at the slow corner.

Clock tree roots
----------------

With the clocks of ``constraints/full.sdc`` as they stand, the tree builder
sees clk_core as part of clk_hi, behind the multiplexer's own registers. It
then balances those registers against every sink of clk_core and puts a
chain of 26 clock buffers in front of them, which breaks the enable path
into ``u_gate_hi``. On the front end's stand-in netlist this put the
multiplexer's registers 5.68 to 6.28 ns late at the slow corner. The stage now deletes the clocks for the build,
creates one on each test multiplexer output and one on each source pin, cuts
``u_or`` meanwhile, and reads the constraints again once the tree stands.
The builder also resized ``u_gate_hi`` to dlclkp_1 and ``u_or`` to or2_0,
and the memory clock gates to sdlclkp_1, so every cell that the interface
names by size is now under ``set_dont_touch``.

The builder's own choice of cells, inverters included, gave a shallower tree
than a list of clkbuf_4 to clkbuf_16. The trials below were single sessions
on the placement of the early netlist (``6_detail_place`` of the first RTL
netlist, 3.9 x 2.6 mm), timed on placement estimates at the slow corner
with ``report_clock_latency``, and were not kept.

============================  ==================  ==============
Trial (early netlist)         clk_core latency    clk_acq
============================  ==================  ==============
own roots, clkbuf list        5.87-6.77 ns        3.23-3.61 ns
own roots, builder's cells    4.50-5.23 ns        2.38-2.65 ns
============================  ==================  ==============

Results
-------

=====================  ===========  ===========  ==========  ======================
Stage                  WNS          TNS          hold        parasitics
=====================  ===========  ===========  ==========  ======================
7_1_tree (no repair)   -0.500 ns    -0.763 ns    0.006 ns    placement estimate
7_cts                  1.308 ns     0            0.150 ns    placement estimate
8_0_global_route       0.863 ns     0            0.066 ns    global routes
8_1_global_route       1.068 ns     0            0.127 ns    global routes
9_final                1.001 ns     0            0.117 ns    extracted, max/min RC
10_eco                 1.001 ns     0            0.131 ns    extracted, max/min RC
=====================  ===========  ===========  ==========  ======================

Setup is the slow corner and hold the worse of slow and fast, from
``report_stage`` in each stage. Global routing ended with 160 cell edges over
the reduced capacity of the layer adjustments (165 tracks), and none over the
real one::

    [INFO GRT-9010] 160 gcell edges exceed the adjusted capacity by 165 tracks; all have free tracks.

Antenna repair at global route found 132 nets and added 65 diodes. The router
cured 352 more with 341 jumpers and 37 diodes, and ended with
``Number of violations = 0`` and no net or pin antenna fault. Signal wire is
1,680,326 um with 180,215 vias. The final netlist has 22,190 standard cells
(taps and fill left out) of 250,219 um2.

Clock figures from ``make clock_report`` on ``9_final`` (late arrivals from
the source pin, SRAM clock pins included):

============  =========  ===========  ==========  ==========
Corner        mode       clk_core     clk_core    clk_acq
                         insertion    skew        insertion
============  =========  ===========  ==========  ==========
ss_100C_1v60  full       4.520 ns     0.548 ns    2.030 ns
ss_100C_1v60  monitor    4.627 ns     0.548 ns    2.030 ns
tt_025C_1v80  full       2.411 ns     0.270 ns    1.126 ns
tt_025C_1v80  monitor    2.476 ns     0.270 ns    1.126 ns
ff_n40C_1v95  full       1.589 ns     0.169 ns    0.766 ns
ff_n40C_1v95  monitor    1.640 ns     0.170 ns    0.766 ns
============  =========  ===========  ==========  ==========

clk_acq skew is 0.112 ns at the slow corner. The latest sink at every corner
is ``u_twiddle.u_macro/clk0``, so the memories are clocked last rather than
first. About 1.2 ns of the slow-corner insertion lies ahead of the tree
root, in the pin, ``u_gate_hi``, ``u_or`` and the test multiplexer.

Run times
---------

==================  ======
Stage               wall
==================  ======
7_cts               31 s
8_route             27 s
9_final             12 s
9_final GDS         16 s
10_1_eco_route      10 s
10_eco and GDS      24 s
==================  ======

ECO round
---------

Sign-off had not run on this layout, so the round read the stage's own
extraction (``9_final.ss_100C_1v60.spef`` and ``9_final.ff_n40C_1v95.spef``)
in place of sign-off's parasitics. It found no setup or hold miss, padded two
narrow hold ends with one buffer, and rerouted the 9 nets of the 3 changed
cells with no router violation.

Open
----

- clk_core insertion at the slow corner is 4.5 to 4.6 ns against 3.5 ns.
- Not run: sign-off, KLayout DRC and LVS on the GDS, the antenna check of
  the decks, and the power ratio, for which no testbench activity exists yet.
- The timing repair after the tree rebuilt 438 cones of logic, which the
  equivalence check of the routed netlist must prove.
