Tiree-GWI verification
======================

The block is verified at its ports by one self-checking testbench,
``tiree_gwi_tb``, which drives the two streams, the four clocks, ``rate_sel``
and both resets, and compares every output beat with an image computed by
the reference model. The testbench never looks inside the design, so the
same runs serve the RTL, the synthesized netlist and the routed netlist. A
second testbench, ``tiree_gwi_rate_tb``, probes the clk_core multiplexer to
measure rate changes, and is not part of sign-off.

Test cases
----------

Each run reads one case folder, ``tests/cases/NAME/``, chosen with the
plusarg ``+test=NAME``. The folder holds a scenario, written by hand, and
the files that the reference model generates from it:

=================  ==============================================================================
File               Contents
=================  ==============================================================================
``scenario.json``  packets, configuration and reset events of the run, and the model's seed
``in.hex``         one input beat a line: ``in_last`` and ``in_data``
``out.hex``        one expected output beat a line: ``out_last`` and ``out_data``
``marks.hex``      for each reset event: kind, input beats and output beats before it
``len.hex``        number of input beats and of output beats
``README``         notes that the hex files are generated and must not be edited
=================  ==============================================================================

The hex files are regenerated with
``python3 model/gen_case.py tests/cases/NAME/scenario.json tests/cases/NAME``
after any change to a scenario or to the model, and committed with it.

Clocks and stream timing
------------------------

=========  ========  ======================================================
Clock      Period    Notes
=========  ========  ======================================================
clk_hi     12.12 ns  taken from ``+period_ns``, which sign-off appends
clk_lo     40 ns     first edge 0.37 ns after time zero
clk_acq    25 ns     first rising edge at 7.77 ns
scan_clk   50 ns     runs in every run, with ``test_mode`` and ``scan_en`` low
=========  ========  ======================================================

The clocks have no common edge, so the phases between them drift through
each run. The testbench samples ``in_ready``, ``out_valid``, ``out_data``
and ``out_last`` 1 ns before each rising edge of clk_acq and changes its
own inputs 2 ns after it, so a beat is counted as transferred exactly when
the design sees it. ``in_valid`` stays high with the same beat until the
beat is taken. ``out_ready`` is high except in the ``stalls`` run.

Random choices (gaps, back-pressure, the data of cut packets) come from a
generator inside the testbench seeded by ``+seed``, so a run repeats
exactly on every simulator and from every start state.

Checks in every run
-------------------

===================================  ==================================================================  ====================================================
Check                                Failure reported                                                    Rule
===================================  ==================================================================  ====================================================
output beats                         image, pixel, row and column, or the status beat, with both values  Tiree-GWI interface, Frames and images
held beat                            ``out_valid`` falls, or ``out_data``/``out_last`` change, before    Tiree-GWI interface, Ports
                                     the beat is taken
no extra beat                        any beat after the last expected one, and ``out_valid`` high at     Tiree-GWI interface, Frames and images
                                     the end (checked for 30 us after the last beat)
outputs move on clk_acq only         any change of a stream output away from a rising edge of clk_acq    Tiree-GWI interface, Ports and Resets
outputs known                        ``in_ready`` or ``out_valid`` unknown outside a reset               Tiree-GWI interface, Ports
reset response                       ``in_ready`` or ``out_valid`` high from the third clk_acq edge      Tiree-GWI interface, Resets
                                     after assertion while either reset is held
recovery                             ``in_ready`` not high within 8 clk_acq cycles and 8 clk_lo cycles   Tiree-GWI interface, Resets
                                     of the later release, plus 200 ns after a core reset in full mode
                                     or after a rate change
watchdog                             no beat moved for 2.5 ms, or 30 ms of simulated time
case files                           a missing or short hex file, or a marks file with no terminator
===================================  ==================================================================  ====================================================

The recovery limit allows one rate change (200 ns) on top of the
interface's 8 clk_acq and 8 clk_core cycles, because clk_core restarts from
clk_lo after ``rst_core_n`` and then changes over to clk_hi. A run passes
when its last line is ``BENCH PASS``. Any failed check prints ``ERROR`` with
the time, and the run stops after eight of them with ``BENCH FAIL`` and
``$error`` (``+max_errors=N`` raises the limit while debugging).

Runs
----

The sign-off runs are listed below, in the order given to sign-off. All
except ``monitor`` start in full mode.

===============  ========================  ========================================================================  ==========================================================
Run              Plusargs                  What it checks                                                            Rules
===============  ========================  ========================================================================  ==========================================================
``workload``     ``+test=workload``        three frames of four pairs back to back at full rate, neither stream      Tiree-GWI interface, Throughput; Tiree-GWI specification,
                                           stalled; measures the pair interval (``pair_cycles``)                     Data flow
``frame``        ``+test=frame``           one frame of four pairs, every pixel; the first pair leaves 125 of the    Tiree-GWI specification, Delay-and-sum; Tiree-GWI
                                           1,536 pixels out of range, and two pairs have tx != rx                    interface, Pair arithmetic
