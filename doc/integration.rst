Tiree-GWI integration notes
===========================

Tiree-GWI is delivered as one flat hard block, ``tiree_gwi``, with its ten
SRAM macros inside. This document gives what the chip needs to place,
clock, power and time it. The ports and their protocol are in the interface
document (Tiree-GWI interface), the floorplan in the floorplan document
(Tiree-GWI floorplan). The figures are in Figures at the end, written from
the build of release 1.2 (level ``tiree_gwi_eco1``) by ``make
eco1-integration-tables``; ``make integration-tables`` writes the same
tables from the level ``tiree_gwi``.

Hand-off views
--------------

``make views`` writes the views below into ``build/views`` from the final
layout, 10_eco after ``make signoff`` (``FINAL_STAGE=9_final`` takes the
layout before the ECO round). ``make eco1-views`` writes the same set for
the level ``tiree_gwi_eco1`` into ``build/eco1/views`` from its layout
11_eco1, with the same recipe and checks. Each view is named with the
command that made it.

================  ==================================  ===================================================================
View              File                                Made by
================  ==================================  ===================================================================
layout            ``tiree_gwi.gds``                   ``flow/gds.py`` (``make gds``, ``make eco``), which streams the
                                                      routed DEF with KLayout and merges the cell and SRAM layouts
abstract          ``tiree_gwi.lef``                   ``write_abstract_lef -bloat_occupied_layers`` in
                                                      ``flow/views.tcl``, then ``scripts/open_lef_layer.py --layer met5``
timing            ``tiree_gwi_<mode>_<corner>.lib``   ``write_timing_model`` in ``flow/views.tcl``, one mode and one corner
                                                      a session, from ``tiree_gwi_<mode>_<corner>.sdc`` without its
                                                      driving cell
netlist           ``tiree_gwi.v``                     ``write_verilog -remove_cells`` (fill and tap cells) in
                                                      ``flow/finish.tcl``, with the scan chains
parasitics        ``tiree_gwi_<corner>.spef``         ``extract_parasitics`` with the kit's maximum, nominal and minimum
                                                      rules and ``write_spef`` in ``flow/finish.tcl``
constraints       ``tiree_gwi_<mode>_<corner>.sdc``   ``scripts/write_sdc.tcl`` in ``sta``, from ``constraints/<mode>.sdc``
================  ==================================  ===================================================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the modes
full, monitor and shift. ``make views`` fails unless every check below
passes. Each check was seen to fail on a broken copy of its view (runs
views-1 and views-2 in ``runs/``).

=========  ===================================  =====================================================================
View       Check                                What it holds
=========  ===================================  =====================================================================
SDC        ``scripts/check_views.py sdc``       the written SDC reads in ``sta`` without a message, and its worst
                                                setup and hold slack, total negative slack, ``check_setup`` lines
                                                and the setup and hold slack of every port equal those of the
                                                project's SDC within 0.2 ps, in every mode at every corner
abstract   ``scripts/check_lef.py``             every pin of the routed DEF with its direction, layer and shapes,
                                                the size of the die, the obstruction over the core on met1 to met4,
                                                the supply pins on met5 alone and unobstructed, and no wire on met5
                                                but those pins
timing     ``scripts/check_views.py liberty``   read by ``sta`` without a message, the library name of its level,
                                                mode and corner, every signal pin of the LEF with its direction, the
                                                bus members and the supply pins, setup and hold arcs (inputs) or
                                                clock-to-output arcs (outputs) at every pin with a port delay in the
                                                mode's SDC, on the pin of its own clock alone, no arc at a pin held
                                                by case analysis, the earliest and latest tree paths at the pin of
                                                each clock that times a port, and clk_core from clk_hi in full mode
                                                and from clk_lo in monitor mode, every port delay of shift mode on
                                                scan_clk
layout     ``scripts/check_views.py gds``       every SRAM instance of the DEF in the GDS at its place and
                                                orientation, and every cell of each SRAM's tree with the shapes and
                                                instances of the kit's layout
=========  ===================================  =====================================================================

Constraints
^^^^^^^^^^^

