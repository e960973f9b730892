signoff-14
==========

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit ec58de8, from a
clean checkout (``build/`` empty) with the locked files beside it, built
both levels: release 1.1 as ``tiree_gwi`` through 10_eco, then the ECO stage
of release 1.2 on that layout and ``tiree_gwi_eco1``. It took 67 minutes and
exited with 0. The sign-off command ended **SIGNOFF PASS** on both levels,
and every own check of both passed. This is the run that signs off release
1.2.

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        84 of 84 items passed, 157 s
    PASS  mutants      2 of 2 items passed, 430 s
    PASS  lvs          11 of 11 items passed, 677 s
    PASS  drc          3 of 3 items passed, 1267 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS tiree_gwi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        18 of 18 items passed, 164 s
    PASS  frozen       7 of 7 items passed, 168 s
    PASS  slack        84 of 84 items passed, 240 s
    PASS  lvs          11 of 11 items passed, 789 s
    PASS  mutants      2 of 2 items passed, 952 s
    PASS  drc          3 of 3 items passed, 1434 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS tiree_gwi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The record check of each level wrote its figures to ``runs/signoff.csv``,
and they equal the committed ones (signoff-12 and eco1-signoff-1), so the
file did not change.

================================  ===============  =================
Figure                            ``tiree_gwi``    ``tiree_gwi_eco1``
================================  ===============  =================
setup / hold, full (ns)           1.812 / 0.091    1.812 / 0.091
setup / hold, monitor (ns)        3.039 / 0.091    3.039 / 0.091
setup / hold, shift (ns)          3.771 / 0.062    3.771 / 0.071
clk_core insertion at ss (ns)     3.148 / 3.182    3.148 / 3.182
clk_core skew, worst (ns)         0.421            0.421
clk_acq insertion / skew (ns)     2.693 / 0.098    2.693 / 0.098
clock pin slew at tt (ps)         113              119
idle / load at tt (mW)            2.652 / 25.040   2.660 / 25.049
idle / load at tt                 10.6 %           10.6 %
rate change, plain / reversed     155.9 / 199.2    155.9 / 199.2
shortest clk_core phase (ns)      6.060            6.060
cells after synthesis             13,586           13,376
lines / branches                  97.5 / 96.6 %    97.9 / 97.1 %
mutants, all / control            93.3 / 70.0 %    96.7 / 70.0 %
scan chains flushed (registers)   8 (3,954)        8 (3,956)
cells added / removed / moved                      32 / 0 / 0
nets rerouted                                      63
================================  ===============  =================

The own checks of the level ``tiree_gwi_eco1`` ended with::

    scan shift check passed, 8 chains, 3956 registers in the stitched order
    clock report: every figure within its limit
    power ratio: idle is 10.6 % of load at tt_025C_1v80, within 15.0 %
    35 passed, 0 failed
    check placed: 10 macros legal, every supply pin connected
    new paths: every slack met

The views of both levels, nine Liberty views each, passed their checks. The
floorplan tables, the integration figures and the layout pictures were
written from this build.