``monitor``      ``+test=monitor``         a frame with ``rate_sel`` low (clk_core from clk_lo), with FWD_SCALE      Tiree-GWI interface, Configuration registers; Tiree-GWI
                                           0x1FE and INV_SCALE 0x001                                                 specification, FFT
``rate_switch``  ``+test=rate_switch``     two frames while ``rate_sel`` changes both ways (at least 12 changes);    Tiree-GWI interface, Rate changes
                                           every third change is reversed after 15 to 176 ns
``config``       ``+test=config``          a register write, a table load (dispersion at half gain), a               Tiree-GWI interface, Frames and images and Ordering
                                           first-of-frame trace and a write to an unused address each end a frame;  where requests meet
                                           five images
``stalls``       ``+test=stalls +seed=1``  random gaps on ``in_valid`` and back-pressure on ``out_ready``, with       Tiree-GWI interface, Ports and Ordering where requests
                                           stalls of up to 320 cycles while the next frame's first pair is summed    meet
``malformed``    ``+test=malformed``       early and missing ``in_last`` on traces, a header-only trace, unknown     Tiree-GWI interface, Packet errors and Frames and images
                                           type, table code 3, cut twiddle and path-length loads with different
                                           data, a register write and a null without ``in_last``, a trace with no
                                           frame open; pair counts and error counts in four status beats
``idle``         ``+test=idle``            200 us with the clocks running and no traffic, then a one-pair frame      Tiree-GWI specification, Clock gates
``reset_core``   ``+test=reset_core``      ``rst_core_n`` with two pairs in flight and a packet cut in transfer,     Tiree-GWI interface, Resets and Start-up after a reset
                                           then during a readout; registers and error count return to reset values
``reset_acq``    ``+test=reset_acq``       ``rst_acq_n`` with two pairs in flight and a packet cut in transfer, then  Tiree-GWI interface, Resets
                                           during a readout; the open frame and the registers survive
``reset_sweep``  ``+test=reset_sweep``     random beats from an arbitrary start state, then 24 resets (eight of      Tiree-GWI interface, Resets; Tiree-GWI specification,
                                           each kind) swept over clk_acq phases and cut packets, some during a rate  Minimum reset length
                                           change; a one-pair frame after every third
===============  ========================  ========================================================================  ==========================================================

Resets
^^^^^^

A reset event in a scenario is applied by the model with the block idle.
The testbench applies it at a moment chosen so that the outcome at the ports
is the same, and keeps the block busy where that is possible:

- with pairs in flight, when the open frame is lost anyway (``rst_core_n``)
  or continues (``rst_acq_n``, 15 us after the last trace so that the trace
  has left the clock-crossing FIFO);
- during an image readout, after 700 (``reset_core``) or 300
  (``reset_acq``) beats of the last image before the event; the rest of that
  image is dropped from the comparison;
- with a cut packet on the input, a trace header without the first-of-frame
  bit and up to five data beats that the model never sees, asserted 0.3 to
  197 ns after one of its beats is taken (``reset_sweep``).

Beats taken on the output while a reset is held are not compared, because
the interface allows ``out_valid`` to stay high for up to 3 clk_acq edges
after assertion, and a beat waiting when a reset is asserted may be dropped.
Every reset is held for 400 ns, except a few in ``reset_sweep`` that are
held for up to 840 ns or released 130 or 170 ns apart. From the third clk_acq
edge after assertion the null packet that follows the event is already
offered, so the first cycle after release is an access. ``reset_sweep``
also changes ``rate_sel`` 10 ns before four of its resets.

A packet cut by a reset is taken to have no effect at all and not to count
as an error, from the interface's rule that the packet being received is
lost (Tiree-GWI interface, Resets).

Rate changes
^^^^^^^^^^^^

In the ``rate_switch`` run each change is made at an offset from a rising
edge of clk_lo that steps through the period by 5.71 ns, and ``rate_sel``
then stays for 9 to 12 us in full mode or 22 to 28 us in monitor mode.
Early reversals are allowed by the interface, which asks only that the
change may take longer. This run checks the data only, because clk_core
cannot be seen at the ports.

The rate-change testbench, in ``tests/rate_switch/``, reads the same case
files, checks the same output beats and watches the multiplexer output
(``u_clocks.clk_core``). It makes 48 changes at offsets that step through the
clk_lo period in 24 steps, and reverses every fourth change after a gap
swept from 4 to 169 ns. For each change it measures the time from the change
of ``rate_sel`` to the first rising edge of clk_core from the newly selected
source, and it measures every high and low phase of clk_core. It fails if a
change takes longer than 200 ns (400 ns after an early reversal), if a phase
is shorter than a clk_hi phase, if clk_core has an edge from the deselected
source after a change has completed, or if fewer than 24 changes complete
without a reversal.

Figures
-------