The project's SDC counts each port budget from the mean arrival of the
port's clock at the block's registers, through the procedure
``at_mean_arrival`` of the sign-off installation, which picks the register
nearest that mean as a reference pin. The chip does not have that
procedure, so ``scripts/write_sdc.tcl`` reads the
project's SDC in a timing session of the routed netlist and its parasitics,
records every constraint that the constraint files set, and writes them in
their order with their comments. A port delay becomes a number: the budget
plus the reference register's late clock arrival for ``-max`` and its early
one for ``-min`` (for an output, minus). For clk_core the arrival is counted
from its own source pin, because the timer adds a generated clock's
insertion at that pin to each port delay on it.

The numbers hold at one corner, so there is one file for each mode and
corner. Timing a corner with another corner's file moves the port budgets
by the difference in insertion, which is about 2.6 ns for clk_core between
ss_100C_1v60 and ff_n40C_1v95. The written SDC also sets the clocks
propagated, as for a built tree. The session reads the parasitics before
the SDC, as sign-off's timing does, because the choice of the reference
register follows the arrivals of the session.

Liberty
^^^^^^^

Each view is an extracted model of one cell, ``tiree_gwi``, made from the
written SDC of one mode at one corner in a timing session of its own. The
library is named after the level, the mode and the corner, for example
``tiree_gwi_monitor_ss_100C_1v60`` (``tiree_gwi_eco1_monitor_ss_100C_1v60``
for the ECO level). The chip times the block with the view of the mode
that it runs in.

=======  ==================================  ==========================  ==============================
Mode     View                                Port arcs on                Pins held
=======  ==================================  ==========================  ==============================
full     ``tiree_gwi_full_<corner>.lib``     clk_hi (clk_core), clk_acq  ``test_mode``, ``scan_en`` low
monitor  ``tiree_gwi_monitor_<corner>.lib``  clk_lo (clk_core), clk_acq  ``test_mode``, ``scan_en`` low
shift    ``tiree_gwi_shift_<corner>.lib``    scan_clk                    ``test_mode`` high
=======  ==================================  ==========================  ==============================

Every view holds setup and hold checks from the inputs to their registers,
clock-to-output arcs, the clock pins with their earliest and latest tree
paths, minimum period and pulse width, pin capacitances and limits, and the
supply pins VDD and VSS. The path from an input to its first register is
folded into the setup and hold arcs of the pin, and the path from the last
register to an output into its clock-to-output arc, each with the block's
clock tree from the clock pin. The paths between registers inside the block
are in no view, because they are signed off with the block. The minimum
period written at a clock pin does not stand for them either. It is the
same in views where the clock reaches only the clk_core multiplexer.
Figures, Liberty timing groups lists the groups of every pin in each view.

clk_core is generated inside the block, so its arcs are written against the
clock pin that it comes from: clk_hi in the full view and clk_lo in the
monitor view. The pins of the seven clk_core scan chains therefore have
arcs to clk_hi in one and to clk_lo in the other. The latest sink behind
clk_hi is the clk_core tree's in the full view and the multiplexer's full
side alone in the monitor view, and the reverse holds for clk_lo (Figures,
Clock insertion and skew). In the shift view every stream and scan pin and
``scan_en`` has setup and hold or clock-to-output arcs to scan_clk, and
clk_acq has no arc, because every one of its registers is behind a test
clock multiplexer. clk_hi and clk_lo keep short tree paths in every view,
because the registers of the clk_core multiplexer take them directly and are
on no chain.

The asynchronous inputs (``rate_sel``, ``rst_core_n``, ``rst_acq_n``) have
setup checks only, which come from their 6 ns bound, against the clocks of
the registers that they reach in that mode. Pins that the mode holds by case analysis
have no arc, and a view is valid only with those pins at the mode's values.
``scan_clk`` has no arc in the full and monitor views, where it is no clock.

The views leave out the following, which the chip must not expect from them:

- The model writer leaves out path exceptions that have ``-through`` or
  ``-to``, and warns that the model may then be too tight. The constraints'
  exceptions with ``-to`` are the clock crossings between clk_hi and clk_lo
  and between clk_core and clk_acq, which lie inside the block, so every
  stream and scan pin has arcs to its own clock alone.
- No view models a rate change. Each has clk_core on one side of the
  multiplexer. A change of ``rate_sel`` moves the block from one view to
  the other under the rules of Rate changes below, and neither view times
  it.
- The shift view times shift and capture on scan_clk with ``scan_en`` free,
  and has no functional clock on the chains. A test clocked otherwise is not
  covered.
- The port budgets of the written SDC are not in the arcs, which hold the
  block's own delays from and to its pins. The chip's constraints on the
  paths outside the block take the budgets' place.
