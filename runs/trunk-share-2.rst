trunk-share-2
=============

This attempt shares the start of the clk_core trunk chains without a side
stage, takes out the taps that drive a single root inverter of the tree
builder, and lets the trunk balance shorten the delay cells that overshoot
its goal. It was judged at the clock tree stage with ``make estimate``,
``make clock_report CLOCK_STAGE=7_estimate`` and ``make power-ratio
POWER_STAGE=7_estimate`` in scratch checkouts of the flow, and the chosen
variant (commit 361bd7e, with the floorplan tables' reader of 6b81c2a) was
taken through a whole ``make signoff`` from a clean checkout, run
signoff-11. Two of its shared stages broke the clock slew limit, and commit
b96eb34 made the chain heads at a cluster point clkbuf_16; its whole run is
signoff-12.

Cause
-----

trunk-share-1 cut the trunk's power by sharing each driver's chain along a
band, with a side buffer for every group that the chain passed, but the
side stage (0.41 to 0.44 ns) put the memory capture gates behind it past the
specification's 3.5 ns. In the flow of signoff-9 each of the 95 groups has a
chain of its own from its driver: the chains of one driver run side by side
up the trunk channel and along the same band, and most of the trunk's power
is their wire.

Change
------

- **Shared start of the chains.** The groups of one driver on one band and
  side take the stage length of their farthest group's chain. One shared
  chain of such stages runs from the driver up the trunk channel to a cluster
  point, the first stage boundary at or past the band but at least one stage
  short of the farthest group. There the chain heads of the groups stand
  side by side on the shared chain's last net, and each group's own chain
  goes on with stages of the same length. No group takes a stage more than
  the farthest group of its band and side, and none hangs behind a side
  buffer. A cluster point holds at most six heads (``trunk_cluster_limit``),
  since each head adds its input to the shared stage, and the heads are
  clkbuf_16 (7.5 fF, where a buf_16 takes 13 fF; b96eb34, after signoff-11).
  Groups within 400 um of the farthest path of the tree keep chains of their
  own (``trunk_share_margin``).
- **Taps of one root inverter.** 64 of the 162 taps drove only the tree
  builder's root inverter and added a stage to their branch. They are taken
  out, and the inverter hangs on the trunk. The 20 taps that drive a lone
  register stay, so that no register clock pin sees a trunk stage's slew.
- **Balance.** The goal is the latest arrival before any padding. A delay
  cell that overshoots it by more than 20 ps (``balance_tolerance``) gets
  the next shorter cell, or is taken out and its load is not padded again.
  With the taps out, delay cells drive root inverters of two to three times
  a tap's input capacitance and came out up to 0.16 ns longer than their
  nominal delay. The SRAM clock pins are now sinks of the balance: in the
  first form below they were the latest sinks of the clock report and no
  round saw them.

Clock tree stage
----------------

Each line is one variant at the clock tree stage estimate: insertion and
skew from the own clock report at ss, power at tt on the estimated
parasitics (which read 2 to 5 % above routed ones, trunk-share-1), worst
setup and hold slack of the stage report at ss on placement parasitics.
"Limit" is ``trunk_cluster_limit``.

================================================  =======  ===============  =====  ===============  =====  ====
Variant (clock tree stage estimate)               Trunk    Insertion, ss    Skew   Idle / load, tt  Setup  Kept
                                                  buffers  full / monitor   (ns)   (mW)             (ns)
================================================  =======  ===============  =====  ===============  =====  ====
flow of signoff-9                                 174      3.362 / 3.416    0.358  3.776 / 30.52    1.402  --
cluster at the band, no limit                     143      3.327 / 3.373    0.537  3.383 / 27.33    --     no
as above, margin 800 um                           155      3.440 / 3.493    0.483  not measured     --     no
cluster in the channel or on the band, limit 6    126      3.248 / 3.289    0.395  2.868 / 26.71    --     no
as above, limit 3                                 134      3.237 / 3.286    0.424  3.056 / 27.44    --     no
limit 4, SRAM pins in the balance                 131      3.198 / 3.236    0.423  2.881 / 27.04    --     no
cluster at every stage boundary, limit 6          128      3.303 / 3.341    0.551  not measured     --     no
as above, limit 4                                 141      3.215 / 3.264    0.436  not measured     --     no
limit 4, groups of 8 within 300 um                103      3.358 / 3.397    0.323  2.727 / 26.61    1.792  no
limit 4, 84 taps out                              131      3.331 / 3.369    0.405  3.011 / 26.84    --     no
limit 4, 84 taps out, balance shortening          131      3.189 / 3.227    0.417  2.910 / 26.41    1.469  no
limit 6, 84 taps out, balance shortening          126      3.244 / 3.283    0.465  2.817 / 26.00    1.889  no
limit 6, balance shortening                       126      3.227 / 3.264    0.400  2.849 / 26.66    1.770  no
limit 6, groups of 7 within 250 um, 84 taps out   112      3.324 / 3.358    0.440  2.739 / 25.59    1.819  no
limit 6, 64 taps out, clkbuf_1 delay cell         126      3.237 / 3.276    0.442  not measured     1.721  no
limit 4, 64 taps out, balance shortening          131      3.228 / 3.266    0.458  2.842 / 26.54    1.707  no
limit 6, 64 taps out, shortening, 361bd7e         126      3.205 / 3.243    0.398  2.804 / 26.03    1.746  no
as above, clkbuf_16 heads at clusters, b96eb34    126      3.243 / 3.281    0.413  2.742 / 25.72    1.908  yes
================================================  =======  ===============  =====  ===============  =====  ====

Hold slack at the stage was 0.150 ns in every variant, the repair's margin.

The first form put the cluster point at the band in every case. One cluster
net held nine chain heads, and the repair put a buffer into it, which made
an SRAM clock pin behind it the latest sink (0.59 ns for that stage). The
cluster limit and the SRAM pins in the balance cured that. Clusters at every
stage boundary along the band shared no more wire than one cluster point,
since most bands and sides have chains of two stages. Larger groups (300 um,
eight loads) took 28 fewer trunk buffers but 100 more delay cells, and put
the insertion 0.15 ns later. With all 84 one-load taps out, the delay cells
that drove root inverters overshot; the balance's shortening took the
insertion back from 3.369 to 3.227 ns and 150 delay cells out. A clkbuf_1
delay cell (0.2 ns) narrowed the balance's own spread from 0.33 to 0.27 ns
but not the skew of the clock report (0.442 ns), and added cells.

Clock network split at the estimate (tt, load, mW; cells in brackets):

=========================  ===========  ============
Part                       signoff-9    b96eb34
                           flow         (chosen)
=========================  ===========  ============
trunk buffers              9.112 (174)  5.080 (126)
taps                       1.624 (162)  1.069 (98)
delay cells                1.008 (311)  1.049 (316)
gates and their copies     1.201 (208)  0.949 (197)
tree builder's buffers     2.160 (258)  2.142 (258)
multiplexer and other      0.147 (10)   0.094 (8)
register clock pins        5.283        5.283
clock network              20.535       15.666
standard cells, load       30.522       25.720
standard cells, idle       3.776        2.742
=========================  ===========  ============

Whole run, signoff-11
---------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit 6b81c2a (the
flow of 361bd7e), from a clean checkout with the locked files beside it.
The electrical check failed, and the run was stopped after the slack check,
so its later checks, the record and the own checks did not run::

    FAIL  electrical   25 of 28 items passed, 419 s
            fail slew/full/ss_100C_1v60: 11 pins over; worst core_trunk_86_013002/A 0.5048 ns (at most 0.5), core_trunk_82_012998/A 0.5047 ns (at most 0.5)
    PASS  slack        84 of 84 items passed, 422 s

The 11 pins are the buf_16 chain heads at two cluster points: five on a
shared stage of 1,186 um (0.502 ns) and six on one of 1,154 um (0.505 ns).
The next worst trunk pin was at 0.409 ns. The estimate had put the first at
0.466 ns and the second at 0.490 ns, and another cluster of six at 0.543
ns that came out at 0.409 ns routed, so the estimate's slews at the cluster
points are good to about 0.1 ns only. On the routed layout (stage 10_eco,
sign-off's extraction) the own clock report gave 3.165 / 3.201 ns of
clk_core insertion at ss in full / monitor mode and 0.506 ns of skew, and
the power ratio 2.697 / 25.695 mW idle / load at tt (10.5 %), both run by
hand on that build. The layout was not kept: commit b96eb34 makes the
cluster heads clkbuf_16, which at the estimate put the worst trunk slew at
0.448 ns.

Whole run, signoff-12
---------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit b96eb34, from a
clean checkout with the locked files beside it, ended SIGNOFF PASS (29
checks with the lock), and every own check passed; runs/signoff-12.rst has
the excerpts. The worst trunk pin slew at ss is within the 0.5 ns limit
(the electrical check passed).

==========================================  =================  =================
Figure (10_eco)                             signoff-9          signoff-12
==========================================  =================  =================
Standard cells, idle / load, tt (mW)        3.537 / 29.004     2.652 / 25.040
Clock network, idle / load, tt (mW)         3.535 / 19.201     2.650 / 15.131
Trunk buffers, load, tt (mW)                7.867 (174)        4.629 (126)
Taps, load, tt (mW)                         1.614 (162)        1.057 (98)
Balance delay cells, load, tt (mW)          1.007 (311)        1.043 (316)
Idle / load, tt                             12.2 %             10.6 %
clk_core insertion at ss, full / monitor    3.364 / 3.419 ns   3.148 / 3.182 ns
clk_core skew at ss                         0.398 ns           0.421 ns
Setup / hold, full, ss (ns)                 1.350 / 0.461      1.812 / 0.408
Hold, full / shift, ff (ns)                 0.106 / 0.116      0.091 / 0.062
==========================================  =================  =================

The routed layout came out 0.095 / 0.099 ns earlier than its clock tree
stage estimate (3.243 / 3.281 ns), and its power 2.6 % below it.

Result
------

Kept. The idle target of release 1.1 (3.0 mW) and the insertion target
(3.35 ns) are met with 0.35 mW and 0.17 ns to spare. The load target of
24.0 mW is missed by 1.04 mW: of the 15.131 mW of the clock network under
load, 5.282 mW are the register clock pins, which no trunk change touches,
and the trunk buffers still take 4.629 mW for the chains that run from the
cluster points to the groups side by side. Hold at ff came down from 0.106
to 0.091 ns in full mode and from 0.116 to 0.062 ns in shift mode, still
positive.

Not run or not checked
----------------------

- The variants marked "not measured" had no power run, and those marked
  "--" under setup were not read at the stage.
