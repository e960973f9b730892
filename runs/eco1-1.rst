eco1-1
======

The first builds of the release 1.2 ECO stage (``make eco1``, stage
11_eco1) on the routed layout of release 1.1 (stage 10_eco, rebuilt with
``make signoff`` from the release 1.1 flow, unchanged), with 4 threads.
The layout has no spare cells, so the change cannot be made in metal alone:
the ECO places new cells on every layer, and reroutes the nets that they
touch.

What the change needs
---------------------

``flow/eco1_cones.py`` simulated the synthesized netlists of release 1.1
and of the patched RTL from the same random register states (256 states
for every register input), and found::

    # eco cones: 2 registers added, 1 changed, 24 cone cells
    added register u_das.clamp
    added register u_sequencer.frame_saturated
    changed register u_sequencer.output_status[15]: D

This is what the patch states, and nothing more: the 3,954 other registers
load the same next state, reset and clock in both netlists, although the
two syntheses differ by 210 cells (13,596 against 13,386). The cones read
18 nets of base registers: ``u_das.sum[24:23]``, ``in_range[11]``,
``valid[11]`` and ``first_pair``, the sequencer's ``summed``,
``close_count``, ``close_queue[0]`` (the last pair field) and
``output_running``, and ``u_clocks.u_core_flush_sync.q``.

First build: slew on a far cone input
-------------------------------------

The cone cells were placed at the centre of the cells on their nets. The
sequencer's copy of the inverter of ``core_flush`` took its input from the
flush synchronizer's own output, about 1 mm away, and the finish stage
reported::

    u_sequencer.eco1_cell_12/C_N            0.50    0.81   -0.31 (VIOLATED)
    u_sequencer.eco1_cell_13/Y              0.50    0.81   -0.31 (VIOLATED)
    u_clocks.u_core_flush_sync.q$_DFF_PP0_/Q    0.50    0.75   -0.25 (VIOLATED)

Cause: a cone input is named by the register that drives it, but that
register's net reaches the sequencer through repair buffers of the base.
Fix: each cone input is moved to the copy of its net, through buffers
alone, whose driver is nearest the new cell, and the cells are placed
again (two passes). The worst slew fell to 0.69 ns, still over the limit.

Second build: repair that reached the base
------------------------------------------

``repair_design`` after the new cells were legalized cleared the slews, but
on the whole design it inserted 10 buffers and resized 7 buffers of the
base, some of them to a smaller size, on nets that placement estimates
call close to their limits while the extracted layout meets them. Not kept.

Kept: repair of the new nets alone
----------------------------------

Every cell and net of the base is marked dont_touch for the repair, and
released after it, so that only the nets of the new cells are repaired.
It inserted 6 buffers in 5 nets and resized 2 of the new cells. The finish
stage's limit report is empty, and the router ended with no violation and
no antenna fault (4 jumpers on 2 nets). Two builds from the same inputs
gave the same DEF.

==========================  ============  ============  ==========
Figure                      first build   second build  kept
==========================  ============  ============  ==========
worst slew (ns)             0.81          within        within
cells added                 26            46            32
base cells resized          0             7             0
nets rerouted (stage)       53            67            59
==========================  ============  ============  ==========

Scan and clocks
---------------

Each added register takes the clock, reset and scan enable nets of the
nearest base register that the patched netlist clocks and resets from the
same nets: ``u_das.clamp`` those of a register of the delay-and-sum behind
its unit gate, ``u_sequencer.frame_saturated`` those of a register on the
ungated clk_core. Each joined the shortest chain of its tree that passes
within 150 um::

    eco scan: u_das.clamp$_DFF_PN0_ joins chain 6 after u_das.iw_addr\[4\]$_DFFE_PN1P_, 471 registers now
    eco scan: u_sequencer.frame_saturated$_DFFE_PN0P_ joins chain 5 after u_output.u_readout.status_word\[25\]$_DFF_P_, 471 registers now

Chains 0 and 3 (469 registers) pass no closer than 150 um to either
register, so the chains of 470 took them. No chain grew by more than one.

Bounds of the ECO's targets
---------------------------

The stage copies 24 cone cells and adds 2 registers: 26 cells of its own
count. The allowance for the cells that follow the copy is derived from
that change:

- repair buffers: one for each net of a base register that a cone reads,
  18, since each can sit far from the cone it feeds;
- shift hold cells: two for each added register, 4, one on its scan input
  and one on the scan input of the register after it;
- antenna diodes: two for each added register, 4, on the same two scan
  connections, the only new nets that may run far.

So ``cells_added`` is bounded by 26 + 26 = 52, ``cells_removed`` by the
stage's count of swept gates (0), and ``cells_moved`` by 0. The kept build
added 32 cells (24 cone cells, 2 registers, 6 repair buffers), removed
none, and moved none.

New paths
---------

``make eco1-paths`` times every input of the added and changed registers and
the scan inputs of the two registers after them, in each mode at each
corner with the stage's own parasitics. Every slack is met. The worst are::

    full     ss_100C_1v60     6.874    1.688  pass  u_sequencer.frame_saturated$_DFFE_PN0P_/D
    full     ff_n40C_1v95    11.314    0.149  pass  u_sequencer.frame_saturated$_DFFE_PN0P_/SCD

The check was seen to fail: with 11 ns of setup uncertainty added to
clk_core in a copy of the constraints, it reported 10 negative slacks and
exited with 1.

Not done or not kept
--------------------

- eqcheck on the routed ECO netlist against the patched RTL ended
  INCONCLUSIVE (exit 2), with the patched and with the base synthesis as
  hints. The routed netlist is proved by the sign-off's equivalence checks.
- The allowance was derived before the build and not tightened to what was
  used (6 of 26).
