signoff-18
==========

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit ff06d22, from a
clean checkout (``build/`` empty) with the locked files beside it, built all
four levels with the hand-off views and own checks of each. It took 160
minutes (beside other work) and exited with 2, for the sign-off of
``tiree_gwi_100_eco2``::

    SIGNOFF PASS tiree_gwi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tiree_gwi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tiree_gwi_100: 30 passed; not applicable: rebuilt, levels, faults, record
    start hash: DEF and GDS equal those of release 1.4
    FAIL  routing      5 of 6 items passed, 790 s
            fail rules/Min_Area/met1: 1 in build/signoff/eco2_final/routing/violations.txt: u_input._0144_ at 878.825 830.450 um
    FAIL  drc          3 of 4 items passed, 1572 s
            fail rule/m1.6: 1 of 'm1.6 : min. m1 area : 0.083um²' at (878.83, 830.45) in tiree_gwi
    SIGNOFF FAIL tiree_gwi_100_eco2 (not signed off): 28 passed; failed: routing, drc; not applicable: rebuilt, levels, faults, record

The first three levels gave every figure of their own sign-offs
(signoff-12, signoff-14 and signoff-16), and wrote no new row of
``runs/signoff.csv``. The grade's final DEF and GDS hashed to release 1.4's,
so the ECO stage ran on the released masks, and its plan equals that of run
eco2-route-2.

Cause and fix
-------------

The join of ``u_input._1739_/B1`` onto C1 leaves ``u_input._0144_`` with
its driver, the nand2_1 ``u_input._1026_``, alone. The stage keeps the
landing of every pin of a touched net and routes the rest, so this net kept
its li1-to-met1 via alone, whose met1 pad (0.29 x 0.23 um, 0.067 um2) is
under met1's minimum area of 0.083 um2. The trial sign-off of run
eco2-route-2 ran frozen, electrical and slack, and not routing or drc. Such
a net now keeps 0.5 um of its start wire from the pad as a met1 stub
(0.126 um2 with the pad), which is an obstruction of the scratch session
(commit 307a93a)::

    - u_input._0144_ ( u_input._1026_ Y ) + USE SIGNAL
      + ROUTED li1 ( 878825 830450 ) L1M1_PR
      NEW met1 ( 878825 830450 ) ( 878325 * ) ;

On the stage of the working build, routing then passed 6 of 6 and frozen 11
of 11, and the clock report equalled release 1.4's in all 84 figures. The
level is signed off on the fixed layout in run signoff-19.

Own checks
----------

Every own check of the four levels passed, on release 1.6 the clock report
against release 1.4 (all 84 figures), the power ratio (9.4 % at tt), reset-X
on RTL and netlist, the rate change (144.5 ns), the scan flush, the floorplan
and scan gates with the pool check, the new paths into 290 endpoints and the
internal checks of ``make eco2-internal``::

    internal checks: 2 register writes and 0 table copies ended their frame (1 and 0 under a flush)
    internal checks: 1 register writes and 1 table copies ended their frame (0 and 1 under a flush)

Checks of release 1.6 that passed here and do not depend on the stub: lock,
design, bench (the three new cases on RTL), coverage, mutants, gatesim (the
new cases on the netlists), equiv, rtl, structure, crossings, frozen,
slack, electrical and clocks. The mutation check passed with five control
survivors:

- 90, ``u_twiddle.p0_reading`` never reset, as in earlier releases;
- 92, ``at_final && beat_last`` stuck at 0 in the logic of ``cfg_req``
  alone, which withdraws the request at the start of a correct load's copy
  rather than at its end; the grant matters only in CONFIG_WAIT, so nothing
  changes at the ports;
- 99, the REGISTER_APPLY arm never taken in the logic of ``cfg_req``, which
  leaves the request up after a write until the next flush or packet; a
  grant still needs an empty pipeline, so the next packet applies at most a
  cycle sooner, which the interface does not bound;
- 104, ``wr_flush`` stuck at 0 in the input FIFO's write, and 108,
  ``fft_inv_done`` stuck at 0 in the inverse engine's gate enable, of the
  kinds that earlier releases listed.

The reasons are read from the RTL; no survivor was run at the ports by
hand. 92 and 99, applied by hand to a copy of the level's source, are each
caught by the internal request checks in the runs ``config``,
``flush_load`` and ``flush_write``::

    ERROR at 4070.000 ns: configuration request withdrawn while the packet is still held
    ERROR at 27990.000 ns: configuration request still up in the cycle that ends the packet

The sign-off's mutation check runs the bench alone, without those checks.
