signoff-20
==========

``make signoff THREADS=8`` on commit 5152c54, from a clean checkout
(``build/`` empty) with the locked files beside it, without
``SIGNOFF_FLAGS=--record``, so that the record check of each level compared
the run's figures with the rows of ``runs/signoff.csv`` that release 1.6
holds. It built all four levels to GDS with the hand-off views and own
checks of each, ran from 19:56 to 22:18 UTC (142 minutes) and exited with
0::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tiree_gwi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tiree_gwi_eco1: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tiree_gwi_100: 31 passed; not applicable: rebuilt, levels, faults
    start hash: DEF and GDS equal those of release 1.4
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tiree_gwi_100_eco2: 31 passed; not applicable: rebuilt, levels, faults

Every own check of the four levels passed, among them on
``tiree_gwi_100_eco2`` the clock report against release 1.4's (all 84
figures equal, mean clk_acq arrival 2.537 / 1.403 / 0.948 ns against
release 1.2's), the power ratio (9.4 % at tt, 10.2 % at ss), the rate change
(144.5 / 199.2 ns), reset-X on RTL and netlist, the scan flush (4,686
registers), the floorplan and pool checks (36 of 36), the new paths
(every slack met) and the internal checks of ``make eco2-internal``::

    internal checks: 2 register writes and 0 table copies ended their frame (1 and 0 under a flush)
    internal checks: 1 register writes and 1 table copies ended their frame (0 and 1 under a flush)
    internal checks: 4 configuration packets lost to a flush (4 in an open frame)

The mutation check of ``tiree_gwi_100_eco2`` listed the control survivors
90, 92, 99, 104 and 108 of runs signoff-18 and signoff-19. The run confirms
that ``make signoff`` from release 1.6's tree builds and signs off all four
levels with the release 1.6 stage in one command.
