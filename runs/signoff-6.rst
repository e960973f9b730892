signoff-6
=========

``make signoff`` on commit 5296270 (the clock gates at the root of the
tree, the FIFO words in a packed array and the bench holding
``test_mode`` through power-on) ended **SIGNOFF PASS** with 29 checks
passed, the lock check among them. The run took 28 minutes with 8 threads.

The own checks passed except clk_core insertion at the slow corner::

    full     ss_100C_1v60  core  3308  20     4.258   0.431  MISS
    full     ss_100C_1v60  acq    666   0     2.428   0.117  pass
    power ratio: idle is 10.5 % of load at tt_025C_1v80, within 15.0 %
    scan shift check passed, 8 chains

Setup slack was +1.101 ns and hold slack +0.105 ns over all modes and
corners. The mutation check caught 93.3 % of all mutants and 70.0 % in
control logic. The latest clk_core sink is a memory clock pin behind
``u_cg_memory`` and a capture gate, and the path to the earliest register
already takes 3.83 ns, so balancing cannot bring the tree under 3.5 ns.