- The input driving cell of the project's SDC is left out, and the chip's
  own drivers take its place. The parasitics are the block's own at the
  view's corner.

Abstract and layout
^^^^^^^^^^^^^^^^^^^

The abstract has the die as its size and its origin at the die's lower left
corner. Its obstruction covers the whole die on the wells, li1 and met1 to
met4, and leaves met5 open, where the block has nothing but its supply
straps. The obstruction on met2 and met3 also covers the signal pin
shapes at the die edge, as the abstract writer draws it.

The GDS holds the SRAM layouts of the kit. The merge reads both SRAM files
into one layout, and the ten cells that the two macros share (the OpenRAM
bit cells, sense amplifier, write driver, decoder gates and flip-flop) hold
each of their shapes twice. The geometry is the kit's, which the GDS check
confirms cell by cell.

Placement and routing
---------------------

The stream pins are on the west edge on met3, the input stream in the lower
half and the output stream in the upper half, facing the acquisition
controller. The clock, control and test pins are near the middle of the
south edge on met2. Figures, Pins gives every pin.

The chip must not route over the block on met1 to met4 or place anything in
it. The obstruction covers the whole die on those layers, including the
10.12 um margins at the sides and the 10.88 um margins at the top and bottom
between the core and the die edge, where the block's own wires reach its
pins. The block's parasitics hold nothing above met4 but its own met5
straps, so chip signals routed on met5 over the block are not in its timing.

Power connection
^^^^^^^^^^^^^^^^

The supply pins are the block's met5 straps: horizontal, 1.6 um wide, one
VDD and one VSS in every 27.2 um, from x = 10.12 um to 3,174.00 um
(Figures, Pins). They feed the met4 straps and met1 rails below and the
SRAMs' met4 rings (``vccd1``, ``vssd1``). met5 is the top metal of the kit,
so the chip joins the straps on met5 itself: its met5 grid over the block is
the block's straps, and it reaches them at their ends in the side margins or
by straps of the same pitch and offset. The block's static drop was
computed with every strap held ideal along its whole length, so the drop
along the straps from the point where the chip feeds them belongs to the
chip's share of the budget (Figures, Static IR drop).

Clocks
------

The chip supplies clk_hi (82.5 MHz, from the PLL), clk_lo (25 MHz, the
board reference), clk_acq (40 MHz, from the acquisition controller) and
scan_clk (20 MHz, in test only). All four are asynchronous to each other.
clk_core is made inside the block from clk_hi in full mode and from clk_lo
in monitor mode.

The port budgets count from the mean clk_acq arrival at the port
registers, not from the pin. The chip therefore balances its own clk_acq
tree to the block's clk_acq insertion at each corner: the mean arrival in
Figures, Clock arrivals behind the port delays, which is also what the
written SDC assumes. Figures, Clock insertion and skew gives the latest
arrival and the skew of each tree from the clock report. clk_core's
insertion at ss_100C_1v60 is within the 3.5 ns limit in both modes (3.148
and 3.182 ns in run signoff-14).

Budgets at the pins
^^^^^^^^^^^^^^^^^^^

The stream pins keep 11 ns outside the block for inputs and 10 ns for
outputs, and every other timed pin 40% of its clock's period (Figures, Port
budgets). ``rate_sel``, ``rst_core_n`` and ``rst_acq_n`` have no input
delay. Each is synchronized inside, and its wire to the first stages is
bounded to 6 ns. In shift mode every pin other than the clocks and those
three keeps 20 ns outside, counted from the mean scan_clk arrival.

Resets
------

``rst_core_n`` and ``rst_acq_n`` are asynchronous, active low, and must each
be held low for at least 400 ns (Tiree-GWI specification, Minimum reset
length). The 400 ns assume clk_lo and clk_acq running, because clk_core
runs from clk_lo while ``rst_core_n`` is held and each reset is released
through a synchronizer on its own clock (Tiree-GWI specification, Resets and
clk_core multiplexer). The two resets may be asserted and released in either
order; both together act as ``rst_core_n``. ``in_ready`` rises again at most
8 clk_acq cycles plus 8 clk_core cycles after the later release, and no
sooner than 100 ns after ``rst_core_n`` is released (Tiree-GWI interface,
Resets).

