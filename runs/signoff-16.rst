signoff-16
==========

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit 97aaeba, from a
clean checkout (``build/`` empty) with the locked files beside it, built
all three levels: release 1.1 as ``tiree_gwi`` through 10_eco, the ECO stage
of release 1.2 and ``tiree_gwi_eco1``, and the 100 MHz grade
``tiree_gwi_100`` of release 1.4 from synthesis through its ECO round, and
the hand-off views and own checks of each. It took 108 minutes and exited
with 0. The sign-off command ended **SIGNOFF PASS** on every level, and every own check
of every level passed. This is the run that signs off release 1.4.

::

    PASS  lock         3 of 3 items passed, 1 s
    SIGNOFF PASS tiree_gwi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    SIGNOFF PASS tiree_gwi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 199 s
    PASS  electrical   28 of 28 items passed, 276 s
    PASS  slack        84 of 84 items passed, 277 s
    PASS  clocks       21 of 21 items passed, 436 s
    PASS  lvs          11 of 11 items passed, 898 s
    PASS  mutants      2 of 2 items passed, 916 s
    PASS  drc          3 of 3 items passed, 1564 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tiree_gwi_100: 30 passed; not applicable: rebuilt, levels, faults, record

The base's DEFs from 1_floorplan to 10_eco and its synthesized netlist equal
those of release 1.3 bit for bit (sha256 against the build of signoff-15),
although the flow's clock tree and ECO scripts and the base clocks file
changed in release 1.4: each change is guarded by a setting that only the
grade sets, and the clocks file evaluates to the same constraints. The
record check wrote the figures of each level to ``runs/signoff.csv``; those
of ``tiree_gwi`` and ``tiree_gwi_eco1`` are unchanged, and 8 of the 18
rows of ``tiree_gwi_100`` are new:

====================  ==================  ==================
Figure                Release 1.3         Release 1.4
====================  ==================  ==================
cell_area_um2         294,436             307,814
hold_slack_ns         0.082               0.131
max_delays_ns         6                   11
power_mw              115.509             117.648
setup_slack_ns        1.827               0.899
synth_cells           14,673              14,970
timed_endpoints       37,529              37,545
wire_length_um        1,803,910           1,894,660
====================  ==================  ==================

The grade's 9_final and 10_eco DEFs equal those of run g100-signoff-2 bit
for bit, so every figure of that run holds here but the record check, which
this run wrote; the side-by-side table against release 1.3 is in that
record. The own checks of the grade: reset-X on RTL and netlist, the rate
change over every clk_hi phase, the scan flush of 8 chains, the clock
report (clk_core insertion 3.404 / 3.456 ns at ss, clk_acq 2.745 / 0.350
ns), the power ratio (9.4 % at tt), the case ``warp_first_bin`` and the
floorplan, placement and pool gates on 10_eco.
