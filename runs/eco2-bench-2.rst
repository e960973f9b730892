eco2-bench-2
============

The bench of release 1.6 (level ``tiree_gwi_100_eco2``) on RTL: the three
new cases, the internal checks and the hand mutants of the mend, on the
level's copy with and without ``eco/eco2_flush_rtl.patch`` (commit a2696ad).

Cases and timing
----------------

========================  ==================================================  ===============================
Case                      What happens                                        Expected images (model)
========================  ==================================================  ===============================
``flush_write``           frame F (one pair), a pause of 160 us, a write of   F 0x00000001; G 0x00010001,
                          INV_SCALE = 0x39, ``rst_acq_n`` timed so that the   with INV_SCALE 0x39
                          flush reaches the core in the write's ``cfg_done``
                          cycle; after it a null packet, a discarded trace,
                          frame G and a write
``flush_load``            the same with a path-length load, ``rst_acq_n``     F 0x00000001; G 0x00010001,
                          40 clk_hi cycles after its last beat is written     with the new path lengths
                          into the FIFO and held 7 us, so that the copy ends
                          under the flush
``flush_lost``            frame F, then four resets, each after a packet      F 0x00010001; G 0x00000001,
                          unknown to the model: a write and a partial load    with the old configuration
                          in CONFIG_WAIT, a partial load in LOAD_DATA, and a
                          write in REGISTER_APPLY
========================  ==================================================  ===============================

The bench counts clk_hi cycles from the clk_acq edge that writes the last
beat taken into the input FIFO, since every latency from there to the
parser, and from ``rst_acq_n`` to the flush, is a fixed number of clk_core
cycles in full mode. A probe of the parser, outside the repository, showed
the flush of ``flush_write`` in the write's ``cfg_done`` cycle at 10.0 and
12.12 ns::

    PROBE 192995.000 hi19300 reg_write addr 2 value 039 flush 0
    PROBE 193005.000 hi19301 cfg_done err 0 flush 1 frame_open 1 close 1

With 6 cycles in place of 7 the flush comes in REGISTER_APPLY and the write
is lost (the mended copy then fails), and with 8 it comes a cycle late and
release 1.5 passes, so 7 is the only count that tells the two apart. The
copy of ``flush_load`` ends about 400 cycles after the assertion, inside
the 7 us hold, for clk_hi periods up to about 17 ns.

Results
-------

=============================================  ========================  ========================
Run (Verilator and the simulator, 10.0 and     mended copy               release 1.5 copy
12.12 ns)
=============================================  ========================  ========================
``reset_sweep,flush_write,flush_load``         BENCH PASS                BENCH FAIL, 4 errors
``reset_backlog,flush_lost``                   BENCH PASS                BENCH PASS
all 12 runs of the level, Verilator, 10.0 ns   12 BENCH PASS             not run
internal checks, 7 runs (``make                PASS, every count below   ``flush_write`` and
eco2-internal``)                                                         ``flush_load`` fail
13 hand mutants of the mend                    all caught                (unchanged RTL passes)
=============================================  ========================  ========================

Release 1.5 fails as the fault was reported::

    ERROR at 2547457.770 ns: image 0 status beat: got 1:00010001, expected 1:00000001 (SATURATED got 0, expected 0)
    ERROR at 2660807.770 ns: image 1 status beat: got 1:00000001, expected 1:00010001 (SATURATED got 0, expected 0)
    BENCH FAIL: 4 errors in test flush_load

and so does the internal check (``a register write took effect and left
its frame open``, ``a table copy completed and left its frame open``). The
internal counts on the mended copy show each window hit::

    flush_write: 2 register writes and 0 table copies ended their frame (1 and 0 under a flush)
    flush_load:  1 register writes and 1 table copies ended their frame (0 and 1 under a flush)
    flush_lost:  1 register writes and 0 table copies ended their frame (0 and 0 under a flush)
                 4 configuration packets lost to a flush (4 in an open frame)

``signoff run signoff/tiree_gwi_100_eco2.toml --only lock,design,bench``
passed (``bench 18 of 18 items passed``; the runs took 127 s in all). The
new cases add about 1.3 s of Verilator time to the runs they join.

Each new or amended internal check was seen to fail on a bad input:
release 1.5 for the two frame-end checks, a mutant that raises
``cfg_done`` for every packet lost to the flush, a mutant that keeps
``cfg_req`` after the flush, and hand edits for the two amended checks.
The configuration gate check had fired on the fourth reset of
``flush_lost`` on both copies, since the gate opens in REGISTER_WAKE and
the flush then cuts the write. That costs one gated cycle and changes no
register, so the check now excuses a cycle with the flush and the gate
request both high.

Weaknesses
----------

- ``flush_write`` and the fourth reset of ``flush_lost`` are timed to one
  clk_core cycle. A later change that shortens the latency from the FIFO to
  the parser makes ``flush_write`` fail on correct RTL; one that lengthens
  it lets it pass without testing the window, which only the internal
  count "(1 and 0 under a flush)" shows.
- The timed plans hold in full mode only; monitor mode is not covered.
- The 160 us pause assumes that F's pair has been summed (113.6 us at
  10.0 ns, 137.7 us at 12.12 ns); above about 14 ns ``flush_write`` would
  fail on correct RTL.
- The hand mutant that keeps ``cfg_req`` after the flush is caught by the
  bench only through a timing side effect; the internal check catches it
  directly.
- Packets lost in REGISTER_WAKE, LOAD_WAKE and LOAD_HEADER have no case of
  their own.
- Gate-level runs of the new cases are those of the sign-off's gatesim
  check in run signoff-18.
