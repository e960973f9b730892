power-rtl-2
===========

This run gates the registers that power-rtl-1 found clocked at idle, and
measures idle against sustained-load power again. The RTL of the work tree
on commit e71044c was synthesized, proved equal to its netlist, taken
through the committed layout flow to ``9_final`` (``make finish``, 3 threads
on cores 12 to 14) and measured with ``make power-ratio`` (2 threads on
cores 11 and 12). A control run took
the RTL of e71044c itself through the same flow and measurement. Idle power
falls from 18.0 to 9.2 mW at the typical corner, but the ratio is 31.9 %, so
the 15 % target is still missed. Nearly all that is left is the ungated
clk_core trunk.

Cause
-----

In the control run 1,915 of 3,969 registers were clocked at idle. The
largest groups were the storage of the two clock-crossing FIFOs (784 enable
flops on the ungated clocks), the memory capture registers (476, on the
ungated clk_core beside every macro), the head beat and stream pin
registers of the input and output (163), and every register of the
sequencer (296), of which the pending-close queue, the pair fields and the
status word load only on rare events.

Fix
---

Each of these register groups now has a clock gate of its own, enabled by
the event on which it loads, and holds its value without a multiplexer
(Tiree-GWI specification, Clock gates). The memory wrappers have a capture
gate per port, open only in the cycle in which that port's read data
arrives, and all ten wrappers are behind one more gate, ``u_cg_memory``,
which the sequencer opens while any unit that uses a memory is clocked and
for one cycle after. The FIFO words are gated one by one by their write.
The stream pin registers are gated by ``in_valid``, and the output port
registers by a clear or a beat taken from the FIFO. In the sequencer the
counts, the pending-close queue, the three sets of pair fields and the
status word each have a gate. The netlist holds 42 more gates than the
control's 28. The new ports are ``scan_en`` on ``input_unit``, ``output_unit``,
``image_readout``, ``fifo_async`` and ``sequencer``, and ``cg_memory_en``
on ``sequencer``.

Checks
------

- Lint of the RTL with all warnings on: only the warnings that the kit's
  cell models bring (timescales and file names) remain.
  The FIFO storage is written by one block per word, and the multiple-driver
  warning on it is switched off at its declaration.
- The testbench, as the sign-off command runs it (``--only
  lock,design,bench``): 17 of 17 runs passed, lock and design passed.
- The equivalence check of the synthesized netlist against the RTL
  (``make equivalence-synth``): equivalent, exit 0, 9.7 s.
- The ``idle`` and ``workload`` runs of the testbench passed on the routed
  netlist in both power runs.
- The layout routed with no router violations and no antenna violations.
  Setup slack at ``9_final`` is 0.217 ns and hold slack 0.072 ns (control
  1.075 and 0.124 ns).

Results
-------

Standard-cell power at the typical corner, memories left out, from
``make power-ratio``.

========================  ==========  ==========  ======  ==========
Layout                    Idle        Load        Ratio   Ratio (ss)
========================  ==========  ==========  ======  ==========
power-rtl-1 (rtl-2)       11.126 mW   26.664 mW   41.7 %  41.3 %
control, e71044c          18.003 mW   34.527 mW   52.1 %  52.3 %
this run                  9.184 mW    28.778 mW   31.9 %  32.6 %
without ``u_cg_memory``   10.468 mW   27.791 mW   37.7 %  38.9 %
========================  ==========  ==========  ======  ==========

power-rtl-1 was measured on the tree of route-rtl-2. The control and this
run use the committed tree of route-rtl-3, a buf_16 chain from the
multiplexer to every gate copy and register tap. Its top-level cells alone
took 11.4 mW at idle in the control. The gating also lowers the load by 5.7 mW, which
raises the ratio.

