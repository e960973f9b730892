place-rtl-3
===========

In place-rtl-2 the global placer's timing repair added 52,535 um2 (+28%) to
the cell area, 8,465 buffers and inverters on a netlist of 13,034 cells:

::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 52535.386 um^2 (+27.94%)

The repair runs first at an overflow of 0.3, where the placement is still
rough, so the buffers were thought to serve wires that the final placement
no longer has. place-rtl-3 turned that repair off
(``global_placement -keep_resize_below_overflow 0``) and left the wires to
``repair_design`` after stitching.

=====================  ============  ============
Figure                 place-rtl-2   place-rtl-3
=====================  ============  ============
cells after placement  22,020        16,984
cell area              245,445 um2   218,628 um2
utilization            46.0%         45.6%
WNS / TNS              0.194 / 0     -1.007 / -5.602 ns
global placement       13.6 s        32.2 s
route estimate         1 edge over   7 edges over
=====================  ============  ============

The guess was wrong. ``repair_design`` still added 3,915 buffers, for slew
and load only, and the worst path became a buffer select from
``u_sequencer.inv_state`` that fans out over the delay-and-sum datapath.
Its slew buffers took 3.9 ns before eleven full adders:

::

   0.74    0.74 ^ u_sequencer.inv_state[1][1]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
   ...
   0.43    4.64 ^ load_slew53834/X (sky130_fd_sc_hd__buf_6)
   ...
  12.28   data arrival time   -1.01 slack (VIOLATED)

The placer's repair sizes and buffers such nets for timing, so it was kept
on. The select, which reaches a wide datapath with no register of its own
near it, is a point for the delay-and-sum RTL.
