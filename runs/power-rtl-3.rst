power-rtl-3
===========

This run builds the clk_core tree that power-rtl-2 proposed, with the unit
gates and ``u_cg_memory`` at the root ahead of their chains, and measures
idle against sustained-load power again. The RTL is that of the
power-rtl-2 trial, now committed, and the flow is the committed flow with a
new clock-tree stage. The layout was taken from synthesis to ``9_final``
(4 threads on cores 8 to 11) and measured with ``make clock_report`` and
``make power-ratio`` (3 threads on cores 12 to 14). Two more layouts went
through the same steps on the same machine, with 3 threads on cores 12 to
14: a control with the RTL and flow of commit dc25055, and a repeat of the
trial, which is the trial RTL on the flow of dc25055. The ratio falls from
52.0 % in the control to 9.8 % at the typical corner, within the 15 %
target. The clk_core insertion delay at the slow corner rises from 4.197 to
4.325 ns, so the layout misses the 3.5 ns target by more than the control
does.

Cause
-----

In the trial every unit gate was copied to the far end of a chain of
buf_16 from the multiplexer. The chains and the delay cells that balance
them stayed clocked at idle, whatever the gates did, and took most of the
9.2 mW left at idle. ``u_cg_memory`` was not copied, so the tree below it
spanned the die and set the latency of every other branch: 6.464 ns at the
slow corner in the repeat. The gates inside the units drove their
registers with no tree, so a FIFO word gate drove 65 registers at 1.4 ns
slew, and the final limits report of the repeat lists 1,470 slew
violations.

Fix
---

``flow/cts.tcl`` now places each unit gate and ``u_cg_memory`` beside the
test multiplexer. The registers behind a unit gate hang from clkbuf_16
taps, as the registers on the root net always did, and each gate drives
buf_16 chains of its own to its taps, or to the memory wrappers' gates for
``u_cg_memory``. A shut gate therefore stops its whole branch. A gate of
more than ``gate_fanout`` (4) chains is copied beside itself, each copy with
the same enable register and ``scan_en``, so that no buffer stage is added
behind it. The gates inside the units get leaf trees of their own before
the clk_acq tree is built, so that the clk_acq tree is balanced with the
latency below its gates in place. The trunk is balanced on a global route
rather than on placement estimates, which had put the memory branches up to
0.25 ns later than extraction did, so that every other branch was padded
past them. The repair now runs before the balance, and the balanced trunk
nets are kept from the later repair, which had buffered the ends of some
chains and spread the registers by up to 0.3 ns.

The gates copied per group of registers are gone, and ``copy_tile`` and
``copy_limit`` are renamed ``gated_tap_tile`` and ``gated_tap_limit``. At
idle 22 of the 175 trunk buffers, 9 of the 122 taps and 42 of the 265 delay
cells switch.

Results
-------

Standard-cell power, memories left out, from ``make power-ratio``; clock
figures from ``make clock_report`` in full mode (monitor mode gives the same
figures within 0.03 ns); timing from the final stage report of each layout.

=============================  ===============  ===============  ===============
Figure                         Control          Trial repeated   This run
=============================  ===============  ===============  ===============
Idle, tt                       17.993 mW        9.174 mW         2.700 mW
Load, tt                       34.591 mW        28.841 mW        27.519 mW
Ratio, tt (target 15 %)        52.0 %           31.8 %           9.8 %
Idle, ss                       14.548 mW        7.638 mW         2.390 mW
Load, ss                       27.886 mW        23.502 mW        22.588 mW
Ratio, ss                      52.2 %           32.5 %           10.6 %
clk_core insertion, ss         4.197 ns         6.464 ns         4.325 ns
clk_core insertion, tt         2.318 ns         3.626 ns         2.393 ns
clk_core insertion, ff         1.528 ns         2.403 ns         1.587 ns
clk_core skew, ss              0.622 ns         0.583 ns         0.359 ns
clk_core skew, tt              0.374 ns         0.428 ns         0.255 ns
clk_core skew, ff              0.249 ns         0.283 ns         0.195 ns
clk_acq insertion, skew, ss    2.232, 0.046 ns  2.887, 0.273 ns  2.647, 0.102 ns
Setup slack, final stage       1.360 ns         0.214 ns         0.814 ns
Hold slack, final stage        0.124 ns         0.073 ns         0.070 ns
Slew violations, final stage   0                1,470            0
Router violations              0                0                0
Antenna violations             0                0                0
Standard cells                 23,599           25,538           24,296
Clock gates (sdlclkp)          119              175              83
=============================  ===============  ===============  ===============

The limits are 3.5 ns insertion and 0.6 ns skew for clk_core, 3.0 and
0.5 ns for clk_acq. The control misses the skew limit at the slow corner,
and all three layouts miss the insertion limit there. The control agrees
with the control of power-rtl-2 (18.003 and 34.527 mW, 52.1 %).

Setup and hold slack by mode, from a separate timing session of each mode
and corner on the routed netlist with the stage's parasitics; setup at the
slow corner, hold the smaller of the two corners:

