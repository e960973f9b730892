release-7
=========

``signoff run signoff/tiree_gwi_100_eco2.toml -D stage=11_eco2 --release
-j 8`` on the build of signoff-19, with the checkout brought to commit
60c337f, which adds the recorded rows of ``runs/signoff.csv``, the run
records and the build of the clock report's references to 20b9d0b. None of
these but the rows is read by the sign-off, and the record check compares
the rows with the run's figures::

    signoff run signoff/tiree_gwi_100_eco2.toml -D stage=11_eco2 --release
    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       11 of 11 items passed, 219 s
    PASS  drc          3 of 3 items passed, 1704 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tiree_gwi_100_eco2: 31 passed; not applicable: rebuilt, levels, faults

It exited with 0 and took 29 minutes, beside a run of the equivalence
checker on 4 threads. The release runs of ``tiree_gwi``, ``tiree_gwi_eco1``
and ``tiree_gwi_100``, whose layouts and rows release 1.6 leaves unchanged,
are those of release-6 and were not repeated. Release 1.6 is commit 20b9d0b
with runs signoff-18, signoff-19 and release-7.