::

    idle standard-cell power by instance prefix at tt_025C_1v80 (top: clock tree, top-level registers and buffers)
      top              idle   8.298 mW   90.4 %   load  17.824 mW
      u_sequencer      idle   0.212 mW    2.3 %   load   0.212 mW
      u_input          idle   0.179 mW    2.0 %   load   0.416 mW
      u_output         idle   0.131 mW    1.4 %   load   0.218 mW
      u_clocks         idle   0.110 mW    1.2 %   load   0.110 mW
    power ratio: idle is 31.9 % of load at tt_025C_1v80, over 15.0 %

=====================  ===================  ===================
Instances              Control, idle (tt)   This run, idle (tt)
=====================  ===================  ===================
top level              11.448 mW            8.298 mW
``u_input``            1.559 mW             0.179 mW
``u_output``           1.366 mW             0.131 mW
``u_sequencer``        1.186 mW             0.212 mW
memory wrappers (10)   2.096 mW             0.000 mW
``u_clocks``           0.123 mW             0.110 mW
unit gates             0.223 mW             0.255 mW
registers clocked      1,915 of 3,969       186 of 3,970
=====================  ===================  ===================

The registers were counted from the toggles on their clock pins in the idle
activity. The top level was split by cell name in a separate analysis
session of each idle activity file, which is not part of the target:

===============================  ==================  ==================  ==========================
Top-level clock cells            Control             This run            Without ``u_cg_memory``
===============================  ==================  ==================  ==========================
trunk buffers (buf_16)           119, 6.140 mW       76, 3.990 mW        121, 6.422 mW
register taps (clkbuf_16)        36, 0.814 mW        9, 0.247 mW         16, 0.331 mW
balancing delay cells            231, 1.077 mW       600, 3.517 mW       393, 2.005 mW
trees below taps and gates       333, 3.130 mW       376, 0.318 mW       208, 0.512 mW
===============================  ==================  ==================  ==========================

What is left
------------

Every gate copy sits at the far end of its own ungated chain, so the chains
toggle at idle whatever the gates do. The 76 trunk buffers of this run take
4.0 mW and the balancing delay cells another 3.5 mW, against 0.9 mW for all
the registers and gates that are still clocked.

The second gate level made the memory branches the latest ones. The flow
copies a unit gate only for its registers, so ``u_cg_memory`` kept all 36
wrapper gates on one net, and the tree below it spans the die::

    14.336 ^ core_trunk_24_112257/X (sky130_fd_sc_hd__buf_16)
    14.808 ^ u_cg_memory.u_icg/GCLK (sky130_fd_sc_hd__sdlclkp_4)
    16.822 ^ clkbuf_leaf_1__0982_/X (sky130_fd_sc_hd__buf_12)
    17.669 ^ u_fwd_buf0.u_cg_capture1.u_icg/GCLK (sky130_fd_sc_hd__sdlclkp_4)

Every other branch was then padded with up to five delay cells. The
latest clk_core register is reached at 5.59 ns of network latency, against
3.28 ns in the control, in the final stage's latency report. Without
``u_cg_memory`` it is 3.87 ns, but every wrapper gate then needs a chain,
and idle power is 1.3 mW higher.

With the unit gates and ``u_cg_memory`` at the root of the tree, ahead of
their chains, only the chains to the taps of the 186 registers and the
local gates that stay clocked would toggle at idle. That layout was not
built.

Not run or not checked
----------------------

- The full sign-off, the coverage and mutant checks, the gate-level
  testbench from random starts, and the equivalence of the routed netlist
  were not run.
- The scan chains were not flushed through the new gates.
- The figures have zero delay, so glitch power is not counted. Monitor
  mode and the fast corner were not measured. The slow-corner ratio reuses
  the typical activity.
- The split of the top level and the register counts are not checked
  against the target's own figures beyond their sums.

Decision
--------

The change was held back at first, because it raised the clk_core network
latency from 3.28 to 5.59 ns against the 3.5 ns insertion target and still
missed the 15 % ratio. It went into the design with the tree of
power-rtl-3, which puts the gates at the root of the tree.