After either reset, and at power-on, the parser discards every beat up to
and including the first beat with ``in_last``. The acquisition controller
therefore sends one null packet before its first real packet, and the first
trace after a reset must carry the first-of-frame bit (Tiree-GWI interface,
Start-up after a reset, and Frames and images). ``test_mode`` and
``scan_en`` are held low in operation.

Rate changes
------------

``rate_sel`` selects clk_hi when high and clk_lo when low, and is
asynchronous. It must stay stable for 200 ns after each change, and clk_hi
must run from before ``rate_sel`` rises until 200 ns after it falls, because
the full side cannot pass the clock on without its own clock. clk_lo must
run through every change as well, since both directions wait for clk_lo
edges. After a change clk_core stops for at most about 150 ns, the change is
complete within 200 ns, and no phase of clk_core is shorter than 6.06 ns
(Tiree-GWI interface, Rate changes; Tiree-GWI specification, clk_core
multiplexer). Traffic continues across a change at the new rate.

Test
----

With ``test_mode`` high, scan_clk clocks every register through the two test
clock multiplexers, the internal resets are held released, and the clock
gates are enabled by ``scan_en``. The eight chains run from ``scan_in[i]`` to
``scan_out[i]``, seven on the clk_core tree and chain 7 on the clk_acq tree.
The registers of the clk_core multiplexer are on no chain (Tiree-GWI
interface, Test mode; Tiree-GWI floorplan, Scan chains). Figures, Scan
chains gives the length of each chain.

A test holds ``test_mode`` high throughout. Each pattern is shifted in with
``scan_en`` high for as many scan_clk cycles as the longest chain has
registers, the shorter chains taking their first bits as padding. A capture
follows with ``scan_en`` low for one scan_clk cycle, in which every clock
gate follows its own enable register, and the result is shifted out while
the next pattern is shifted in. Shift and capture are both timed in shift
mode at up to 20 MHz. No test patterns are delivered with the block.

Release 1.2
-----------

Release 1.2 is the level ``tiree_gwi_eco1``, a functional ECO on the
routed layout of release 1.1. Its ports, pins, pin order, outline, supply
straps and clock tree are those of release 1.1, and so is every placed cell
of that release. The chip takes its views from ``make eco1-views``
(``build/eco1/views``) in place of those of release 1.1.

At the ports, only the status beat changes: bit 15 of beat 1,536 is
SATURATED (Tiree-GWI interface, Frames and images), where releases 1.0 and
1.1 send 0. The pairs field keeps bits 14 to 0, and never exceeds 255. A
controller that reads the pairs count from bits 15 to 0 must mask bit 15.

The ECO's changes to the layout, as the sign-off's frozen check of the
level counts them against the routed layout of release 1.1 (run
eco1-signoff-1):

=====================  =====  ==========================================================================
Change                 Count  Cells and nets
=====================  =====  ==========================================================================
cells added            32     24 cells of the new logic's fan-in cones, the registers ``u_das.clamp``
                              and ``u_sequencer.frame_saturated``, and 6 repair buffers on the new nets
