g100-core-1
===========

clk_core insertion and clk_acq skew of the grade's routed layout of release
1.4, on commits 751f040 to cbf2fde, with 3 threads for the trials (each in
a build folder of its own from the placed stages of 751f040) and 6 for the
level's own build. Every figure is read by the own clock report on the
flow's routed layout (9_final, extraction with the kit's rule decks), at ss
unless named; "latest before padding" is the trunk balance's first round in
the clock tree stage's log.

Cause
-----

On the trial layout of run g100-route-2 clk_core insertion was 3.539 ns at
ss, against the 3.5 ns limit. Its clock paths were read stage by stage on
that layout:

- The latest branch before padding, the output FIFO's word gates at
  2.905 ns, ran from the multiplexer through a root buffer, the trunk root
  buffer and four buf_16 stages. Its shared chain had three stages of
  871 um, but its own chain from the cluster point took two buffers for
  871 um: the quotient of the rest and the stage came out a hair above 1,
  and its ceiling was 2. That group was the farthest of its chunk, which
  the cluster scheme gives no more stages than any other.
- With that fixed, the latest branch was the capture gates of
  ``u_image0`` at 2.845 ns, behind ``u_cg_memory.u_icg_1``. The root keeps
  its ``root_direct`` loads whose chains reach farthest on the multiplexer
  and puts the rest behind root buffers. The clock tree stage now logs
  each root load's reach: six loads reach 2,612 to 3,502 um, which all take
  three trunk stages (a stage is at most 1,300 um), and four of them stood
  behind a root buffer, 0.28 to 0.33 ns later than the two on the
  multiplexer.

Trials
------

=======================================  ============  ============  ==============  =====================
Settings of the grade                    latest        clk_core      clk_core        clk_acq
                                         before        insertion,    skew, full      insertion / skew
                                         padding (ns)  full / mon.   (ns)            (ns)
=======================================  ============  ============  ==============  =====================
as in g100-route-2                       2.905         3.539 / n.r.  0.455           2.775 / 0.404
trunk_stage_slack 1.0                    2.845         3.545 / 3.596 0.500           2.819 / 0.422
the same, root_direct 4                  2.838         3.613 / 3.660 0.483           2.969 / 0.591
the same, root_direct 6                  2.582         3.416 / 3.476 0.531           2.897 / 0.529
root_direct 6, gate tree root beside     2.565         3.405 / 3.457 0.520           2.741 / 0.353
its gate (level's build, 9_final)
=======================================  ============  ============  ==============  =====================

(n.r.: not read in that run.) With root_direct 4 the image capture branch
stayed behind a root buffer. With root_direct 6 the clk_acq skew missed its
0.5 ns limit: one word gate of the input FIFO drove its local tree's root
buffer, which the tree builder had put 128 um away in the middle of the
leaves, over a routed net of 376 um, and that branch came out 0.12 ns later
than in the run before, on the same placement. The last row stands each
such root buffer beside its gate (ten of them), so that the clkbuf_16 drives
the wire to the leaves.

Kept
----

- ``flow/cts.tcl``: ``trunk_stage_slack`` (um) lets a chain's rest within
  that much of a whole number of stages count as that number; unset, the
  count is that of release 1.3. The stage logs each root load's reach.
- ``flow/grade100/settings.tcl``: ``trunk_stage_slack 1.0`` and
  ``root_direct 6``.
- ``flow/grade100/acq_tree.tcl``: the root buffer of each gate's local tree
  stands beside its gate.
- The base sets neither; its rebuild through 10_eco gave every DEF of
  release 1.3, and the netlist, bit for bit.

Result on 10_eco, after the ECO round of run g100-signoff-2:

::

    full     ss_100C_1v60  core  4112  20     3.404   0.518  pass  spare_x5y7_flop/CLK .. u_input.u_parser.fw_addr[1]$_DFF_P_/CLK
    full     ss_100C_1v60  acq    669   0     2.745   0.350  pass  spare_x0y5_flop/CLK .. u_input.u_fifo.u_read_sync.q[3]$_DFF_PN0_/CLK
    monitor  ss_100C_1v60  core  4112  20     3.456   0.518  pass  spare_x5y7_flop/CLK .. u_input.u_parser.fw_addr[6]$_DFF_P_/CLK
    full     ss_100C_1v60  acq mean arrival 2.537 against 2.533 of the reference, +0.004  pass
    full     tt_025C_1v80  acq mean arrival 1.403 against 1.378 of the reference, +0.025  pass
    full     ff_n40C_1v95  acq mean arrival 0.948 against 0.919 of the reference, +0.029  pass

``make g100-acq-proof`` on the changed flow: the release 1.2 RTL within
12 / 8 / 6 ps of the grade at ss / tt / ff (limit 30 ps).

Weak points
-----------

- clk_core insertion in monitor mode is within its limit by 44 ps, and the
  skew (0.518 ns) within 0.6 ns by 82 ps. Insertion at ss is 0.84 ns past
  the latest arrival before padding: 0.56 ns of it is the clock's path from
  its pin to the multiplexer's output, where the balance's arrivals start,
  and the rest lies between the balance's global-route estimate and the
  routed layout's extraction.
- root_direct 6 counts the three-stage loads of this layout; a layout whose
  loads take other stage counts would need another figure. The choice by
  stage count is not made by the script.
- The clk_acq skew moved by 0.18 ns between trials on one placement before
  the root buffers stood beside their gates; no second route of the kept
  flow was made to show how far it moves now.
