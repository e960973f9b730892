release-4
=========

``signoff run --release`` of the levels on the build of signoff-15, with the
checkout brought to commit 30aa243, which adds to 009b610 only documents,
run records, the recorded rows of ``runs/signoff.csv``, the grade's own case
``warp_first_bin`` with its make target, the layout picture of the grade and
the head line of written SDC files, none of which the sign-off reads. The
runs went one after the other, with 8 threads::

    signoff run signoff/tiree_gwi_100.toml -D stage=10_eco --release
    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 257 s
    PASS  drc          3 of 3 items passed, 1408 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tiree_gwi_100: 31 passed; not applicable: rebuilt, levels, faults

    signoff run signoff/tiree_gwi.toml -D stage=10_eco --release
    PASS  lock         3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1404 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tiree_gwi: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/tiree_gwi_eco1.toml --release
    PASS  lock         3 of 3 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 225 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tiree_gwi_eco1: 31 passed; not applicable: rebuilt, levels, faults

Release 1.3 is commit 009b610 with runs signoff-15 and release-4.
