Tiree-GWI integration notes
===========================

Tiree-GWI is delivered as one flat hard block, ``tiree_gwi``, with its ten
SRAM macros inside. This document gives what the chip needs to place,
clock, power and time it. The ports and their protocol are in the interface
document (Tiree-GWI interface), the floorplan in the floorplan document
(Tiree-GWI floorplan).

Hand-off views
--------------

``make views`` writes the views below from the routed layout.

==================  =================================================  ==========================================
View                File                                               Notes
==================  =================================================  ==========================================
layout              ``build/pnr/results/10_eco.gds``                   SRAM layouts merged
abstract            ``build/views/tiree_gwi.lef``                      pins on the die edge, supply pins on met5
timing              ``build/views/tiree_gwi_<corner>.lib``             one file for each corner
netlist             ``build/views/tiree_gwi.v``                        with the scan chains
parasitics          ``build/views/tiree_gwi_<corner>.spef``            one file for each corner
constraints         ``constraints/full.sdc``, ``monitor.sdc``,         one file for each mode
                    ``shift.sdc``
==================  =================================================  ==========================================

The SRAM macros have typical Liberty views only. Every timing figure that
rests on them carries a 10% derate and is an estimate.

Placement
---------

The stream pins are on the west edge, the input stream in the lower half
and the output stream in the upper half, facing the acquisition controller.
The clock, control and test pins are at the middle of the south edge. The
block routes signals on met1 to met4 and has its supply pins on met5
straps, so the chip's grid joins it on met5 and must not route over it on
met1 to met4.

Clocks
------

The chip supplies clk_hi (82.5 MHz, from the PLL), clk_lo (25 MHz, the
board reference), clk_acq (40 MHz, from the acquisition controller) and
scan_clk (20 MHz, in test only). All four are asynchronous to each other.
clk_hi must run from before ``rate_sel`` rises until 200 ns after it falls.
``rate_sel`` must stay stable for 200 ns after each change.

The stream port budgets (11 ns input delay, 10 ns output delay) count from
the mean clk_acq arrival at the port registers, not from the pin. The
chip's own clk_acq tree must therefore be balanced to the block's clk_acq
insertion delay, given by the clock report of the final layout
(``make clock_report``) and in the README's results table.

Resets
------

``rst_core_n`` and ``rst_acq_n`` are asynchronous, active low, and must be
held for at least 400 ns. After either reset the acquisition controller
sends one null packet before its first real packet, and the first trace
must carry the first-of-frame bit.

Test
----

With ``test_mode`` high, scan_clk drives every register through the two
test clock multiplexers, and ``scan_en`` selects shift. The eight chains
run from ``scan_in[i]`` to ``scan_out[i]``; chain 7 is on the clk_acq tree
and the longest. The lengths of the final layout are in
``build/pnr/reports/scan_chains.rpt``.
