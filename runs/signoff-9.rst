signoff-9
=========

``make signoff SIGNOFF_FLAGS=--record`` on commit 3404cd5, from a clean
checkout (``build/`` empty) with the locked limit files beside it, took
33 minutes with 8 threads, the own checks included, and exited with 0.
The sign-off command ended **SIGNOFF PASS**, with the lock compared, and
wrote ``runs/signoff.csv``. Its layout differs from that of signoff-8 by the
buffer on the test_mode net.

::

    PASS  lock         2 of 2 items passed
    PASS  bench        18 of 18 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        84 of 84 items passed
    PASS  clocks       21 of 21 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS tiree_gwi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack from the sign-off's timing, setup / hold in ns:

=========  ===============  ===============  ===============
Mode       ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
=========  ===============  ===============  ===============
full       1.350 / 0.461    4.148 / 0.212    4.523 / 0.106
monitor    2.780 / 0.461    4.399 / 0.212    5.095 / 0.106
shift      3.768 / 0.520    4.779 / 0.244    5.137 / 0.116
=========  ===============  ===============  ===============

The own checks that followed gave::

    reset X check passed (RTL and synthesized netlist, monitor and full mode)
    FIGURE switch_ns 155.9
    FIGURE reversal_switch_ns 199.2
    FIGURE min_phase_ns 6.060
    scan shift check passed, 8 chains, 3954 registers in the stitched order
    full     ss_100C_1v60  core  3308  20     3.364   0.397  pass
    full     ss_100C_1v60  acq    666   0     2.698   0.111  pass
    monitor  ss_100C_1v60  core  3308  20     3.419   0.398  pass
    monitor  ss_100C_1v60  acq    666   0     2.698   0.111  pass
    clock report: every figure within its limit
    power ratio: idle is 12.2 % of load at tt_025C_1v80, within 15.0 %

``make views`` wrote the GDS, the LEF, the netlist, Liberty and SPEF for
each corner and a stand-alone SDC for each mode and corner, and each view
passed its check (``LEF check passed: 127 signal pins and 154 supply shapes
on met5 as in the DEF``). The latest clk_core branch at ss ends at
``u_inv_buf0.p0_writing``, the earliest at ``u_das.busy``; the full clock
report is ``build/pnr/reports/10_eco.clocks.rpt``, and the tables of the
Tiree-GWI floorplan and integration notes were written from this run's
build. The register clock pins are within 113 ps at the typical corner.
Utilization is 46.4% with 24,656 placed cells and 13,586 cells after
synthesis. The mutation check drew 30 changes over all modules and 20 in
control logic and caught 93.3% and 70.0%.

Release run
-----------

``signoff run signoff/tiree_gwi.toml -D stage=10_eco --release -j 8`` was
then run on the same build, in the same checkout brought to commit efdc9be,
which adds only the recorded ``runs/signoff.csv``. It took 25 minutes and
ended **SIGNOFF PASS** with 30 checks passed, the lock and the record among
them (``release: true`` in its report). Its DRC notes that density was not
checked. Not applicable: frozen, rebuilt, levels, faults.

::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS tiree_gwi: 30 passed; not applicable: frozen, rebuilt, levels, faults