cells removed          0
cells resized          0
cells moved            0
nets rerouted          63     the new nets, the nets that gained a load (cone inputs, the added
                              registers' clock, reset and scan enable leaves), the changed data input
                              of ``u_sequencer.output_status[15]``, and the scan inputs of chains 5
                              and 6 where the added registers joined them
=====================  =====  ==========================================================================

Chains 5 and 6 hold 471 registers each, one more than in release 1.1, and
the other chains are unchanged (Tiree-GWI floorplan). The clock tree has two
more sinks, on existing leaf nets, and no new buffer or gate.

Release 1.3
-----------

Release 1.3 is the level ``tiree_gwi_100``, a 100 MHz grade of release 1.2
that drops into its place on the chip. Its ports, pin shapes and pin order,
outline and supply straps equal those of release 1.2 (the sign-off's frozen
check of the level keeps them against the routed layout of release 1.2), so
the chip floorplan and its routing to the block take either grade. The chip
takes the grade's views from ``make g100-views`` (``build/grade100/views``),
the same set as for the other levels, written from the grade's constraints.

What the chip must provide differs only in clk_hi, which runs at 100 MHz
(10.0 ns) with the same rules: clk_hi runs from before ``rate_sel`` rises
until 200 ns after it falls, ``rate_sel`` stays stable for 200 ns after each
change, and a change completes within 200 ns with no clk_core phase shorter
than 5.0 ns. clk_lo, clk_acq and scan_clk and every port budget are
unchanged.

The chip balances its clk_acq tree to the block's mean clk_acq arrival. One
figure serves both grades: that of release 1.2, 2.575, 1.418 and 0.952 ns at
ss, tt and ff by the sign-off (run signoff-14). The grade's is held to it
by its flow, and its sign-off reads 2.566, 1.446 and 0.980 ns, within 30 ps
at every corner (run g100-signoff-1). Its written SDC therefore differs
from release 1.2's by at most those 30 ps in the port delays.

Release 1.4
-----------

Release 1.4 rebuilds ``tiree_gwi_100`` for metal-only fixes, and the chip
takes its views from ``make g100-views`` as before. Its ports, pin shapes,
pin order, outline and supply straps equal those of release 1.2 (the
sign-off's frozen check), so nothing at the chip's floorplan or routing
changes with it. Its mean clk_acq arrival by the sign-off is 2.553, 1.418
and 0.961 ns at ss, tt and ff, against release 1.2's 2.575, 1.418 and 0.952
ns, within 22 ps at every corner (run g100-signoff-2), so the chip's tree
balanced to release 1.2 serves it. ``in_valid`` and ``out_ready`` now meet a
buf_4 at their pins, which the grade's Liberty views give as the pins'
capacitance.

A later fix of release 1.4 changes met1 to met4 and the vias between them
alone; diffusion, poly, li1 and mcon, and every cell in its place, fill
included, stay. It draws its cells from the spare groups (one in each 250
um bin of the core that holds logic: two inv_2, two nand2_1, two nor2_1,
a21oi_1, o21ai_1, xnor2_1, mux2_1, buf_8, dlygate4sd3_1, sdfrtp_1 and the
group's conb_1), named ``spare_<bin>_<cell>``. Every spare input is tied
through its group's conb_1, and every spare output has an mcon and a met1
stub of its own, so that using a spare means cutting its tie in metal and
wiring its pins in metal. A spare flop is clocked from its unit's gated
clk_core subtree, or from clk_acq beside the stream pins, and is on no
scan chain; a fix stitches a used one into the nearest chain of its tree
in metal, with the group's dlygate4sd3_1 for shift hold, and repairs any
antenna by a jump to a higher layer (Tiree-GWI specification, Release 1.4).

Release 1.5
-----------

Release 1.5 is the level ``tiree_gwi_100_eco2``, a metal-only ECO on the
routed layout of release 1.4. For the chip only the meaning of one register
value changes: a PAIRS_PER_FRAME of 0 sets no count limit, and the pairs
field of the status beat holds at 255 (Tiree-GWI interface, Configuration
registers, and Frames and images). A controller that never writes a value
whose bits 7:0 are all 0 (0x100 is one) sees release 1.4's behaviour. The ports, pin shapes, pin order, outline, supply
straps, clock insertion and arrival, and the timing at every pin are those
of release 1.4, because no cell moves and only met1 to met4 and their vias
change. The chip takes the level's views from ``make eco2-views``, and they
hold the same ports, constraints and clocks as release 1.4's. No timing
exception is added: the new paths from the limit register meet 10 ns with
the single-cycle constraints (run eco2-plan-1 and the level's sign-off).

Release 1.6
-----------

Release 1.6 is the level ``tiree_gwi_100_eco2`` with the mend of
configuration packets against ``rst_acq_n``, made in metal on the same
layout of release 1.4. A register write whose flush reaches the core in
the cycle after the write, or a table copy that ends while ``rst_acq_n`` is
held, now ends the open frame, and a packet that has not taken effect is
lost with the frame left open (Tiree-GWI interface, Resets). A controller
that never asserts ``rst_acq_n`` sees release 1.5's behaviour. The ports,
pins, outline, supply straps, clock report and views are those of release
1.5, and no timing exception is added.

Estimates
---------

The SRAM macros have a typical Liberty view only (TT, 1.8 V, 25 C), which
serves every corner. Every timing figure whose path passes through a macro
carries a 10% derate and is an estimate, and so are the memory columns of
the power figures, which are the same at every corner. The static drop is
computed at the sign-off's power of the workload, to which the sign-off
limits add an estimate of 5 mW for each SRAM macro. The stream pins are
registered at the pins (Tiree-GWI interface, Ports), so their arcs in the
Liberty views do not pass through a macro.

Figures
-------

.. include:: integration_figures.rst
