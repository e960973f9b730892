release-6
=========

``signoff run --release`` of the four levels on the build of signoff-17,
with the checkout brought to commit 86b9261 for the first run (the recorded
rows of ``runs/signoff.csv`` and the scan fix of a47f737 added to a17bf81)
and to 70b1b27 for the others, which add only documents and run records,
none of which the sign-off reads but the record check's rows. The runs went
one after the other, with 8 threads, each with an output folder of its own::

    signoff run signoff/tiree_gwi_100_eco2.toml -D stage=11_eco2 --release
    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       11 of 11 items passed, 203 s
    PASS  drc          3 of 3 items passed, 1287 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tiree_gwi_100_eco2: 31 passed; not applicable: rebuilt, levels, faults

    signoff run signoff/tiree_gwi_100.toml -D stage=10_eco --release
    PASS  frozen       4 of 4 items passed, 208 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tiree_gwi_100: 31 passed; not applicable: rebuilt, levels, faults

    signoff run signoff/tiree_gwi.toml -D stage=10_eco --release
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tiree_gwi: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/tiree_gwi_eco1.toml --release
    PASS  frozen       7 of 7 items passed, 195 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tiree_gwi_eco1: 31 passed; not applicable: rebuilt, levels, faults

Each exited with 0 and took 21 to 22 minutes. Release 1.5 is layout commit
a17bf81 with runs signoff-17 and release-6.
