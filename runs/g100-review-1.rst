g100-review-1
=============

Release 1.3 was rebuilt from 009b610 in a work tree of its own, on 4 cores
(``make g100-gds``, ``signoff run --only parasitics``, ``make g100-eco``,
``make g100-power-ratio``, then ``signoff run -D stage=10_eco --only
parasitics,slack``), and set beside the build of signoff-16, which was only
read. The rebuild gives every figure that was compared with release 1.3's
records: setup / hold 1.827 / 0.082 ns at ss, idle / load 3.031 / 33.691 mW
at tt, the same ss paths and the same bench windows. Placement trials ran
global placement of signoff-16's ``3_scan_swap`` under release 1.4's flow
with changed constraints, in a folder of their own. The clock network was
split by ``scripts/power_groups.tcl`` (new in this run).

Setup slack in full mode
------------------------

The worst full-mode path at ss is the same sum in both releases,
``u_fft_fwd.u_multiplier.middle_sum`` (``partial_sum[23:15] +
partial_carry[23:15]``), and the launch and capture clocks differ by about
0.05 ns after pessimism removal. Its adders are slower in release 1.4.

::

    release 1.3 rebuilt from 009b610, full, ss_100C_1v60
     7.6506 0.1359 0.7831  6.3535 v u_fft_fwd._2739_/COUT (sky130_fd_sc_hd__fa_2)
     2.8142 0.1324 0.9088 10.3558 v u_fft_fwd._2744_/SUM (sky130_fd_sc_hd__fa_2)
                                   1.8273   slack (MET)
    signoff-16, full, ss_100C_1v60
     6.4612 0.1719 0.9207  6.9301 v u_fft_fwd._2881_/COUT (sky130_fd_sc_hd__fa_1)
     2.7416 0.1447 1.0493 11.6986 v u_fft_fwd._2886_/SUM (sky130_fd_sc_hd__fa_1)
                                   0.8989   slack (MET)

