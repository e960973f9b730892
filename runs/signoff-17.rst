signoff-17
==========

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit a17bf81, from a
clean checkout (``build/`` empty) with the locked files beside it, built all
four levels: release 1.1 as ``tiree_gwi`` through 10_eco, the ECO stage of
release 1.2 and ``tiree_gwi_eco1``, the 100 MHz grade ``tiree_gwi_100`` of
release 1.4 from synthesis through its ECO round, and the metal-only ECO of
release 1.5 on it, ``tiree_gwi_100_eco2``, with the hand-off views and own
checks of each. It took 138 minutes and exited with 1, for one own check of
release 1.5 (below). The sign-off command ended **SIGNOFF PASS** on every
level. This is the run that signs off release 1.5.

::

    SIGNOFF PASS tiree_gwi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tiree_gwi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tiree_gwi_100: 30 passed; not applicable: rebuilt, levels, faults, record
    start hash: DEF and GDS equal those of release 1.4
    PASS  frozen       11 of 11 items passed, 150 s
    PASS  slack        84 of 84 items passed, 224 s
    PASS  routing      6 of 6 items passed, 394 s
    PASS  equiv        6 of 6 items passed, 604 s
    PASS  gatesim      24 of 24 items passed, 651 s
    PASS  lvs          11 of 11 items passed, 813 s
    PASS  mutants      2 of 2 items passed, 1050 s
    PASS  drc          3 of 3 items passed, 1338 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tiree_gwi_100_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The rebuild of the grade gave release 1.4's final DEF and GDS exactly, so
the ECO stage ran on the released masks; its plan and its DEF equal those
of run eco2-route-1 byte for byte. The records of the first three levels
wrote no new row to ``runs/signoff.csv``; the new level wrote its 18.

Own checks
----------

Every own check of the first three levels passed, and on release 1.5 the
clock report against release 1.4 (all 84 figures equal), the power ratio
(9.4 % at tt), reset-X, the rate change, the floorplan and scan gates with
the pool check, the new paths and the views. The scan flush of release 1.5
stopped before simulation::

    scan shift check: chain order from build/eco2/pnr/results/5_scan_stitch.def
    [ERROR ORD-0003] build/eco2/pnr/results/5_scan_stitch.def does not exist.

The level has no stitched layout of its own, since the ECO keeps the grade's
chains. With the grade's chain report and order (commit a47f737) it passed on
this build::

    scan shift check passed, 8 chains, 4686 registers in the stitched order

Release 1.4 against release 1.5
-------------------------------

=====================================  ==================  ==================
Sign-off figure                        ``_100``            ``_100_eco2``
=====================================  ==================  ==================
setup slack, full, ss (ns)             0.899               0.899
hold slack, full / shift, ff (ns)      0.135 / 0.131       0.135 / 0.131
mean clk_acq arrival, ss (ns)          2.553               2.553
clock latency (ns)                     3.067               3.067
power of the workload (mW)             117.649             117.648
clock power (mW)                       15.021              15.021
wire length (um)                       1,894,660           1,895,969
vias                                   208,154             208,352
placed cells / cell area (um2)         27,615 / 307,814    27,615 / 307,814
cells after synthesis                  14,970              15,001
=====================================  ==================  ==================

The worst paths of the block are release 1.4's: the new paths have 1.453 ns
of setup slack at ss and 0.265 ns of hold at ff (``make eco2-paths``). The
ECO's 1,309 um of new wire shows as 0.3 pF of wire capacitance at ss
(322.2 to 322.5 pF).

Bench time in gate simulation
-----------------------------

In this run the level's gatesim check ended 651 s into its sign-off and its
mutants 1,050 s, against 460 s and 773 s for the grade's, whose runs hold no
frame of more than 255 pairs. Each level's whole sign-off took about 22 minutes, since drc sets its
length.

Not run
-------

The release runs (``signoff run --release``) of all four levels passed (run release-6). The own
equivalence check of the routed ECO netlist is not part of ``make signoff``
(run eco2-route-1, ``signoff/pending``).
