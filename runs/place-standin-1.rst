place-standin-1
===============

The first pass through all six stages ran on a stand-in netlist, because
the RTL was not yet complete. It had the block's ports, the ten macros under
their instance names, the clock multiplexer cells named by the constraints,
and 28,662 cells of throwaway logic whose multipliers were not pipelined.
The settings were those of the plan with 80 um channels and a 60 um east
margin. The run was made to find faults in the scripts, not to judge
timing.

======================  ==========================================
Figure                  Value
======================  ==========================================
die                     3,271.28 x 2,187.84 um
utilization             46.5%
cells after placement   45,783 (449,197 um2), 55,513 taps
WNS / TNS               -12.96 / -5,874 ns, logic of the stand-in
global route estimate   11 cell edges over by 12 tracks, all with free tracks
floorplan to placement  21 s
======================  ==========================================

Every check of ``scripts/check_floorplan.py`` passed: eight chains of 459
or 460 registers on clk_core and 371 on clk_acq, none ending on a
synchronizer's first stage, and the 14 registers of the clk_core
multiplexer on no chain.

The check was then seen to fail on three bad inputs made from this run:

=====================================================  ===============================================
Bad input                                              Result
=====================================================  ===============================================
DEF with ``in_valid`` moved to y = 1,827.22 um         FAIL pins: not in the west edge's lower half
DEF with ``u_fwd_buf0`` turned to N                    FAIL macro u_fwd_buf0 orientation: N (plan FS)
chains stitched with both trees as one (8 chains)      FAIL scan chains 0 to 4, 6 and 7: registers on
                                                       acq and core; chain 7 ends on a first stage
=====================================================  ===============================================

Each failing run exited with status 1. Chain 5 of the mixed stitch happened
to hold registers of one tree and passed, which is correct.
