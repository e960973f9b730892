signoff-8
=========

``make signoff`` on commit 2944209, from a clean checkout with the locked
limit files beside it, with 8 threads. This is the first whole run on the
new clk_core multiplexer and the clock tree of clock-rtl-6, with the
register clock pins held within 150 ps. It ended **SIGNOFF FAIL** on one
check:

::

    FAIL  electrical   22 of 28 items passed
            fail slew/full/ss_100C_1v60: 7 pins over; worst _2137_/A 1.06 ns (at most 0.5), _1806_/A 1.06 ns (at most 0.5)
    PASS  clocks       21 of 21 items passed
    PASS  slack        84 of 84 items passed
    SIGNOFF FAIL tiree_gwi (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The seven pins are the loads of the test_mode net, which reached the
multiplexer's gates beside the pins and the reset synchronizers 620 um away
from one inv_2. The gates are kept from repair, and repair cannot buffer
ahead of a pin of such a cell, so the net stayed unbuffered. Commit a0bf5da
gives the far loads a buffer of their own.

Every other check passed, and so did every own check: the reset check in
its four runs, the rate-change bench (``switch_ns`` 155.9,
``reversal_switch_ns`` 199.2, ``min_phase_ns`` 6.060), the scan flush of
the eight chains with all 3,954 registers at their stitched positions, the
clock report (clk_core 3.372 ns in full and 3.427 ns in monitor mode at
ss_100C_1v60, skew 0.443 ns; clk_acq 2.698 ns, skew 0.100 ns) and the power
ratio (idle 12.1% of load at tt_025C_1v80). Setup slack was +1.624 ns in
full, +2.801 ns in monitor and +3.767 ns in shift mode, hold slack
+0.092 ns at ff_n40C_1v95. The mutation check caught 93.3% over all modules
and 70.0% in control logic.

An earlier whole run on commit 875d803 was stopped once its clock and slew
checks had failed: 728 register clock pins were over 150 ps at the typical
corner, driven by the taps and gate copies alone, and 125 pins over the
0.5 ns slew limit, the worst a trunk input after a 1,500 um segment.
Commit b22a005 answers both.
