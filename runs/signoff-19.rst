signoff-19
==========

On a clean checkout of commit 20b9d0b (``build/`` empty) with the locked
files beside it, the grade was built to its final stage as ``make signoff``
builds it (``make g100-gds``, the sign-off's parasitics of
``tiree_gwi_100``, ``make g100-eco``), and then ``make eco2-signoff
SIGNOFF_FLAGS=--record THREADS=8`` ran. Commit 20b9d0b differs from 7bc2205
only in the equivalence checker's job keys and its log excerpt, which the
stage does not read. The grade's final DEF and GDS hashed to release 1.4's
again, and the derivation gave the plan of run eco2-route-2::

    plan: build/eco2/derive/plan.json, 17 cells, 9 moves
    verify: PASS
    start hash: DEF and GDS equal those of release 1.4

The sign-off of ``tiree_gwi_100_eco2`` passed on the stage with the met1 stub
of commit 307a93a, which signoff-18 had failed in routing and drc::

    PASS  frozen       11 of 11 items passed, 211 s
    PASS  slack        84 of 84 items passed, 424 s
    PASS  routing      6 of 6 items passed, 558 s
    PASS  mutants      2 of 2 items passed, 1288 s
    PASS  drc          3 of 3 items passed, 1568 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tiree_gwi_100_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Of the 18 recorded figures two changed from release 1.5's rows of
``runs/signoff.csv``: the cells after synthesis, 14,969 (15,001), and the
wire length, 1.89602e+06 um (1.89597e+06). The worst setup slack is
0.899 ns and the worst hold slack 0.131 ns (shift mode, ff), as in release
1.5. The mutation check listed the five control survivors of run signoff-18
(90, 92, 99, 104 and 108) with the same reasons.

Own checks
----------

``make eco2-signoff`` exited with 2: every own check passed but the clock
report, which read no mean clk_acq arrival of release 1.2, since this
checkout had not built that level (3 figures unread). ``make signoff``
builds it before this level. The base level and release 1.2 were then built
in the same checkout (``make gds``, the sign-off's parasitics of
``tiree_gwi``, ``make eco``, ``make eco1``) with the grade's clock report,
and ``make eco2-clock-report`` passed on the same ECO layout::

    full     ss_100C_1v60  acq mean arrival 2.537 against 2.533 of the reference, +0.004  pass
    clock report: every figure within its limit
    clock reports: all 84 figures of 15 lines equal the released report

The target now builds those references itself when the level is signed off
alone (``eco2-references``), which took 58 s on this build, where they
existed.

The other own checks on the ECO layout:

- reset-X on RTL and netlist, full and monitor: pass;
- rate change over every clk_hi phase: 144.5 ns, reversed 199.2 ns,
  narrowest phase 5.000 ns;
- scan flush: 8 chains, 4,686 registers in the stitched order;
- power ratio: idle 3.390 mW against load 35.882 mW at tt (9.4 %), 2.978
  against 29.250 mW at ss (10.2 %);
- floorplan and pool checks: 36 of 36 and every spare check;
- new paths, 290 endpoints in every mode and corner: worst setup 1.248 ns
  (full, ss), worst hold 0.265 ns (ff);
- internal checks of ``make eco2-internal``, every run passing::

    flush_write: 2 register writes and 0 table copies ended their frame (1 and 0 under a flush)
    flush_load:  1 register writes and 1 table copies ended their frame (0 and 1 under a flush)
    flush_lost:  4 configuration packets lost to a flush (4 in an open frame)

The grade's build, the stage, the sign-off and the own checks ran from
17:58 to 18:45 UTC, with 8 threads for the sign-off and 6 for the router.
