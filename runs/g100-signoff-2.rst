g100-signoff-2
==============

``make g100-signoff THREADS=8`` on commit cbf2fde, in the level's build
folder: the sign-off's parasitics of 9_final, the ECO round (10_eco), the
whole sign-off run on 10_eco without --record, the hand-off views and the
own checks of ``tiree_gwi_100``. Before it, the same ECO round was judged
twice with ``signoff run --only parasitics,slack,clocks,electrical``.

ECO round
---------

The round gained two guarded hooks of the grade (``eco_fix_script`` and
``eco_final_script``): buffers at the pins of ``in_valid`` and
``out_ready``, and a repair of slew, capacitance and fanout with
``test_mode`` and ``scan_en`` released from case analysis, once before
the round's repair and once after its hold repair.

==========================================  ==========================================================
Try                                         Electrical check on 10_eco
==========================================  ==========================================================
no hooks (g100-route-2)                     FAIL, 21 of 28: test_mode net 1.075 ns at ss, scan enable
                                            buffer 0.73 ns, in_valid and out_ready without buffer
port buffers and the released repair        FAIL, 25 of 28: a hold buffer of the round (clkbuf_1)
before the round's repair                   0.746 ns at ss, 240 um from its load
the same repair again after the hold        PASS, 28 of 28; the hold buffer became a buf_2
repair (kept)
==========================================  ==========================================================

The first try of the port buffers stopped with an error, since ``in_valid``
meets a clock gate's enable, which is kept from repair; the hook releases
such loads while it buffers.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 164 s
    PASS  electrical   28 of 28 items passed, 270 s
    PASS  slack        84 of 84 items passed, 271 s
    PASS  clocks       21 of 21 items passed, 354 s
    PASS  equiv        6 of 6 items passed, 490 s
    PASS  rtl          7 of 7 items passed, 557 s
    PASS  lvs          11 of 11 items passed, 816 s
    PASS  mutants      2 of 2 items passed, 823 s
    PASS  drc          3 of 3 items passed, 1425 s
    FAIL  record       15 of 20 items passed, 0 s
            fail cell_area_um2: 3.0781e+05, recorded as 2.9444e+05 (within 5.89e+03)
            fail max_delays_ns: 11, recorded as 6 (within 0.12)
            fail setup_slack_ns: 0.89887, recorded as 1.8273 (within 0.2)
            fail synth_cells: 14970, recorded as 14673 (within 293)
            fail wire_length_um: 1.8947e+06, recorded as 1.8039e+06 (within 3.61e+04)
    SIGNOFF FAIL tiree_gwi_100 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check but record passed, among them the spare stubs in placement,
routing, antenna, drc and lvs. The record check compares the figures with
release 1.3's rows of ``runs/signoff.csv``, and this run did not write
them: the spare pool adds cell area and wire, synthesis now reads the
shared constraints (14,970 cells; release 1.3 did not), the crossing
bounds are 5.0 and 6.0 ns (``max_delays_ns`` adds the distinct bounds)
and setup slack at ss is 0.899 ns. The run with --record from a clean
checkout is signoff-16.

The views then stopped at the first SDC: the writer refused the ``if`` that
release 1.4 had put into the base clocks file. With the default taken by
one ``set`` (commit 8cefc5b), ``make g100-views`` and ``make views``
wrote and checked every view of both levels.

Own checks, all passed: reset-X on the RTL and the 10_eco netlist in both
modes, the rate change swept over every clk_hi phase, the scan flush of 8
chains and 4,686 registers, the clock report, the power ratio, the case
``warp_first_bin`` (36 passed) and the floorplan, placement and pool
gates on 10_eco.

Figures
-------

Against release 1.3 (signoff-15, its release run release-4 for slack by
mode and corner), in ns unless named. The slack table was written by
``scripts/slack_table.py`` from the two runs' report.json, and holds the
register setup and hold checks only:

=====================  ========================================  =============================================
Mode and corner        Release 1.3, release-4 setup / hold (ns)  Release 1.4, g100-signoff-2 setup / hold (ns)
=====================  ========================================  =============================================
full, ss_100C_1v60     1.827 / 0.583                             0.899 / 0.537
full, tt_025C_1v80     3.316 / 0.284                             3.289 / 0.258
full, ff_n40C_1v95     3.627 / 0.148                             3.638 / 0.135
monitor, ss_100C_1v60  2.739 / 0.583                             1.796 / 0.537
monitor, tt_025C_1v80  3.767 / 0.284                             3.289 / 0.258
monitor, ff_n40C_1v95  4.133 / 0.148                             3.901 / 0.135
shift, ss_100C_1v60    2.739 / 0.410                             1.796 / 0.537
shift, tt_025C_1v80    3.767 / 0.173                             3.289 / 0.240
shift, ff_n40C_1v95    4.133 / 0.082                             3.901 / 0.131
=====================  ========================================  =============================================

=========================================  ===================  ===================  =========================
Figure                                     Release 1.3          Release 1.4          Read by
=========================================  ===================  ===================  =========================
clk_core insertion at ss, full / monitor   3.159 / 3.190        3.404 / 3.456        own clock report
clk_core skew, worst corner                0.460                0.518                own clock report
clk_acq insertion / skew at ss             2.716 / 0.217        2.745 / 0.350        own clock report
mean clk_acq arrival, ss / tt / ff         2.541 / 1.409 /      2.537 / 1.403 /      own clock report
                                           0.952                0.948
the same, by the sign-off                  2.566 / 1.446 /      2.553 / 1.418 /      sign-off clocks
                                           0.980                0.961
against release 1.2 by the sign-off (ps)   -9 / +28 / +28       -22 / 0 / +9         sign-off clocks
register clock pin slew at tt (ps)         101                  107                  sign-off clocks
idle / load standard-cell power at tt (mW) 3.031 / 33.691       3.390 / 35.882       own power ratio
idle share at tt / ss                      9.0 % / 9.7 %        9.4 % / 10.2 %       own power ratio
clock network power, workload (mW)         13.144               15.021               sign-off power
utilization                                46.7 %               46.9 %               sign-off placement
cells after synthesis                      14,673               14,970               sign-off size
placed cells                               26,379               27,615               sign-off placement
wire length (mm)                           1,803.9              1,894.7              sign-off routing
spare cells                                none                 1,050 in 75 groups   pool check
=========================================  ===================  ===================  =========================

Weak points
-----------

- Setup slack at ss in full mode fell from 1.827 to 0.899 ns, on a path
  inside the forward FFT's multiplier
  (``u_fft_fwd.u_multiplier.partial_sum[15]`` to ``middle_sum[8]``); the
  cause was not traced.
- clk_core insertion in monitor mode is within 3.5 ns by 44 ps.
- The sign-off's clock skew figure (``clock_skew_ns``) is 0.726 ns against
  0.406 ns in release 1.3; it is a figure, with no limit in the
  specification, and the own clock report's skew, which the limit binds,
  is 0.518 ns.
