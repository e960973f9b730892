power-rtl-4
===========

This trial gated the registers that the FFT engines clock in every cycle
while they hold their value, and the parser's table copy path, and counted
the register clock edges of the RTL before and after with ``make
register-edges``. It was made from the RTL of signoff-9, with 4 threads on
cores 10 to 13. No layout was built, so every power figure below is an
estimate from the RTL activity, not a figure of the layout's power report.
The change was not kept, and its RTL is not in the repository: the estimated
saving is at most 0.7 mW under load, below what the trunk chains of the
new gate copies may cost, and the new gates would put the FFT registers
behind two gates in series, as the memory capture registers are, in a tree
whose latest branches already end there with 0.081 ns of margin in monitor
mode.

Method
------

``make register-edges`` runs the ``idle`` and ``workload`` runs of the
testbench on the RTL in the four-state simulator, each first to read its
window and then with every level of the RTL dumped over that window, as
``make power-ratio`` does on the routed netlist. ``scripts/register_edges.py``
takes every register bit of the synthesized netlist and the gates in front
of it, and counts the rising edges of the innermost gate's output (or of
``clk_core``, ``clk_acq_int``, ``clk_hi`` or ``clk_lo``) and the value
changes of the register in the dump. The windows are those of signoff-9:
105,158 to 609,333 ns for load (41,599 clk_core cycles) and 45,183 to
245,183 ns for idle (16,502 cycles). The base figures come from the RTL and the synthesized netlist of signoff-9.

Two figures turn edges into power. The 1.33 uW of the first estimate is the
register clock-pin power of signoff-9 (5.282 mW) over all 3,972 registers.
Only 1,476.8 registers at full rate are clocked in the load window, so the
same 5.282 mW is 43.3 fJ for each register clock edge, 3.58 uW for a
register clocked in every cycle (idle: 0.596 mW over 2,579,260 edges,
46.2 fJ). The tables give both.

Analysis
--------

Under load the unit gates of both FFT engines are open in 41,590 of the
41,599 cycles, and their 920 registers take 62 % of all register clock
edges. An engine reads one butterfly every two cycles, so many of its
registers load in one cycle of two, or once a stage:

==================================  =========  =======  ================  =========================================
Group (each engine)                 Registers  Changes  Gate              Enable
==================================  =========  =======  ================  =========================================
A operand, scale bit, real results  100        49.9 %   ``u_cg_operand``  ``~phase``
B operand, imaginary difference     48         49.4 %   ``u_cg_sample``   ``phase``
butterfly counts                    24         50.0 %   ``u_cg_count``    ``read_upper | write_upper``
pass and stage settings             18         0.4 %    ``u_cg_stage``    a start, or the last butterfly of a stage
==================================  =========  =======  ================  =========================================

The groups are ``top_first``, ``top_second``, ``halve_delay``, ``sum_real``
and ``difference_real`` (A); ``u_multiplier.sample_real``,
``sample_imaginary`` and ``difference_imaginary`` (B); ``read_index``,
``tw_addr`` and ``write_index`` (counts); ``read_stage``, ``write_stage``,
``scale_stage`` and ``inverse_pass`` (settings).

"Changes" is the share of load-window cycles in which a register of the
group changes; every group was clocked in 99.98 % of them. Of the other 270
registers of an engine, 262 are the multiplier's and butterfly's pipeline,
the swapping twiddle factors, the write data and the addresses, which take a
new value in every cycle of a pass, and 8 are status registers that hardly
change but have no early enable. Every multiplier and adder result of the engines is used,
because the two parts of a product share one tree in alternate cycles.

In the parser, ``tw_data`` and ``fr_addr`` (41 registers) were loaded in
every cycle of the input unit's clock (11.1 % of the load window), though
they are used only while a staged table is copied. ``tw_data`` followed
the forward FFT's reads of buffer 0 and drove the write data of three table
memories: 0.51 bit toggles a cycle, in a window with no table load.

The other candidates were left as they are: the delay-and-sum pair settings
and late readout position (10 and 12 registers behind a gate open 31 %),
the owner selects and sequencer registers on the ungated root (which the
specification keeps clocked at idle, and whose gate would need a trunk chain
of its own), the memory wrappers' read flags (3 a wrapper), and the warp,
whose pipeline carries a bin in almost every cycle that it is clocked.

Change
------