=========  ===================  ===================  ===================
Mode       Control              Trial repeated       This run
=========  ===================  ===================  ===================
full       +1.363 / +0.122 ns   +0.215 / +0.084 ns   +0.816 / +0.085 ns
monitor    +1.620 / +0.122 ns   +0.264 / +0.084 ns   +2.561 / +0.085 ns
shift      +3.426 / +0.048 ns   +3.459 / -2.117 ns   +3.404 / +0.144 ns
=========  ===================  ===================  ===================

The sign-off command's own extraction and timing of this run's layout
(``--only parasitics,slack,clocks,electrical,antenna``) give setup and hold
slack of +0.983 / +0.069 ns in full, +2.628 / +0.069 ns in monitor and
+3.403 / +0.156 ns in shift mode, over all three corners; the five checks
passed.

The trial's shift-mode hold miss is on the crossing from the clk_acq FIFO
pointers into their clk_core synchronizers, which shift mode times on one
clock: the trial's clk_core tree reaches the synchronizers 3 ns after the
clk_acq tree reaches the pointers.

::

    clock driver u_clocks.u_core_test_mux.u_mux: 10 chains
    clock driver u_cg_memory.u_icg: 33 chains
    clock driver u_cg_warp.u_icg: 11 chains
    trunk balance 4: registers reached from 2.719 to 3.048 ns

    full     ss_100C_1v60  core  3308  20     4.325   0.359  MISS  u_fwd_buf0.p0_writing$_DFF_PN0_/CLK .. u_path_table.p1_rdata[2]$_DFF_P_/CLK
    full     tt_025C_1v80  core  3308  20     2.393   0.255  pass  u_fwd_buf0.p0_writing$_DFF_PN0_/CLK .. u_warp.u_real.step[9]$_DFF_P_/CLK
    full     ff_n40C_1v95  core  3308  20     1.587   0.195  pass  u_fwd_buf0.p0_writing$_DFF_PN0_/CLK .. u_warp.u_real.value[6]$_DFF_P_/CLK

    idle standard-cell power by instance prefix at tt_025C_1v80 (top: clock tree, top-level registers and buffers)
      top              idle   1.999 mW   74.0 %   load  16.880 mW
      u_sequencer      idle   0.212 mW    7.8 %   load   0.212 mW
      u_input          idle   0.179 mW    6.6 %   load   0.392 mW
    power ratio: idle is 9.8 % of load at tt_025C_1v80, within 15.0 %

The latest branch runs from the multiplexer through ``u_cg_memory``, four
buf_16 of the trunk and a capture gate of ``u_path_table``: two gates in
series, which the control does not have. It sets the insertion delay, and
after extraction no balanced branch is later than it.

Checks
------

- The testbench, as the sign-off command runs it (``--only
  lock,design,bench``): bench 17 of 17 runs passed, design passed, lock not
  applicable.
- The equivalence check of the synthesized netlist against the RTL:
  equivalent, exit 0.
- ``make scan-shift`` on the final layout: 8 chains, no mismatches.
  ``make reset-x``: passed on the RTL and the synthesized netlist, in
  monitor and full mode.
- The ``idle`` and ``workload`` runs passed on the routed netlist of all
  three layouts.
- Every test enable of the 83 gates was traced in the final netlist back to
  ``scan_en`` through buffers and an even number of inverters. The enables
  of the 8 unit gates and their 13 copies were traced back to registers;
  their paths have at least 6.396 ns of setup slack at the slow corner.
- The sign-off command on the final layout (3 threads on cores 8 to 10),
  ``--only parasitics,slack,clocks,electrical,antenna``: all five passed, with
  72 of 72 timing items, no clock pin over 150 ps of slew at the typical
  corner and no pin over the 0.5 ns slew limit.

Not run or not checked
----------------------

- clk_core insertion at the slow corner is 4.325 ns, 0.13 ns later than in
  the control and over the 3.5 ns limit. The typical and fast corners are
  later by 0.08 and 0.06 ns and pass.
- 43 of the 62 gates inside the units have combinational enables, as the
  specification describes (Clock gates); only the unit gates' enables come
  straight from registers. These enables are timed as setup and hold
  checks at the gates' latches and were not looked at further.
- The balanced trunk nets are kept from the repair after the clock-tree
  stage. The antenna check on global routes lists six of them, which the
  antenna repair there left alone; after detailed routing four more diodes
  were added, and the final check found no antenna violation, nor did the
  sign-off antenna check.
- The full sign-off, the coverage and mutant checks, the gate-level
  testbench from random starts, the equivalence of the routed netlist, the
  ECO stage and the hand-off views were not run. The control and the trial
  repeated did not go through the sign-off command.
- The power figures have zero delay, so glitch power is not counted.
  Monitor mode and the fast corner were not measured, and the slow-corner
  ratio reuses the typical activity, as the target does.
- The idle split by cell kind, the gate enable traces, the enable slack and
  the timing by mode in the second table come from analysis sessions outside
  the flow, which are not part of the repository.