Synthesis is not the cause. Both netlists build the sum as the same ripple,
an and2 and eight fa_1 (the estimate of synthesis names it "9 bits, sum of
2 rows, small" in both), although release 1.4's synthesis reads the shared
constraints. The cells part at timing-driven global placement, which sizes
for timing: release 1.3 leaves it with seven fa_2, release 1.4 with eight
fa_1, and later repair changes one or two cells at most.

========================================  ======================  =============================
Cells of the sum (``middle_sum[8]``)      Release 1.3 rebuilt     signoff-16
========================================  ======================  =============================
synthesized netlist                       and2_1, 8 fa_1          and2_0, 8 fa_1
``4_global_place`` to ``6_detail_place``  and2_1, 7 fa_2, 1 fa_1  and2_1, 8 fa_1
``10_eco``                                and2_4, 8 fa_2          nand2 and inv, 7 fa_1, 1 fa_2
adders on the path at ss (ns)             6.323                   7.258
data path, clock pin to D (ns)            7.373                   8.271
launch minus capture clock (ns)           0.021                   0.054
setup slack, full, ss (ns)                1.827                   0.899
========================================  ======================  =============================

Release 1.4 tightened the half-period bounds (multiplexer token and
asynchronous inputs) from 6.0 to 5.0 ns. Global placement of signoff-16's
``3_scan_swap`` with release 1.4's flow gave:

=========================================  ==================  =========================================
Constraints at global placement            Cells of the sum    Worst path after global placement
=========================================  ==================  =========================================
as released (both bounds 5.0 ns)           8 fa_1              rst_acq_n to ``u_core_flush_sync.meta``,
                                                               0.25 ns; ``middle_sum[8]`` 0.49 ns
both bounds 6.0 ns                         7 fa_2, 1 fa_1      warp ``middle_sum[8]``, 0.80 ns;
                                                               FFT ``middle_sum[8]`` 1.53 ns
asynchronous inputs 6.0 ns, token 5.0 ns   8 fa_1              FFT butterfly
token 6.0 ns, asynchronous inputs 5.0 ns   8 fa_1              FFT butterfly
as released with ``-close_reachable 1``    8 fa_1              as released
=========================================  ==================  =========================================

The first row equals signoff-16's ``4_global_place.def`` bit for bit. With
both bounds at 6.0 ns the rest of the flow to 9_final gave
``middle_sum[8]`` 1.43 ns at ss (0.81 ns on signoff-16's 9_final by the same
session, with the released constraints and the flow's parasitics). The
rst_acq_n path still met its 5.0 ns bound there (1.46 ns), and
``scan_out[5]`` missed by 0.14 ns before any ECO round. The cause is
therefore the placer's sizing of this sum, which follows the constraints of
release 1.4, and not the netlist. Relaxing either bound alone did not bring
the sizing back, so the trials do not tie it to one path, and the placer's
own worst-slack lines (GPL-0106, -0.71 ns as released and -2.83 ns with
both bounds relaxed) were not explained.

A fix would make this slack independent of the placer's sizing, for example
by having synthesis build the FFT's middle and upper sums and the
butterfly's sums for speed rather than area, or by a setup margin for
clk_core in the repair after the clock tree. Neither was tried, and each
changes the layout of release 1.4, so it belongs to a later release.

Monitor and shift slack
-----------------------

Confirmed from the reports of both builds. In release 1.4 the worst setup
path at ss in monitor and in shift mode is rst_acq_n to
``u_clocks.u_core_flush_sync.meta`` under the 5.0 ns bound::

    signoff-16, monitor, ss_100C_1v60, path delay
     1   59.0807  0.1224  0.2318  0.4718 ^ load_slew11347/X (sky130_fd_sc_hd__buf_12)
     1   62.1513  0.1284  0.2485  1.7482 ^ rebuffer9322/X (sky130_fd_sc_hd__buf_12)
     1   29.0890  0.0835  0.1543  2.5266 v rebuffer10615/Y (sky130_fd_sc_hd__inv_4)
                                  2.5331   data arrival time
                          5.0000  5.0000   max_delay
                                  1.7957   slack (MET)

The arrival passes the pin buffer, seven buf_12 and three inverters of the
repair. In release 1.3 the worst of both modes was the clk_hi path from
``hi_token`` to ``hi_enable`` at 2.739 ns (2.767 ns in release 1.4), and
the same rst_acq_n path had 3.159 ns under 6.0 ns with 2.201 ns of arrival.
The fall from 3.159 to 1.796 ns is the bound (1.000 ns), the arrival
(0.332 ns) and the setup time (0.031 ns). The bound is met in every mode.

=====================================  ========================  ==================
Monitor and shift, ss (ns)             Release 1.3 rebuilt       signoff-16
=====================================  ========================  ==================
worst setup slack                      2.739 (clk_hi token)      1.796 (rst_acq_n)
rst_acq_n to ``u_core_flush_sync``     3.159 of 6.0              1.796 of 5.0
arrival / setup time                   2.201 / 0.640             2.533 / 0.671
=====================================  ========================  ==================

Clock network power
-------------------

Both layouts were split by ``scripts/power_groups.tcl`` in ``sta``, at
tt_025C_1v80 in full mode, on the idle and workload activity of their own
power runs (the same bench windows, 43,533 to 243,533 ns and 89,533 to
505,608 ns). Its groups add up to the power ratio's clock network figure of
each run to 0.1 uW: 3.029 / 21.311 mW for release 1.3 rebuilt, 3.388 /
23.311 mW for signoff-16.

====================================  =========  ========  ========
Change, release 1.3 to 1.4 (mW, tt)   Cells      Idle      Load
====================================  =========  ========  ========
spare flops' clock pins               +75        +0.006    +0.152
clk_acq trunk, spine and clusters     -28        -0.062    -0.031
clk_core tree                         +114       +0.415    +1.879
of it, trunk and tap buffers          +115       +0.303    +1.882
other register clock pins             0          0.000     -0.001
clock network                                    +0.359    +2.000
====================================  =========  ========  ========

The full table by group is in the Tiree-GWI power report (The 100 MHz
grade). The spare flops' clock pin load adds a further 0.027 mW under load
to the drivers of their nets, inside the clk_core and clk_acq rows. The
power ratio's clock network includes the register clock pins, so it reads
21.311 and 23.311 mW where the sign-off's clock group reads 13.144 and
15.021 mW. The idle figures of 3.031 and 3.390 mW are the whole standard
cells, of which the clock network is 3.029 and 3.388 mW.

Not checked
-----------

- The sign-off's own power figures (13.144 and 15.021 mW) were not split;
  the split is that of the project's power scripts.
- The power split was made at tt only, in full mode.
- The layout with both bounds relaxed was taken to 9_final without the ECO
  round and was not signed off; the other trials stopped after global
  placement.
- Only this one sum was traced cell by cell. The next paths of signoff-16
  (``u_fft_inv`` butterfly at 0.975 ns, ``upper_sum[8]`` at 1.082 ns) are
  ripples of fa_1 too, and were not compared with release 1.3.
- ``scripts/power_groups.tcl`` stops on a register without a clock pin or a
  register held still that still switches; it was not run on a bad input.
- The work tree of release 1.3 was removed after the run; its build is not
  kept.