=======================================  ===================================================  =================
File, gate                               Enable                                               Registers
=======================================  ===================================================  =================
``rtl/fft_engine.sv``, ``u_cg_operand``  ``~phase``                                           100 each engine
``rtl/fft_engine.sv``, ``u_cg_sample``   ``phase``                                            48 each engine
``rtl/fft_engine.sv``, ``u_cg_count``    ``read_upper | write_upper``                         24 each engine
``rtl/fft_engine.sv``, ``u_cg_stage``    ``accept | (read_upper & read_index == 8'hff) |      18 each engine
                                         (write_upper & write_index == 8'hff)``
``rtl/packet_parser.sv``, ``u_cg_copy``  ``copying | copy_pending[1]``                        41
=======================================  ===================================================  =================

Each gate is the ``clock_gate`` wrapper, with ``scan_en`` on its test
enable, and sits below the unit gate of its engine or of the input unit.
The registers behind the phase gates load without a multiplexer now; those
behind ``u_cg_count``, ``u_cg_stage`` and ``u_cg_copy`` keep their own
conditions, because these enables open a little wider than the registers
load. ``fft_engine`` and ``packet_parser`` took ``scan_en`` as a new port.

Results
-------

Register clock edges, from ``make register-edges``:

===========================  =============  =============  =============  =============
Window                       signoff-9      FFT gates      all gates        Change
===========================  =============  =============  =============  =============
Load, clock edges            61,435,094     52,790,350     52,600,643     -14.4 %
Load, registers at full      1,476.8        1,269.0        1,264.5        -212.3
rate
Load, registers clocked      3,946          3,946          3,905
Idle, clock edges            2,579,260      2,579,260      2,579,260      none
Idle, registers at full      156.3          156.3          156.3          none
rate
Idle, registers clocked      188            188            188            none
===========================  =============  =============  =============  =============

The phase gates alone were not measured; by the group figures they take
148.0 registers at full rate off the load window, and the count and stage
gates another 59.8.

Estimate of the register clock pins and the data side, typical corner,
full mode (the base clock-pin figures are those of signoff-9 scaled by the
edges, not a new analysis):

===============================================  ==================  ===================
Figure (mW)                                      At 1.33 uW a        At 43.3 fJ an edge
                                                 register            (3.58 uW a register)
===============================================  ==================  ===================
Register clock pins, load, signoff-9               1.964               5.282
Register clock pins, load, all gates               1.682               4.522
Register clock pins, idle, both                  0.208               0.596
DE pins of the 296 edfxtp_1 that ``phase``       -0.269              -0.269
toggled in every cycle, now dfxtp_1
``tw_data`` and ``fr_addr`` held                 -0.057              -0.057
New gates and their layout copies, load          +0.389              +0.389
Net, load                                        -0.219              -0.697
===============================================  ==================  ===================

- The DE figure is the tt Liberty's: 5.7 fJ of internal energy a toggle of
  DE and 3.29 fF of pin, 11 fJ a cycle for each of the 296 registers.
- The ``tw_data`` figure assumes 0.75 pF of wire and pins for each bit, which
  was not extracted; ``fr_addr`` 0.2 pF.
- The layout flow copies each gate inside a unit once for each group of at
  most 6 registers (``gate_copy_limit``), so the 190 registers of an engine
  take at least 32 copies and ``u_cg_copy`` 7. At about 6 uW a copy clocked
  in every cycle (the 208 gates of signoff-9 take 1.191 mW), the FFT copies
  cost 0.384 mW and the copy gate's about 0.005 mW, since the input unit's
  clock runs 11.1 % of the time. The copies stand in for part of the leaf
  trees below the taps, so their net cost is lower; that was not estimated.
- At the 1.33 uW a register, the FFT gates' clock-pin saving
  (0.276 mW) alone does not pay for their copies; with the DE pins it does.
- Idle is unchanged: every new gate is behind a unit gate that is shut at
  idle. With 3.537 mW at idle and 28.3 to 28.8 mW under load, idle/load
  would rise from 12.2 % to 12.3 to 12.5 %.

Synthesis (``make synth``, ``report_full.txt``):

==================================  =====================  =====================
Figure                              signoff-9                all gates
==================================  =====================  =====================
Cells (limit 27,000)                13,586                 13,505
Registers                           3,972                  3,972
Clock gates (sdlclkp_4)             70                     79
Cell area (um2)                     162,882.5              160,507.7
``u_fft_fwd``, ``u_fft_inv`` area   26,728.1, 26,802.0     25,499.5, 25,619.6
Worst setup slack, full, estimate   -2.280 ns (``u_das``)  -2.782 ns
                                                           (``u_sequencer``)
Total negative slack, full          -50.103 ns             -56.245 ns
FLOW-040 estimate with repair       met by 0.02 ns         met by 0.03 ns
==================================  =====================  =====================

The worst paths of both netlists lie in units whose RTL did not change
(``u_sequencer.fill_ptr`` to ``errors`` now, ``u_das.fraction`` to ``step``
before); no path to a new gate's enable is among the 20 worst.

Checks
------

With all gates in place unless named:

- ``make bench``: 12 of 12 runs passed in Verilator; ``make sim``: 12 of
  12 in the four-state simulator. ``FIGURE pair_cycles 4623`` in both, as
  in signoff-9. The same 24 runs passed with the FFT gates alone; with the phase gates
  alone the 12 Verilator runs and the four-state ``workload`` and ``reset_core`` passed.
- ``make internal-sim``: 12 of 12, internal checks passed.
  ``make internal-bench`` (random start) with the FFT gates alone: seeds 1 to 9, 108 of
  108 runs passed.
- ``signoff run signoff/tiree_gwi.toml --only design,bench,coverage,mutants
  -j 4 --out build/signoff/function``: passed (SIGNOFF PARTIAL, 4 passed).
  Lines 97.517 %, branches 96.599 %; mutants 96.667 % (29 of 30) over all
  modules and 70 % (14 of 20) in control logic, at its bar as in signoff-9.
  The six control survivors are in ``sram_256x32`` (a reset of
  ``p0_reading``), ``packet_parser`` (two in ``cfg_req``), ``fifo_async``,
  ``sequencer`` (``cg_fft_inv_next``) and ``image_readout``, none in a line
  that this run changed. The run with the FFT gates alone gave the same figures and
  survivors. The same check on a copy of the RTL of signoff-9 (a
  configuration that differs only in the design file's list of sources)
  gave 93.333 % (28 of 30) and 70 % with the same six control survivors,
  the figures of signoff-9; the survivor it adds over all modules,
  ``u_warp.busy`` stuck at 0, was set aside by rule after the change.
- ``make synth`` then ``make equivalence-synth``: EQUIVALENT, exit 0 (also
  on the FFT gates alone).
- ``make reset-x``: passed, RTL and synthesized netlist, monitor and full
  mode (also on the FFT gates alone).

Hazard in the layout's cost
---------------------------

The copies of a gate inside a unit stay loads of the unit gate's net, and
``flow/cts.tcl`` gathers the taps and gates on that net into trunk groups of
at most 6 (``trunk_group_limit``) within 200 um (``trunk_radius``), each with
its own chain of buf_16. In signoff-9 ``u_cg_fft_fwd.u_icg`` drives 16 taps
through 4 chains and 8 trunk buffers, and ``u_cg_fft_inv.u_icg`` 21 taps
through 7 chains and 10 buffers (floorplan figures, clock drivers). With the
new gates each engine's unit gate will carry its remaining taps and at least
32 gate copies, so its chains may roughly double: about 4 to 6 more chains
and 8 to 12 more buffers an engine. At the 45 uW that a trunk buffer takes on
average under load (7.867 mW for 174), that is 0.36 to 0.54 mW an engine,
against fewer taps and leaf buffers below them (perhaps 0.2 to 0.3 mW an
engine back). By that count the FFT gates may save little or nothing in the
layout, or cost power, even though every register clock edge counted above
is real. Hanging the copies of gates inside the units below taps rather than
on chains of their own, or copying these gates for larger groups, would
remove most of this cost; that is a change of the flow and was not made.
Only ``make power-ratio`` on a routed layout can settle it.

Not run or not checked
----------------------

- No layout: the gate copies, their placement, the clock tree below them,
  timing of the new enables at the gates' latches, hold, slew and the
  layout's power report were not made. The power figures above are
  estimates from RTL activity and Liberty, not a power analysis.
- Gate-level simulation, the rate-change bench, the scan-shift check and
  the rest of the sign-off were not run.
- Only the ``workload`` and ``idle`` windows were counted; monitor mode was
  not.
- The control mutation score is still exactly at its 70 % bar; no test was
  added.
- An equivalence check of the RTL of signoff-9 against the synthesized
  netlist with the FFT gates (``make eqcheck`` with the old RTL and no hints, 1,200 s) ended
  INCONCLUSIVE (exit 2): it paired no registers across the new gates and
  found no run in which the two designs part. So the gating rests on the
  benches, not on a proof against the old RTL.
