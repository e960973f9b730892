signoff-3
=========

``make signoff`` on commit dc25055, from a clean checkout, took 26 minutes
with 8 threads. The sign-off command ended **SIGNOFF PASS** with 28 checks
passed. The lock check had nothing to compare in that checkout, so it was
not applicable, and the record was written by the run itself
(``--record``).

Two of the project's own checks missed::

    full     ss_100C_1v60  core  3307  20     4.201   0.626  MISS
    power ratio: idle is 52.0 % of load at tt_025C_1v80, over 15.0 %

The reset, rate-change and scan shift checks passed, with 8 chains flushed
and no mismatch. The skew miss came from buffers that the repair on global
routes put into three trunk chains (route-rtl-4). The ratio is the clock
tree's, which stayed clocked at idle (power-rtl-3).
