eco1-func-1
===========

The function of release 1.2 on the patched copy (``make eco1-src``), before
and beside the whole run of the level.

Bench, coverage and mutants
---------------------------

``signoff run signoff/tiree_gwi_eco1.toml --only design,bench,coverage,mutants``
on the copy::

    PASS  design       14 of 14 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed

Lines 97.9 %, branches 97.1 %, mutants 29 of 30 and 14 of 20 in control
logic, ``bench_pair_cycles`` 4,623. The twelve runs took 61 s together (the
base's twelve, 15 s). The survivors are those of the base's draw, whose
reasons the verification plan gives (Mutation): ``u_das.readout_seen_count[5]``
stuck at 0, and control survivors 90, 91, 99, 104, 107 and 109. The base's
survivor ``u_warp.busy`` stuck at 0 is caught on the copy. The model tests
gave 72 passed, the 15 new ones among them, and no base case changed its
expected output.

Mutants in the new logic
------------------------

No mutant of the sign-off's draw lies in the lines that ``rtl.patch`` adds.
Three more draws were made for review: ``--seed 2`` (21 of 30 and passing
control, so below the 85 % bar), ``--seed 3`` (both bars met), and a draw
with every module but the delay-and-sum and the sequencer kept (43 of 50
caught). None of them lies in the new lines either, because the draw
follows each expression's text and the change is a few expressions among
thousands.

So four changes of the new logic were made by hand in copies of the patched
RTL, each run on the three runs that carry the new cases, in Verilator:

=========================================  ==========================================================================
Change                                     Result
=========================================  ==========================================================================
``clamp`` stuck at 0                       ``frame,saturation_ends`` and ``config,saturation_values`` fail (SATURATED
                                           got 0, expected 1); ``reset_acq,saturation_resets`` passes
flag never cleared at the readout start    all three fail (SATURATED got 1, expected 0)
``clamp`` without the write's              ``frame,saturation_ends`` and ``reset_acq,saturation_resets`` stop on the
qualification                              sequencer's assertion (a clamp in the cycle of ``output_go``)
flag reset to 1                            all three fail on the first image
=========================================  ==========================================================================

Each change was caught by at least two runs. The cases' files, scripts and
logs of these changes are not kept.

Queued frames
-------------

A fourth case, ``saturation_queue``, was added after these runs for the
request of queued frames with alternating flags, and chained after
``stalls``. The bench counts from the streams the frames closed by a
first-of-frame trace whose image has not started; both clamping images
started with three such frames waiting, and the flags came out 1, 0, 0, 0,
1, 0, 0, 0. The run passed in 13.2 s in Verilator, and the level's bench
check passed with its twelve runs taking 83 s together::

    PASS  bench        18 of 18 items passed, 39 s
            note: the runs took 83 s in all; over 40 s makes gatesim and mutants slow

It failed once with a 300 us pause after the first long frame (``image 0
started with 1 closed frames waiting, at least 3 needed``) and once with bit
15 of image 4's expected status beat flipped.
