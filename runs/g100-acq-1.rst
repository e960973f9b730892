g100-acq-1
==========

The clk_acq arrival of the grade against release 1.2 (finding G1), over the
builds of runs g100-place-1 and g100-rtl-1, with 6 threads. The chip
balances its clk_acq tree to the mean arrival at the block's registers, so
the grade must land within 50 ps of release 1.2 at ss, tt and ff. The
figure is the mean, over the 666 clk_acq register clock pins, of the
arrival midway between early and late. The own clock report reads it on a
layout's own extraction; the sign-off reads it on its own, and gives
2.575, 1.418 and 0.952 ns for release 1.2 where the clock report gives
2.533, 1.378 and 0.919 ns.

The tree as built
-----------------

The clock tree stage built the clk_acq tree in one call with the clk_core
taps, with buffers and inverters at the builder's choice. Its arrival moved
far between netlists that differ only in the core (the ECO round's figures
are its own reading on the sign-off's parasitics, against 2.575 ns):

=====================================  ==============================  =====================
Netlist                                Tree at the clock tree stage    Mean arrival at ss
=====================================  ==============================  =====================
release 1.2 RTL                        inverters, 9 levels             +0.104 (sign-off)
fft, fiforst                           inverters and buffers           -0.302 (clock report)
fft, warp, das, fiforst                inverters, 8 to 10 levels       +0.31 (ECO round)
with the accumulator capture           clkbuf_16 chain, 10 levels      +0.76 (ECO round)
=====================================  ==============================  =====================

The clock report failed on the second of these, which is its check seen to
fail on a bad input::

    full     ss_100C_1v60  acq mean arrival 2.231 against 2.533 of the reference, -0.302  MISS
    full     tt_025C_1v80  acq mean arrival 1.224 against 1.378 of the reference, -0.154  MISS
    full     ff_n40C_1v95  acq mean arrival 0.821 against 0.919 of the reference, -0.098  MISS
    clock report: 3 figures over their limits

A tree of clkbuf_16 cells takes about 0.4 ns a stage at ss, against 0.25
to 0.3 ns for a clock inverter, so the builder's choice of cell alone moves
a ten-level tree by more than half a nanosecond.

Fix
---

1. The ECO round trims the arrival (``flow/eco.tcl``, aims in
   ``flow/grade100/settings.tcl``). A tree that is early by more than
   0.1 ns gets one buffer at its root, of the size that leaves the smaller
   miss, and cells of the tree are then resized one size at a time, the
   change that leaves the smaller miss at the worse of the two corners
   first. It aims at the sign-off's figures before the reroute, since it
   reads the sign-off's parasitics, and at the clock report's after it,
   on its own extraction. On the early tree this gave -0.010, +0.008 and
   +0.019 ns at ss, tt and ff. On the late trees resizing alone reached
   +0.09 ns at ss at best, because every stage was already strong.
2. The grade builds the clk_acq tree alone, from clock inverters only
   (clkinv_4, 8 and 16), without regard to the data paths, so that the
   builder no longer chooses buffers. With the builder's own spacing the
   tree took 2.65 to 2.71 ns at the clock tree stage, with 600 um between
   cells 2.39 to 2.46 ns and with 400 um 3.29 to 3.36 ns (14 levels). The
   grade keeps 600 um.

With both, on the final netlist::

    clk_acq arrival: mean 2.630 ns at the slow corner, 1.001 ns at the fast one, aims slow 2.575 fast 0.952
    clk_acq arrival: mean 2.555 ns at the slow corner, 0.974 ns at the fast one, 28 cells resized
    clk_acq arrival: routed miss 0.033 ns

    full     ss_100C_1v60  acq mean arrival 2.541 against 2.533 of the reference, +0.008  pass
    full     tt_025C_1v80  acq mean arrival 1.409 against 1.378 of the reference, +0.031  pass
    full     ff_n40C_1v95  acq mean arrival 0.952 against 0.919 of the reference, +0.033  pass

Limits
------

The tree's arrival rests on the builder's spacing and the trim's sizing,
not on a structure of its own: three spacings gave three depths, and a
change of the core's netlist may need the spacing found again. The trim
cannot make a late tree much earlier than resizing allows (about 0.2 ns).
The first pass of the trim also resizes cells for gains of a few
picoseconds, 28 cells here.
