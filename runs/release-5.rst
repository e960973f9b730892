release-5
=========

``signoff run --release`` of the levels on the build of signoff-16, with the
checkout brought to commit 13d4eaf, which adds to 97aaeba only documents,
run records and the recorded rows of ``runs/signoff.csv``, none of which
the sign-off reads but the record check's rows. The runs went one after the
other, with 8 threads, each with an output folder of its own::

    signoff run signoff/tiree_gwi_100.toml -D stage=10_eco --release
    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 160 s
    PASS  drc          3 of 3 items passed, 1171 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tiree_gwi_100: 31 passed; not applicable: rebuilt, levels, faults

    signoff run signoff/tiree_gwi.toml -D stage=10_eco --release
    PASS  lock         3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1318 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tiree_gwi: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/tiree_gwi_eco1.toml --release
    PASS  lock         3 of 3 items passed, 6 s
    PASS  frozen       7 of 7 items passed, 171 s
    PASS  drc          3 of 3 items passed, 1546 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tiree_gwi_eco1: 31 passed; not applicable: rebuilt, levels, faults

Each exited with 0. Release 1.4 is commit 97aaeba with runs signoff-16 and
release-5.
