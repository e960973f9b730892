Tiree-GWI floorplan
===================

Tiree-GWI is placed as one flat block on a 3:2 die, with its ten SRAM
macros in three rows, the stream logic in a band along the west edge and
the clock, control and test pins at the middle of the south edge. This
document derives the sizes from the netlist and records the figures of the
placement runs. The plan itself is given in the specification (Floorplan).
The figures below come from run place-rtl-5 (see Results) unless another
run is named.

.. image:: layout.png
   :alt: placed layout of run place-rtl-5

The picture is made by ``make picture`` (``flow/layout_picture.tcl``) from
the placed DEF of run place-rtl-5. The grid and the tap cells are left out
of it.

Die and core
------------

The core area follows from the utilization target of 45%, counted as
standard cells and taps plus macros over the core. Flops are counted at the
size of their scan twins, because they are swapped right after the
floorplan. Taps take one site (0.46 um) in every 28 um of row, a share
t = 0.46 / 28 = 1.64% of the rows, which do not run under the macros. With
C the cell area and M the macro area, the core area is

::

   A = (C + M (1 - t)) / (0.45 - t)

The die is 3:2 with a margin of 10.12 um (22 sites) at the sides and
10.88 um (4 rows) at the top and bottom. Its width is rounded to the site
and its height to the row.

============================  ==========================  ===============================================
Quantity                      Value                       Source
============================  ==========================  ===============================================
cell area C (scan sizes)      188,035 um2                 netlist of 13,034 cells
macro area M                  2,751,559 um2               nine of 683.1 x 416.54 um, one of 479.78 x 397.5 um
core area A                   6,675,693 um2               the formula above
die                           3,184.58 x 2,124.32 um      aspect 1.499 after rounding
core                          3,164.34 x 2,102.56 um      6,653,215 um2, origin (10.12, 10.88) um
utilization at the floorplan  45.1%                       netlist cells, scan sizes and taps
utilization after placement   46.0%                       repair and placer buffers included
============================  ==========================  ===============================================

Placement adds about 28% to the cell area through the placer's timing
repair, which takes the placed utilization to 46%. The check allows 45%
with a tolerance of 2 points.

Macro rows and channels
-----------------------

The macros stand in four columns. Column 0 starts at the east side of the
stream band, and the columns are separated by channels. The channel
between columns 1 and 2 lies over the south pins and carries the clk_core
trunk, so it takes the width that is left over and is wider than the
others.

==================  ===========  ======  =============================================
Instance            Row          Column  Orientation
==================  ===========  ======  =============================================
``u_fwd_buf0``      1            0       MX (DEF FS), port 0 faces band A
``u_fwd_buf1``      1            1       MX (DEF FS), port 0 faces band A
``u_disp_table``    1            2       R0 (DEF N), port 1 faces band A
``u_twiddle``       2            0       R0, port 0 faces band A, port 1 band B
``u_inv_buf0``      2            2       R0, port 0 faces band A, port 1 band B
``u_inv_buf1``      2            3       R0
``u_image0``        3            0       R0, port 0 faces band B, port 1 the north band
``u_image1``        3            1       R0
``u_image2``        3            2       R0
``u_path_table``    3            3       R0
==================  ===========  ======  =============================================

=====================  ==========  ============================================
Width                  Value       Derivation
=====================  ==========  ============================================
stream band            150 um      setting, from the core's west edge
channel                64 um       setting, at least 60 um
east margin            50.14 um    setting of 50 um, room for the port 1 pins on the east sides
trunk channel          103.94 um   core width - 150 - 50 - 4 x 683.1 - 2 x 64
=====================  ==========  ============================================

The space between the rows, 2,102.56 - 3 x 416.54 = 852.94 um, is shared
among the bands as 16%, 31%, 31% and 22% from south to north. Each macro is
then moved so that its top edge lies 0.8 um above a multiple of 6.9 um,
which is the global router's cell. The pins along the macro edges routed
at that offset and overflowed at others.

==================  ===========================  ==========
Band                Between                      Height
==================  ===========================  ==========
south               core edge and row 1          139.2 um
A                   rows 1 and 2                 259.7 um
B                   rows 2 and 3                 266.6 um
north               row 3 and core edge          187.5 um
==================  ===========================  ==========

Rows are cut 10 um beside and 4 um above and below each macro. Every row
piece is therefore at least 44 um long in a channel and 40 um in the east
margin, so each one gets taps. No row piece under 14 um remains.

The placer keeps out of the channels and of the east margin, where soft
placement blockages stand. A gap narrower than a macro counts as a channel
(eight blockages). The global placement density is 0.55, which keeps each
unit compact near the macro ports it uses instead of spreading over the
large free core.

Pins
----

=================================  ==========  =======  =============================================
Pins                               Edge        Layer    Span
=================================  ==========  =======  =============================================
``in_*``                           west        met3     0 to 1,042.16 um, lower half
``out_*``                          west        met3     1,082.16 to 2,124.32 um, upper half
clock, control and test pins       south       met2     1,600.32 to 1,684.26 um, within the trunk
                                                        channel (51.6% of the die width)
``VDD``, ``VSS``                   grid        met5     the met5 straps
=================================  ==========  =======  =============================================

Power grid
----------

