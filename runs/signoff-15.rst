signoff-15
==========

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit 009b610, from a
clean checkout (``build/`` empty) with the locked files beside it, built all
three levels: release 1.1 as ``tiree_gwi`` through 10_eco, the ECO stage of
release 1.2 and ``tiree_gwi_eco1``, and the 100 MHz grade ``tiree_gwi_100``
from synthesis through its ECO round. It took 97 minutes and exited with 0.
The sign-off command ended **SIGNOFF PASS** on every level, and every own
check of every level passed. This is the run that signs off release 1.3.

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        84 of 84 items passed, 188 s
    PASS  lvs          11 of 11 items passed, 782 s
    PASS  drc          3 of 3 items passed, 1423 s
    SIGNOFF PASS tiree_gwi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       7 of 7 items passed, 190 s
    PASS  drc          3 of 3 items passed, 1433 s
    SIGNOFF PASS tiree_gwi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 159 s
    PASS  slack        84 of 84 items passed, 266 s
    PASS  lvs          11 of 11 items passed, 613 s
    PASS  mutants      2 of 2 items passed, 657 s
    PASS  drc          3 of 3 items passed, 1078 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS tiree_gwi_100: 30 passed; not applicable: rebuilt, levels, faults, record

The record check wrote the figures of each level to ``runs/signoff.csv``.
Those of ``tiree_gwi`` and ``tiree_gwi_eco1`` equal the committed ones
(signoff-12 and signoff-14), so only the 18 rows of ``tiree_gwi_100`` are
new. Every figure of the grade equals that of run g100-signoff-1 but the
simulation time.

===============================  ==============  ==================  =================
Figure                           ``tiree_gwi``   ``tiree_gwi_eco1``  ``tiree_gwi_100``
===============================  ==============  ==================  =================
setup / hold, full (ns)          1.812 / 0.091   1.812 / 0.091       1.827 / 0.140
setup / hold, shift (ns)         3.771 / 0.062   3.771 / 0.071       2.739 / 0.082
clk_core insertion at ss (ns)    3.148 / 3.182   3.148 / 3.182       3.159 / 3.190
clk_acq mean arrival, ss (ns)    2.575           2.575               2.566
idle / load at tt (mW)           2.652 / 25.040  2.660 / 25.049      3.031 / 33.691
idle / load at tt                10.6 %          10.6 %              9.0 %
rate change, plain / reversed    155.9 / 199.2   155.9 / 199.2       144.5 / 199.2
cells after synthesis            13,586          13,376              14,673
scan chains flushed (registers)  8 (3,954)       8 (3,956)           8 (4,686)
===============================  ==============  ==================  =================

The own checks of ``tiree_gwi_100`` ended with::

    rate-change bench passed
    scan shift check passed, 8 chains, 4686 registers in the stitched order
    full     ss_100C_1v60  acq mean arrival 2.541 against 2.533 of the reference, +0.008  pass
    full     tt_025C_1v80  acq mean arrival 1.409 against 1.378 of the reference, +0.031  pass
    full     ff_n40C_1v95  acq mean arrival 0.952 against 0.919 of the reference, +0.033  pass
    clock report: every figure within its limit
    power ratio: idle is 9.0 % of load at tt_025C_1v80, within 15.0 %
    35 passed, 0 failed
    check placed: 10 macros legal, every supply pin connected

The views of the three levels, nine Liberty views each, passed their checks.
Commit 009b610 has neither the own case ``warp_first_bin`` nor the written
SDC's new head line, which later commits add; the case was run on the
working build of the same layout (``make g100-warp-first-bin``, passed).
