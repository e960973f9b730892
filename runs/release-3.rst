release-3
=========

``signoff run --release`` of both levels on the build of signoff-14, with the
checkout brought to commit d7b39a0, which adds to ec58de8 only documents,
generated tables, pictures and run records. Both ended **SIGNOFF PASS**, with
the lock and the record checks among their checks:

::

    signoff run signoff/tiree_gwi.toml -D stage=10_eco --release
    PASS  lock         3 of 3 items passed, 2 s
    PASS  drc          3 of 3 items passed, 1281 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tiree_gwi: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/tiree_gwi_eco1.toml --release
    PASS  lock         3 of 3 items passed
    PASS  frozen       7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS tiree_gwi_eco1: 31 passed; not applicable: rebuilt, levels, faults

The two runs took 31 and 16 minutes one after the other. Release 1.2 is
commit ec58de8 with runs signoff-14 and release-3.
