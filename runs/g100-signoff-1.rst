g100-signoff-1
==============

The first whole sign-off of the level ``tiree_gwi_100``, ``signoff run
signoff/tiree_gwi_100.toml -D stage=10_eco -j 8``, on the working build of
commit 8047113 (the layout of run g100-acq-1), with the project's own checks
of the level beside it. It took 26 minutes. Every check passed but the
record check, which needs a row of the level in ``runs/signoff.csv`` that
only a run with ``--record`` writes::

    PASS  crossings    15 of 15 items passed, 86 s
    PASS  frozen       4 of 4 items passed, 178 s
    PASS  slack        84 of 84 items passed, 306 s
    PASS  clocks       21 of 21 items passed, 423 s
    PASS  rtl          7 of 7 items passed, 529 s
    PASS  ir           2 of 2 items passed, 544 s
    PASS  lvs          11 of 11 items passed, 842 s
    PASS  mutants      2 of 2 items passed, 855 s
    PASS  drc          3 of 3 items passed, 1525 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tiree_gwi_100: run once with --record, and commit it
    figures: ... synth_cells=14673 ... setup_slack_ns=1.8273 hold_slack_ns=0.082033 ...

The crossing check took the twelve reset release registers without an entry
of their own, since each is cleared from the clk_core synchronizer's output
and loads on clk_core. The rtl check leaves 14 of 14,709 compare points
(``u_output.u_readout.status_word``) to random runs.

=================================  ==============================
Own check                          Result
=================================  ==============================
reset from X, RTL and netlist      passed in monitor and full mode
rate change, clk_hi 10.0 ns        144.5 / 199.2 ns, 5.000 ns
scan shift                         8 chains, 4,686 registers
clock report                       every figure within its limit;
                                   clk_acq +0.008, +0.031, +0.033 ns
power ratio                        9.0 % at tt (3.031 / 33.691 mW)
floorplan, final layout            35 passed, utilization 46.7 %
=================================  ==============================

The power ratio first stopped with ``get_property -object_type must be
specified``, because the placement check, run on the final layout before
it, had replaced ``10_eco.v`` with a netlist that holds the fill cells, for
which the timer has no library cell. The check now writes a netlist for the
placed stage only, the final stage's netlist was written again, and the
ratio was measured on it.

Of the 30 mutants of the sign-off's draw none survived, and 15 of the 20 in
control logic were caught. The five survivors are those of release 1.2's
draw or of the same kind: ``u_twiddle.p0_reading`` never reset, two in the
parser's configuration apply, ``u_input.u_fifo.wr_flush`` and
``u_fft_inv.done`` in the sequencer's gate enable (Tiree-GWI verification
plan, Mutation).
