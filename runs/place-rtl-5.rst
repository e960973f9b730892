place-rtl-5
===========

This run gives the floorplan that ``doc/layout.png`` shows. Two faults of
place-rtl-2 were mended on the way, one run each.

In place-rtl-2 the south pins were allowed over 150 um, wider than the
103.9 um trunk channel, so some stood under the corners of ``u_fwd_buf1``
and ``u_disp_table``. From place-rtl-4 on, the pins are confined to the
channel less its 10 um row cut on each side (1,600.32 to 1,684.26 um).

The floorplan then wrote six soft blockages where eight channels stand. The
trunk channels of rows 1 and 3 measured 103.96 um between macros placed on
the site grid, against the 103.94 um limit that the script compared with.
From place-rtl-5 on, a gap narrower than a macro counts as a channel,
whatever the settings make of the trunk.

=========================  ============  ============  ============
Figure                     place-rtl-2   place-rtl-4   place-rtl-5
=========================  ============  ============  ============
soft blockages             6             6             8
south pin span             150 um        84 um         84 um
utilization                46.0%         46.0%         46.0%
cells after placement      22,020        22,071        21,994
WNS (6_detail_place)       0.194 ns      -0.148 ns     -0.441 ns
TNS                        0             -0.148 ns     -0.644 ns
hold                       0.393 ns      0.394 ns      0.377 ns
route estimate             1 edge over   1 edge over   none over
=========================  ============  ============  ============

The worst endpoint is the same in all three runs,
``u_fft_inv.u_multiplier.product[17]``. Its path has eleven full adders and
almost no wire, and the same stage of the forward engine met with 0.21 ns in
place-rtl-4. Its slack follows the sizing that the placer happens to choose,
not the floorplan, so the run was kept. The stage needs fewer adders, or the
timing repair after the clock tree must close it.

Global route estimate at a 20% reduction on met1 to met4: no cell edge over
capacity. Wire by layer: met1 505,039 um, met2 498,273 um, met3 512,353 um,
met4 94,174 um.

``make place`` took 26 s from the netlist to the check at 6 threads, of
which global placement took 11 s. The same run repeated through the
project's Makefile gave the same slacks, and so did a third one pinned to
cores 0 to 5, where ``make place route_estimate`` took 32 s from an empty
build folder.

Not run: clock tree, routing, DRC, hold repair and sign-off's slack. An
early sign-off on the DEF of place-rtl-4 passed the tap rule (22,071 of
22,071 cells) and failed the port delays of ``scan_in[6:0]`` and
``scan_out[6:0]`` in the full and monitor modes, which the constraints give
as 0 ns.
