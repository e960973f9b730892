trunk-share-1
=============

This attempt shares the clk_core trunk between the groups of one driver, to
cut the power of the top-level clock tree. It was judged at the clock tree
stage with ``make estimate``, ``make clock_report CLOCK_STAGE=7_estimate``
and ``make power-ratio POWER_STAGE=7_estimate``, and the chosen variant
(commit 76f4316) was taken through a whole ``make signoff`` from a clean
checkout, run signoff-10. It was not kept: the layout passed the sign-off
command but missed the specification's 3.5 ns clk_core insertion limit, and
commit 2788a83 restores the trunk of signoff-9.

Cause
-----

In the power report of signoff-9 the clock network takes 19.201 of the
29.004 mW under load, and the 174 trunk buffers 7.867 mW of that. Each group
of up to six taps or gates within 200 um had a chain of buf_16 of its own
from its driver: 95 chains, most of them 1.5 to 3.5 mm long, running side by
side in the trunk channel. The wire of those chains is most of the trunk's
power. The 31 trunk buffers on the ungated root chains take 1.804 mW of the
3.537 mW at idle.

Change
------

Each driver (the multiplexer and each unit gate) got one chain for each band
and side of the trunk channel, to the farthest group on that band and side.
The groups that a chain passes hang on it through a side buffer on the band
(buf_16 for groups of taps, clkbuf_8 for groups of gates). Groups within
800 um of the farthest path kept chains of their own, and the gates that
drive them stayed on the multiplexer. The trunk balance was changed to pad
below side buffers and below repair buffers on trunk nets, since padding
above a shared buffer delayed every group below it and did not converge.

Clock tree stage
----------------

``make estimate`` is a trial global route of the clock tree stage with the
trunk's measured wire values on met3 and met4, as the trunk balance uses.
On the flow of signoff-9 it gives 3.362 / 3.416 ns of insertion at ss in full
/ monitor mode, against 3.364 / 3.419 ns from the extraction of signoff-9.
The power figures below are those of ``make power-ratio`` on the estimated
parasitics, and read about 5 % above the routed ones.

=============================================  ======  ===============  =====  =================
Variant (clock tree stage estimate)            Chains  Insertion, ss    Skew   Idle / load, tt
                                                       full / monitor   (ns)   (mW)
=============================================  ======  ===============  =====  =================
flow of signoff-9                              95      3.362 / 3.416    0.358  3.776 / 30.52
one tree per driver, buffers by a wire budget  --      4.26 (balance)   --     not measured
one chain per band and side, side buffers      24      3.523 / 3.554    0.430  not measured
as above, buf_16 side buffers for taps         24      3.445 / 3.485    0.369  not measured
chains of their own from 1,000 um under the    44      3.471 / 3.538    0.404  2.915 / 27.52
farthest path
chains of their own from 800 um, 76f4316       28      3.456 / 3.495    0.399  2.477 / 25.91
memory gate and multiplexer unshared, units    77      3.444 / 3.493    0.398  not measured
shared but the delay-and-sum
multiplexer tree shared alone                  82      3.765 / 3.824    0.539  not measured
=============================================  ======  ===============  =====  =================

The two lines of 4.26 ns and of the budget tree come from a first form that
put buffers wherever the wire below the last one passed 1,300 um. It gave
the far memory gates nine stages for 3.5 mm, since every group hanging on
the trunk counted against the budget. Other variants of the chosen form
(clkbuf_16 or buf_16 side buffers for gates, two chains to a gate copy,
trunk buffers every 1,500 um, a clkbuf_16 trunk, taps sized to their
fanout) each came out between 3.47 and 3.59 ns in monitor mode.

In every shared variant the latest branch is a memory capture gate that a
shared chain passes, behind its side buffer: the multiplexer, ``u_cg_memory``
(0.6 ns with four chain heads), two or three trunk stages, the side buffer
(0.41 to 0.44 ns) and the capture gate. On signoff-9's trunk the same gate
has no side stage. The trunk balance pads every other branch up to that
latest one, so the extra stage sets the insertion delay of the whole tree.

Whole run, signoff-10
---------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit 76f4316, from a
clean checkout with the locked files beside it, took 58 minutes and exited
with 2. The sign-off command ended SIGNOFF PASS, with 29 checks passed and
the lock compared::

    PASS  slack        84 of 84 items passed, 414 s
    PASS  clocks       21 of 21 items passed, 622 s
    PASS  drc          3 of 3 items passed, 2098 s
    SIGNOFF PASS tiree_gwi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own clock report failed::

    full     ss_100C_1v60  core  3308  20     3.523   0.552  MISS  u_image0.p1_reading$_DFF_PN0_/CLK .. u_twiddle.p0_rdata[24]$_DFF_P_/CLK
    monitor  ss_100C_1v60  core  3308  20     3.563   0.553  MISS  u_image0.p1_reading$_DFF_PN0_/CLK .. u_twiddle.p0_rdata[24]$_DFF_P_/CLK
    clock report: 2 figures over their limits
    power ratio: idle is 9.6 % of load at tt_025C_1v80, within 15.0 %

The reset, rate-change and scan checks passed, as in signoff-9.

==========================================  =================  =================
Figure (10_eco)                             signoff-9          signoff-10
==========================================  =================  =================
Standard cells, idle / load, tt (mW)        3.537 / 29.004     2.419 / 25.345
Clock network, idle / load, tt (mW)         3.535 / 19.201     2.419 / 15.551
Trunk and side buffers, load, tt (mW)       7.867 (174)        4.228 (139)
Balance delay cells, load, tt (mW)          1.007 (311)        1.164 (333)
Idle / load, tt                             12.2 %             9.6 %
clk_core insertion at ss, full / monitor    3.364 / 3.419 ns   3.523 / 3.563 ns
clk_core skew at ss                         0.398 ns           0.552 ns
Setup / hold, full, ss (ns)                 1.350 / 0.461      1.519 / 0.411
Hold, full, ff (ns)                         0.106              0.087
==========================================  =================  =================

The routed layout came out 0.06 ns later than its clock tree stage estimate,
where the flow of signoff-9 matched its estimate within 0.003 ns. The skew
rose from 0.399 to 0.552 ns because the balance times the shared nets on a
global route, and the routed side stages differ more from it than the
chains of their own did.

Result
------

The shared trunk takes 3.7 mW less under load and 1.1 mW less at idle, and
meets the idle target of release 1.1, but not the load target of 24.0 mW.
It breaks the specification's insertion limit, so it was not kept. A tree
that meets both needs the side stage off the memory capture gates without a
chain of their own for each of them, for example gates of the capture
registers placed so that a chain reaches them directly. That was not tried.

Not run or not checked
----------------------

- ``make views`` wrote the hand-off views of signoff-10, and each passed its
  check. Its floorplan, integration and power tables were not written, since
  the layout was not kept.
- The variants marked "not measured" had no power run.