=====================  ==========  ========  =======  ==============================================
Layer                  Width       Pitch     Offset   Use
=====================  ==========  ========  =======  ==============================================
met1                   0.48 um     2.72 um            rails on the row boundaries
met4                   1.6 um      27.14 um  13.57    vertical straps, cut at the macros
met5                   1.6 um      27.2 um   13.6     horizontal straps, also over the macros
=====================  ==========  ========  =======  ==============================================

Each pitch holds one strap of VDD and one of VSS. The met5 straps cross the
SRAMs and are joined by vias to the vertical sides of their met4 supply
rings (``vccd1`` and ``vssd1``), about 15 straps of each net for every
macro. Signals route on met1 to met4 only.

Scan chains
-----------

Every flop but those of the clk_core multiplexer (``u_clocks.u_core_mux``)
is swapped for its scan twin after the floorplan, with ``SCE`` on
``scan_en``. After global placement the chains are stitched by location.
Each register is assigned to the clk_core or the clk_acq tree by tracing its
clock pin back through buffers and gates to the test multiplexer of its
tree. The registers of each tree are ordered along 40 um horizontal strips
in alternating directions, falling-edge registers first, and cut into
chains of equal length. A register whose data or reset comes from the
other tree or from an asynchronous port within three gates is taken for a
synchronizer's first stage and is never the last register of a chain, so
that no scan output is a crossing.

=========  =========  ==========================
Chains     Tree       Registers (run place-rtl-5)
=========  =========  ==========================
0 to 6     clk_core   404 or 405 each
7          clk_acq    666
=========  =========  ==========================

The clk_acq chain is the longest because that tree holds both stream
FIFOs. It sets the shift length of 666 cycles.

Flow and checks
---------------

``make floorplan`` and ``make place`` run the stages below. Each one reads
the database of the one before, and writes its own database and DEF to
``build/pnr/results``. ``make route_estimate`` runs a trial global route for
congestion and saves nothing.

==================  =========================  ==================================================
Stage               Script                     Work
==================  =========================  ==================================================
1_floorplan         ``flow/floorplan.tcl``     die, rows, macros by query, taps, blockages, pins
2_pdn               ``flow/pdn.tcl``           supply connections and grid
3_scan_swap         ``flow/scan_swap.tcl``     scan flops
4_global_place      ``flow/global_place.tcl``  timing-driven global placement
5_scan_stitch       ``flow/scan_stitch.tcl``   eight chains by location
6_detail_place      ``flow/detail_place.tcl``  design repair, legal placement
==================  =========================  ==================================================

Timing is judged on the full-mode constraints at the slow corner
(ss, 1.60 V, 100 C) with ideal clocks, the 5% variation derate and the 10%
derate of the memory views that the constraints set. ``make place`` ends with
``scripts/check_floorplan.py``, which holds the placed DEF and the flow's
settings to this plan: utilization, aspect, macro rows, columns and
orientations, channels of at least 60 um, pin edges and layers, supply pins
on met5, signal wires on met1 to met4, and the eight chains with their trees,
ends and coverage.

Results
-------

All runs used 6 threads. place-standin-1 placed a stand-in netlist with the
real ports and macros and about 28,600 cells of throwaway logic, whose paths
were not pipelined. The place-rtl runs placed the synthesized RTL, of
13,034 cells up to place-rtl-5 and 13,504 in place-rtl-6. The run records
in ``runs/`` give the causes and fixes.

================  ============  ===========  ==========  ======================  ===================
Run               Utilization   WNS / TNS    Hold        Global route estimate   Note
================  ============  ===========  ==========  ======================  ===================
place-standin-1   46.5%         -12.96 /     0.158 ns    11 cell edges over      stand-in logic
                                -5,874 ns                by 12 tracks
place-rtl-1                                                                      trunk 61.9 um, stopped
place-rtl-2       46.0%         0.194 / 0    0.393 ns    1 edge over by 1        channels 64 um
place-rtl-3       45.6%         -1.007 /     0.394 ns    7 edges over by 7       placer repair off,
                                -5.602 ns                                        not kept
place-rtl-4       46.0%         -0.148 /     0.394 ns    1 edge over by 1        pins in the trunk
                                -0.148 ns
place-rtl-5       46.0%         -0.441 /     0.377 ns    no edge over            trunk blocked
                                -0.644 ns
place-rtl-6       not read      0.129 / 0    -0.087 ns   not run                 sum select in the
                                                                                 delay-and-sum unit
================  ============  ===========  ==========  ======================  ===================

Slacks are those of stage 6_detail_place. The global route estimate counts
cell edges over their capacity after a 20% reduction on met1 to met4, and
every such edge still had free tracks. In place-rtl-5 the two failing
endpoints are in the inverse FFT's multiplier (``product[17:16]``), whose
second stage holds eleven full adders with little wire. Their slack moved
between +0.19 and -0.44 ns over runs 2, 4 and 5 through sizing alone, so
the fix lies in that stage's depth or in the timing repair after the clock
tree, not in the floorplan. From the floorplan to the check, ``make place``
took 26 s (place-rtl-5).

Not run
^^^^^^^

The clock tree, routing, hold repair in shift mode and sign-off's full
run were not part of these runs. An early sign-off run on the DEF of run
place-rtl-4 passed the tap rule and failed the port delays of
``scan_in[6:0]`` and ``scan_out[6:0]`` in the full and monitor modes (0 ns
as written against at least 4.848 ns).
