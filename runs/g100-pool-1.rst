g100-pool-1
===========

The spare pool of the grade (findings K1, K3 to K5, L4, L6, L7), on commits
658aa40 and 7bd6aca with 4 to 6 threads, placed by
``flow/grade100/spare_pool.tcl`` and checked by
``flow/grade100/check_spares.tcl``.

Bins and reach
--------------

Placed before the placement repair, the pool left the repair buffers out of
its bins: ``load_slew12028 lies 377.5 um from the nearest xnor2_1 spare``.
The pool now follows the repair. With bins of 300 um it made 61 groups,
and the trial layout's farthest cell was 302.9 um from an xnor2_1 spare,
because the clock tree and routing repair put buffers at bin edges. Bins
of 250 um make 75 groups (1,050 cells) on the committed flow, and the
trial layout reads::

    check spares: 75 groups of 14 cells, 75 made by the pool, 83 bins with logic cells
    check spares: 2025 inputs tied to their group's tie cell, 975 outputs open, 975 with their met1 stub
    check spares: 1050 spare cells and their tie nets dont_touch, the tie nets routed, 0 flops free for the clock tree
    check spares: flops on the clock of their bin: 11 on u_cg_fft_fwd.u_icg, 4 on u_cg_input.u_icg, 3 on clk_acq, 9 on u_cg_output.u_icg, 13 on u_cg_warp.u_icg, 27 on u_cg_das.u_icg, 8 on u_cg_fft_inv.u_icg
    check spares: since placement, 19 logic cells in bins without a group, the farthest 321.5 um from a spare, rebuffer14001
    check spares: farthest logic cell from a inv_2 spare 263.9 um (limit 300 um), rebuffer1570

The largest distance over all types is 274.1 um (conb_1). Eight bins took
logic after placement only; their 19 cells are reported and not failed.

Seen to fail
------------

A copy of the placed database without group x3y2::

    check placed: spare group x3y2 is gone
    check spares: 60 groups of 14 cells, 61 made by the pool, 61 bins with logic cells
    check spares: farthest logic cell from a inv_2 spare 332.1 um (limit 300 um), rebuffer743
    Error: check_placed.tcl, 84 check spares: 12 faults

A second copy with a stub removed, an input tied high, a mux released from
dont_touch and a flop moved to the ungated clk_core root failed on every
count.

Other checks
------------

- The placed netlist with the pool is equivalent to the RTL (``Verdict:
  EQUIVALENT (exit 0)``), and the early sign-off on the placed layout
  passes constrained, exceptions, sdc and placement.
- On a build of the pool with the earlier clk_acq tree, the sign-off's
  placement, antenna, routing, lvs (11 of 11) and drc (3 of 3) checks
  passed on the routed layout with 793 stubs; structure failed only on the
  trunk net names of g100-acq-2, and passed once they were apart. These
  were not repeated on the committed flow.
- Setup and hold at the flow's final stage were 1.699 / 0.134 ns with the
  pool and 1.697 / 0.138 ns without it on that build.
- Clock of the spare flops: a flop alone in its tile becomes a tap of its
  own with a trunk chain (run g100-route-2).