==================  =====================================================  ==========  =========================================
Figure              Definition                                             Limit       Printed by
==================  =====================================================  ==========  =========================================
``pair_cycles``     longest interval between the ``in_last`` transfers    4,800       ``workload``
                    of consecutive traces, from the third trace on, in
                    clk_hi periods
``steady_start_ns``, start and end of the steady state, for power                      ``workload``
``steady_end_ns``
``idle_start_ns``,  start and end of the idle window, for power                        ``idle``
``idle_end_ns``
``switch_ns``       longest rate change without early reversal            200 ns      rate-change testbench
``min_phase_ns``    narrowest high or low phase of clk_core                6.06 ns     rate-change testbench
                                                                           (minimum)
==================  =====================================================  ==========  =========================================

The pair interval is measured at the input because the interval of the
pipeline cannot be seen at the ports. In steady state the input waits for a
free forward buffer, so consecutive traces are taken one pair interval
apart. clk_core equals clk_hi in full mode, so the interval in clk_hi
periods is the interval in clk_core cycles.

Running
-------

The simulator command lines are in the simulator make include under
``tools/``. ``make sim`` runs every sign-off run on the team's simulator,
``make bench`` builds the testbench with Verilator and the options of the
sign-off check and runs it the same way, and ``make rate-switch`` runs the
rate-change testbench and prints its figures. Logs are kept in
``/var/cache/tiree_gwi/tb``. The RTL list is the design's file list, and
the compile adds the SRAM simulation models in ``tb/models/`` and the PDK's
sky130_fd_sc_hd functional models (``FUNCTIONAL`` and an empty
``UNIT_DELAY``).

Each check was seen to fail on a bad input, using a stand-in for the block
kept outside the repository: a corrupted expected pixel, ``out_valid``
dropped before its beat was taken, ``in_ready`` held high through a reset,
``out_last`` changed on a falling edge of clk_acq, and a case folder that
does not exist.

Results
-------

The table gives the state of each run against the RTL in the repository when
this section was written, from ``make bench`` (Verilator, as in sign-off)
and ``make sim`` (the team's simulator, four-state, with the design's own
assertions enabled). Both used the same case files.

===============  ======================================  ===================================================
Run              Verilator                               Four-state simulator
===============  ======================================  ===================================================
``workload``     fails: image 0 pixel 0 onward           testbench passes, exit 1 (design assertions at
                                                         6.06 ns, during the power-on reset)
``frame``        fails: image 0 pixel 0 onward           as ``workload``
``monitor``      fails: image 0 pixel 0 onward           as ``workload``
``rate_switch``  fails: image 0 pixel 0 onward           as ``workload``
``config``       fails: image 0 pixel 0 onward           as ``workload``
``stalls``       fails: image 0 pixel 0 onward           as ``workload``
``malformed``    fails: image 0 pixel 0 onward           as ``workload``
``idle``         fails: image 0 pixel 0 onward           as ``workload``
``reset_core``   passes                                  as ``workload``
``reset_acq``    fails: image 0 pixel 0 onward           as ``workload``
``reset_sweep``  passes                                  as ``workload``
===============  ======================================  ===================================================

The Verilator runs that pass are the two in which a core reset follows
earlier traffic. Built with random initial values, the ``frame`` run passed
from all ones and from one random start and stopped on the watchdog from
another, so the design's result depends on state that the power-on reset
does not set. Run to completion with every mismatch printed
(``+max_errors=1000000``), the 11 Verilator runs took 15 s together, without
the build.

The figures came from these runs:

==================  ========  =====================================================================
Figure              Value     Run
==================  ========  =====================================================================
``pair_cycles``     4,620     ``workload`` on the four-state simulator, and the same from Verilator
                              with ``+max_errors=1000000`` (with wrong images)
``switch_ns``       147.3     rate-change testbench on the four-state simulator
``min_phase_ns``    6.060     rate-change testbench on the four-state simulator
==================  ========  =====================================================================

The rate-change testbench also fails its run on the design's assertions,
while its own checks pass (60 changes of ``rate_sel``, 39 measured without
an early reversal, 12 after one, at most 150.7 ns).

Limits
------

- Each image is compared as a whole, so the testbench shows where an image
  differs but not which unit is at fault. The reference model also gives
  the buffers after each stage of a pair, for that.
- The scan chains and ``test_mode`` are not exercised. Shift mode is checked
  by sign-off timing only.
- Only ``reset_core`` and ``reset_acq`` check a fresh frame after every
  reset. ``reset_sweep`` checks one after every third reset and a null
  packet after each of the others.
- Tables are loaded from the model's physical parameters. A table with
  extreme values (every path out of range, gains that saturate the warp) is
  used only in the cut loads of ``malformed``, which must have no effect.
- The output protocol cannot tell a repeated beat from two equal pixels.
  A lost or repeated beat still moves the status beat, which is checked.
- The pair interval is measured in full mode only, and the rate-change
  figures come from RTL simulation with zero-delay cell models.
