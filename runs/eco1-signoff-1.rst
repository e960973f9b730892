eco1-signoff-1
==============

``make eco1-signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit de7f28f,
with the synthesis and equivalence make include of the level still
uncommitted in the work tree (committed unchanged as 5e393e5), on the ECO
layout of run eco1-1 and the routed layout of release 1.1 of run
signoff-13. It is the first whole run of the level ``tiree_gwi_eco1``, and
took 37 minutes with the views and the own checks.

The sign-off command ended **SIGNOFF PASS** with 30 checks, the lock and the
frozen layout among them. The record check had no figures of the level to
compare, and wrote them to ``runs/signoff.csv``::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 148 s
    PASS  bench        18 of 18 items passed, 149 s
    PASS  slack        84 of 84 items passed, 306 s
    PASS  equiv        6 of 6 items passed, 389 s
    PASS  rtl          7 of 7 items passed, 491 s
    PASS  lvs          11 of 11 items passed, 694 s
    PASS  mutants      2 of 2 items passed, 742 s
    PASS  drc          3 of 3 items passed, 1207 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tiree_gwi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check against the routed layout of release 1.1 counted 32 cells
added, none removed, resized or moved, and 63 nets rerouted, within the
level's goals (at most 52, 0 and 0). Its clock tree item holds, with the two
added registers excepted as new sinks.

Slack from the sign-off's timing, setup / hold in ns, equal to release 1.1
but for shift mode at the fast corner:

=========  ===============  ===============  ===============
Mode       ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
=========  ===============  ===============  ===============
full       1.812 / 0.408    4.271 / 0.187    4.614 / 0.091
monitor    3.039 / 0.408    4.519 / 0.187    5.138 / 0.091
shift      3.771 / 0.353    4.780 / 0.152    5.138 / 0.071
=========  ===============  ===============  ===============

The views of ``make eco1-views`` (nine Liberty views among them) passed
their checks, and the own checks of the level passed::

    reset X check passed, log in .../eco1/checks/reset_x/netlist_full.log
    FIGURE switch_ns 155.9
    FIGURE min_phase_ns 6.060
    scan shift check passed, 8 chains, 3956 registers in the stitched order
    clock report: every figure within its limit
    power ratio: idle is 10.6 % of load at tt_025C_1v80, within 15.0 %
    35 passed, 0 failed
    check placed: 10 macros legal, every supply pin connected
    new paths: every slack met

=================================  ============  ============
Figure                             release 1.1   release 1.2
=================================  ============  ============
clk_core insertion at ss (ns)      3.148/3.182   3.148/3.182
clk_core skew, worst (ns)          0.421         0.421
clk_core sinks                     3,308         3,310
idle, standard cells at tt (mW)    2.652         2.660
load, standard cells at tt (mW)    25.040        25.049
register clock pin slew at tt      113 ps        119 ps
=================================  ============  ============

The register clock pin slew rose by 6 ps, on the leaf nets that took the
added registers, and stays within 150 ps.
