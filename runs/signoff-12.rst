signoff-12
==========

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit b96eb34, from a
clean checkout (``build/`` empty) with the locked limit files beside it,
took 67 minutes with 8 threads, the own checks included, and exited with
0. The sign-off command ended **SIGNOFF PASS**, with the lock compared, and
wrote ``runs/signoff.csv``. Its layout carries the shared clk_core trunk of
trunk-share-2 with clkbuf_16 chain heads at the cluster points.

::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        18 of 18 items passed, 33 s
    PASS  electrical   28 of 28 items passed, 231 s
    PASS  slack        84 of 84 items passed, 232 s
    PASS  clocks       21 of 21 items passed, 453 s
    PASS  mutants      2 of 2 items passed, 682 s
    PASS  lvs          11 of 11 items passed, 1516 s
    PASS  drc          3 of 3 items passed, 2559 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS tiree_gwi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack from the sign-off's timing, setup / hold in ns:

=========  ===============  ===============  ===============
Mode       ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
=========  ===============  ===============  ===============
full       1.812 / 0.408    4.271 / 0.187    4.614 / 0.091
monitor    3.039 / 0.408    4.519 / 0.187    5.138 / 0.091
shift      3.771 / 0.353    4.780 / 0.152    5.138 / 0.062
=========  ===============  ===============  ===============

The own checks that followed gave::

    reset X check passed, log in .../checks/reset_x/netlist_full.log
    FIGURE switch_ns 155.9
    FIGURE reversal_switch_ns 199.2
    FIGURE min_phase_ns 6.060
    rate-change bench passed
    scan shift check passed, 8 chains, 3954 registers in the stitched order
    full     ss_100C_1v60  core  3308  20     3.148   0.421  pass  u_image2.u_macro/clk1 .. u_inv_buf1.u_macro/clk1
    full     ss_100C_1v60  acq    666   0     2.693   0.098  pass
    monitor  ss_100C_1v60  core  3308  20     3.182   0.421  pass  u_image2.u_macro/clk1 .. u_inv_buf1.u_macro/clk1
    monitor  ss_100C_1v60  acq    666   0     2.693   0.098  pass
    clock report: every figure within its limit
    power ratio: idle is 10.6 % of load at tt_025C_1v80, within 15.0 %

Standard-cell power at tt (``build/power/power_ratio.rpt``), against the
release 1.1 targets:

========================  ===========  ===========  ============
Figure                    signoff-9    signoff-12   Target
========================  ===========  ===========  ============
idle (mW)                 3.537        2.652        at most 3.0
load (mW)                 29.004       25.040       at most 24.0
clock network, load (mW)  19.201       15.131
trunk buffers, load (mW)  7.867 (174)  4.629 (126)
taps, load (mW)           1.614 (162)  1.057 (98)
delay cells, load (mW)    1.007 (311)  1.043 (316)
idle / load               12.2 %       10.6 %       at most 15 %
========================  ===========  ===========  ============

``make views`` wrote the GDS, the LEF, the netlist, Liberty and SPEF for
each corner and a stand-alone SDC for each mode and corner, and each view
passed its check (``LEF check passed: 127 signal pins and 154 supply shapes
on met5 as in the DEF``). The latest clk_core sink at ss is the SRAM clock
pin ``u_inv_buf1.u_macro/clk1`` and the earliest ``u_image2.u_macro/clk1``;
the full clock report is ``build/pnr/reports/10_eco.clocks.rpt``. The
register clock pins are within 113 ps at the typical corner. Utilization is
46.3% with 24,426 placed cells and 13,586 cells after synthesis. The
mutation check drew 30 changes over all modules and 20 in control logic
and caught 93.3% and 70.0%. The tables of the Tiree-GWI floorplan,
integration notes and power report and the layout picture were written
from this run's build (``make floorplan-tables FLOORPLAN_RUN=signoff-12``,
``make integration-tables``, ``make power-doc POWER_STAGE=10_eco
POWER_RUN=signoff-12``, ``make picture PICTURE_STAGE=10_eco``).

Release run
-----------

``signoff run signoff/tiree_gwi.toml -D stage=10_eco --release -j 8 --out
build/signoff/release`` was then run on the same build, in the same
checkout brought to commit 3f80c82, which adds only documents, generated
tables, run records, the pending list and the recorded ``runs/signoff.csv``. It took 48
minutes and ended **SIGNOFF PASS** with 30 checks passed, the lock and the
record among them (``release: true`` in its report). Its DRC notes that
density was not checked. Not applicable: frozen, rebuilt, levels, faults.

::

    PASS  drc          3 of 3 items passed, 2836 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tiree_gwi: 30 passed; not applicable: frozen, rebuilt, levels, faults
