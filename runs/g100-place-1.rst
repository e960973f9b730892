g100-place-1
============

The first build of the level ``tiree_gwi_100`` (``make g100-place``, then
``make g100-gds`` and the ECO round), on the release 1.2 RTL with no patch
of the grade, at 10.0 ns, with 6 threads. It tried the grade's flow before
any RTL change: the constraints at 10 ns, the die given, and the pins.

Pins
----

With the die of release 1.2 given and the release's pin script, the pin
placer put 109 of the 130 pin entries of the DEF in other slots, because its
slots follow the netlist::

    - in_data[0] ... + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 729300 ) N    release 1.2
    - in_data[0] ... + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 732020 ) N    grade

Fix: ``scripts/pin_table.py`` writes the 127 signal pins of the release 1.2
routed DEF to ``flow/grade100/pins.txt``, and the floorplan sets each pin's
shape from it. A first version with ``place_pin`` rounded the 0.485 um pin
height to 0.49 um and fixed the pins, so the shapes are now set in the
database. All 130 entries then equal those of release 1.2.

The clock tree stage also stopped at the test_mode buffer, because the
grade's synthesis left the pin driving its loads with no buffer; the pin is
now taken as the driver.

Timing
------

==============================  ==========  ===========  =========
Stage                           WNS (ns)    hold (ns)    overflow
==============================  ==========  ===========  =========
6_detail_place (ideal clocks)   -0.811      -0.082
9_final (flow's extraction)     +0.365      +0.100       0
10_eco, sign-off slack          +0.516      +0.146       0
==============================  ==========  ===========  =========

The placed misses were the warp lanes' ``value`` (-0.51 ns from
``step``) and the FFT multipliers' ``partial_sum``. The sign-off run of
slack, electrical, clocks, frozen and placement on 10_eco passed (run
``--only``, 8 minutes), the frozen check with ports, pins, pin order and
outline equal to release 1.2.

The clk_acq arrival
-------------------

The sign-off's mean clk_acq arrival was later than release 1.2's at every
corner, by more than the 50 ps that finding G1 allows at ss::

    corner         release 1.2   grade    difference
    ss_100C_1v60   2.575         2.679    +0.104
    tt_025C_1v80   1.418         1.475    +0.057
    ff_n40C_1v95   0.952         0.991    +0.039

This led to the trim of run g100-acq-1.
