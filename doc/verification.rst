Tiree-GWI verification
======================

The block is verified at its ports by one self-checking testbench,
``tiree_gwi_tb``, which drives the two streams, the four clocks, ``rate_sel``
and both resets, and compares every output beat with an image computed by
the reference model. The testbench never looks inside the design, so the
same runs serve the RTL, the synthesized netlist and the routed netlist. A
second testbench, ``tiree_gwi_rate_tb``, probes the clk_core multiplexer to
measure rate changes, and is not part of sign-off. A third top,
``tiree_gwi_internal_tb``, runs ``tiree_gwi_tb`` unchanged and checks rules
that act on internal registers of the RTL (see Internal checks).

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
clk_acq    25 ns     first rising edge at 7.77 ns, stopped through one reset
                     of ``reset_acq``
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
core wake-up                         ``in_ready`` high within 100 ns of the release of ``rst_core_n``    Tiree-GWI interface, Resets
recovery                             ``in_ready`` not high within 8 clk_acq cycles and 8 clk_lo cycles   Tiree-GWI interface, Resets
                                     of the later release, plus 200 ns after a core reset in full mode
                                     or after a rate change
watchdog                             no beat moved for 2.5 ms, or 30 ms of simulated time
case files                           a missing or short hex file, or a marks file with no terminator
===================================  ==================================================================  ====================================================

The recovery limit allows one rate change (200 ns) on top of the
interface's 8 clk_acq and 8 clk_core cycles, because clk_core restarts from
clk_lo after ``rst_core_n`` and then changes over to clk_hi. After a reset
with clk_acq stopped, the limit is counted from the moment the clock
returns. The wake-up check takes the first clk_acq edge at which
``in_ready`` is seen high after the release, from power-on and from every
reset that includes ``rst_core_n``. A run passes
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
``config``       ``+test=config``          a register write, a table load (dispersion at half gain) sent right       Tiree-GWI interface, Frames and images and Ordering where
                                           behind the only pair of a frame, a first-of-frame trace and a write to    requests meet; Tiree-GWI specification, FFT
                                           an unused address each end a frame; the last frame runs with FWD_SCALE
                                           0, so the forward FFT saturates; six images
``stalls``       ``+test=stalls +seed=1``  random gaps on ``in_valid`` and back-pressure on ``out_ready``, with      Tiree-GWI interface, Ports and Ordering where requests
                                           stalls of up to 320 cycles while the next frame's first pair is summed    meet
``malformed``    ``+test=malformed``       early and missing ``in_last`` on traces, a header-only trace, unknown     Tiree-GWI interface, Packet errors and Frames and images
                                           type, table code 3, cut twiddle and path-length loads with different
                                           data, a register write and a null without ``in_last``, a trace with no
                                           frame open; pair counts and error counts in four status beats
``idle``         ``+test=idle``            200 us with the clocks running and no traffic, then six one-pair frames   Tiree-GWI specification, Clock gates; Tiree-GWI interface,
                                           back to back, each ended by its own pair count while the earlier pairs    Frames and images
                                           are still in flight, with dropped packets before two of them
``reset_core``   ``+test=reset_core``      ``rst_core_n`` with two pairs in flight and a packet cut in transfer,     Tiree-GWI interface, Resets and Start-up after a reset
                                           then during a readout; registers and error count return to reset values,
                                           and register writes taken after assertion never apply
``reset_acq``    ``+test=reset_acq``       ``rst_acq_n`` with two pairs in flight and a packet cut in transfer,      Tiree-GWI interface, Resets
                                           then during a readout, then during a readout with clk_acq stopped; the
                                           open frame and the registers survive
``reset_sweep``  ``+test=reset_sweep``     random beats from an arbitrary start state, then 24 resets (eight of      Tiree-GWI interface, Resets; Tiree-GWI specification,
                                           each kind) swept over clk_acq phases and cut packets, some during a rate  Minimum reset length
                                           change; a one-pair frame after every third, and register writes taken
                                           after assertion never apply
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
  197 ns after one of its beats is taken (``reset_sweep``);
- during an image readout, after 900 beats, with clk_acq held low from the
  falling edge 25 ns before the assertion of ``rst_acq_n`` until 25 ns after
  its release (third event of ``reset_acq``).

The last case relies on the interface's statement that both resets are
asynchronous. With no clk_acq edge during the reset, only the asynchronous
reset can empty the stream side, and the rest of the cut image must not
appear when the clock returns.

The beats offered from the first clk_acq edge after assertion until the
null packet are register writes, each with ``in_last``, that set FWD_SCALE
to 0 (every event of ``reset_core`` and ``reset_sweep``, and the second of
``reset_acq``). The interface discards every beat taken in that window. One
that applied would end the open frame or saturate the forward FFT of every
later pair, so the image comparison catches it.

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
(``u_clocks.clk_core``). It makes a plain change in each direction at each
of 24 offsets that step through the clk_lo period, and 24 changes that are
reversed after a gap swept from 4 to 169 ns. A hand-over ends at the rising
edge of the selected source after which every rising edge of that source
reaches clk_core and no edge of the other one does. The testbench measures
every high and low phase of clk_core. It fails if a change or a reversal
takes longer than 200 ns, if a phase is shorter than a clk_hi phase, or if
clk_core has an edge from the deselected source after a change has
completed. It prints a line for every change and the worst figures for each
direction, from which ``tests/rate_switch/report.py`` writes the tables of
run rate-change-1.

The clock unit testbench, in ``tests/unit/clocks/``, drives ``clocks``
alone in Verilator. Besides the changes and reversals it asserts the core
reset across a clk_hi period in full mode and during changes in both
directions, stops clk_hi high, sends pulses of ``rate_sel`` that only one
side's synchronizer sees, changes ``test_mode`` at 20 offsets in both modes
with the functional clocks running and stopped low, and powers on from
random register values with clk_hi held high, for eight seeds. It
attributes every clk_core edge to the source edge that made it.
``tests/unit/clocks/mutants.sh`` runs it on 19 edited copies of the
multiplexer, each of which must fail, and on one edit that is equivalent
and must pass.

Internal checks
---------------

Some rules act on registers whose effect never reaches the ports in the runs
above. ``tiree_gwi_internal_tb`` instantiates ``tiree_gwi_tb`` as it is and
checks these rules on the design's own signals through every run. A failed
check takes the bench's error path, so the run ends with ``BENCH FAIL`` and
``$error``. The checks start at the first fall of ``rst_core_n``, because
the design starts in an arbitrary state.

==========================  ==========================================================  ===========================================
Check                       Failure reported                                            Rule
==========================  ==========================================================  ===========================================
memory read data            a read data register of one of the ten memories differs     Tiree-GWI specification, Memories
                            from the word that its macro gave at the last read on that
                            port
read flags in reset         a memory's read or write flag is not clear 1 ps after its   Tiree-GWI specification, Resets
                            reset falls
readout position            the delay-and-sum's copy of the readout state and count     Tiree-GWI interface, Ordering where
                            differs from the readout's value one clk_core cycle         requests meet
                            earlier
configuration request       the parser's request falls while it still holds the         Tiree-GWI interface, Ordering where
                            packet, or stays up in the cycle that reports the end of    requests meet
                            the packet (``cfg_done``)
FIFO write while flushed    an entry of either clock-crossing FIFO changes at an edge   Tiree-GWI interface, Resets
                            at which its write side is flushed
readout against flush       the image readout's read enable is high while the stream    Tiree-GWI interface, Resets
                            flush is high
warp start                  a start reaches the warp while it is busy or done           Tiree-GWI specification, Data flow and
                                                                                        Buffer ownership
unit gates after done       the gate of the forward FFT, inverse FFT, warp or           Tiree-GWI specification, Clock gates
                            delay-and-sum is open in the cycle after its unit reports
                            done, with no start in the cycle of the done
configuration gate          the configuration registers' gate is open in a cycle that   Tiree-GWI specification, Clock gates;
                            neither applies a register write nor follows one, outside   Tiree-GWI interface, Configuration
                            the first cycle after a core reset or a flush               registers
test clock multiplexers     with ``test_mode`` high, clk_core or the internal clk_acq   Tiree-GWI specification, clk_core
                            differs from scan_clk                                       multiplexer
test mode of the clock      in a second instance of the clock and reset block, held     Tiree-GWI specification, clk_core
block                       in test mode for 1 us with every clock toggling, either     multiplexer; Tiree-GWI interface,
                            test clock differs from scan_clk or a domain reset is       Test mode
                            asserted
==========================  ==========================================================  ===========================================

The readout position check is stricter than the interface, which asks only
that a first pair trails the readout. It holds the delay-and-sum to one cycle
of transport behind the readout, so a first pair that waits longer than
needed is caught. The configuration request is the parser's side of the
handshake with which the sequencer lets a configuration packet apply only
with no pair in flight. The check holds it up from the header until the
packet ends, which for a table load includes the copy, when the table is
written.

The specification asks that every gate is shut at idle, and does not fix
the cycle in which a unit gate shuts. The unit gate check holds each gate
that the sequencer opens with a start and closes with a done to the design's
timing, in which the enable register falls at the edge after the done. The
configuration gate check follows from the rule that the configuration
registers load only on a register write. It allows the gate in the cycle
that applies the write and in the cycle after, because the request is held
through the cycle that applies the write and the enable is its registered
copy.

The runs hold ``test_mode`` high only before the first reset, with scan_clk
low, so the test clock check on the design sees one value of scan_clk in
each run. The second instance of the clock and reset block (``clocks``) is
driven by the internal top alone and never reaches the design. It runs from
time 0 with scan_clk toggling at 50 ns, clk_hi, clk_lo and clk_acq at their
own periods and both reset pins held for the first 500 ns, and is checked
after every change of its clocks, resets or outputs.

The sign-off check does not run ``tiree_gwi_internal_tb``. Its bench check
fails a bench that reaches inside the design (item ``bench/inside``, seen in
a design check run of the sign-off command on a trial copy of
``tiree_gwi_tb``), so the bench named in ``design.json`` stays a bench of the
ports, and the internal checks do not count in the sign-off mutation figures.
They use the RTL's names and run on the RTL only.

Each run prints how often each check met its condition. These counts came
from ``make internal-sim`` on the four-state simulator. A memory reset is
counted once for each of the ten memories.

===============  =============  ========================  =============  ================  ===========  ===========
Run              Memory resets  Readout position cycles   Configuration  FIFO writes       Readouts     Warp starts
                                with a first pair         packet ends    offered while     flushed
                                                                         flushed
===============  =============  ========================  =============  ================  ===========  ===========
``workload``     10             200                       4              0                 0            12
``frame``        10             0                         4              0                 0            4
``monitor``      10             0                         6              0                 0            2
``rate_switch``  10             0                         4              0                 0            6
``config``       10             100                       9              0                 0            8
``stalls``       10             9,671                     4              0                 0            4
``malformed``    10             101                       6              0                 0            8
``idle``         10             503                       4              0                 0            6
``reset_core``   30             101                       6              2                 0            5
``reset_acq``    10             101                       5              0                 2            9
``reset_sweep``  180            0                         12             8                 0            9
===============  =============  ========================  =============  ================  ===========  ===========

Only ``reset_core`` and ``reset_sweep`` offer a FIFO write during a flush,
and only ``reset_acq`` flushes the stream during a readout, so those two
checks rest on those runs alone.

The checks added for the survivors of the clock gates count as below, in
the same ``make internal-sim`` run. A unit gate close is counted once for
each done of the four units.

===============  ================  ==================  ===========  =============
Run              Unit gate closes  Configuration gate  Test clock   Test clock
                                   cycles              samples      samples of
                                                                    the copy
===============  ================  ==================  ===========  =============
``workload``     48                2                   1            326
``frame``        16                2                   1            326
``monitor``      8                 6                   1            326
``rate_switch``  24                2                   1            326
``config``       32                10                  1            326
``stalls``       16                2                   1            326
``malformed``    32                2                   1            326
``idle``         24                2                   1            326
``reset_core``   20                6                   1            326
``reset_acq``    36                4                   1            326
``reset_sweep``  36                18                  1            326
===============  ================  ==================  ===========  =============

The ``make internal-bench`` run of the same revision gave the same unit gate
and configuration gate counts, and 324 or 325 samples of the copy. In every
run the unit gate closes are four for each warp start, which agrees with
every done of the four units being checked. The exception of that check, a
done in the cycle of the unit's next start, was not probed separately.

In ``reset_sweep`` the resets are first released, so the fall of
``test_mode`` at 0.5 ns meets a reset synchronizer that has not yet been
clocked. On the four-state simulator that is a fall from 1 to unknown, and
it counts as one more reset of each memory (180, where this table gave 170
before ``test_mode`` started high). The Verilator run of ``reset_sweep``
in ``make internal-bench`` counts 170.

Random start
^^^^^^^^^^^^

After the event gates were added (Tiree-GWI specification, Clock gates),
``make internal-bench`` failed in ``workload`` (image 0 pixel 0 read
``00000006`` where ``0000010c`` was expected, at 622,457.77 ns) and in
``idle`` (the sequencer's pending-close assertion at 488,285 ns), while the
same runs passed in ``make bench`` and on the four-state simulator. The
internal top writes nothing in the design. The cause is the random start of
the Verilator build together with the asynchronous reset of one gated
register group, and not a zero-delay race at the gated clocks. The failures
follow the start value of ``core_rst_n`` alone, as the table below shows.

``pair_count``, ``errors`` and ``accepted`` in ``u_sequencer`` are cleared
by ``core_rst_n`` and clocked by ``u_cg_count``, whose enable is
combinational and low while the core is held in reset. ``core_rst_n`` is the
output of a reset synchronizer register, which a random start can set to 0.
The fall of ``rst_core_n`` at 0.5 ns then gives ``core_rst_n`` no falling
edge, the group sees neither a reset edge nor a clock edge in reset, and it
leaves the reset with its start value. A flip-flop with an asynchronous
reset is cleared by the level in silicon, and the four-state simulator sees
a fall from unknown to 0, so neither is affected. Before the gate was added
these registers were in the ungated block beside ``frame_open`` and were
cleared at every clock edge in reset.

Verilator derives each register's start value from the seed and the
names of the register and its instance, as its generated code shows, so the same seed gives ``tiree_gwi_internal_tb`` a
different start from ``tiree_gwi_tb``. That is how a top that only reads
the design changed its result. A copy of the internal top with probes added,
outside the repository, gave the same failures at the same times and these
values:

=======================================  ==============  =======================  ===========================================
Run                                      ``core_rst_n``  ``accepted``,            Result
                                         at 0.1 ns       ``pair_count``,
                                                         ``errors`` at release
=======================================  ==============  =======================  ===========================================
``workload``, Verilator, random start    0               5, 36, 6,140             first frame closed with last pair 9 instead
(seed 16515)                                                                      of 4 at 161,547 ns, first readout started
                                                                                  at 622,253 ns instead of 342,160 ns
``idle``, Verilator, random start        0               13, 205, 34,809          pending-close assertion at 488,285 ns
(seed 41816)
``workload``, Verilator, zero start      0               0, 0, 0                  passes, first readout at 342,160 ns
``workload``, four-state simulator       unknown         0, 0, 0                  passes, same frame closes and readouts
                                                                                  as the zero start
both runs above with ``u_cg_count``      0               0, 0, 0                  both pass (14 and 15 edges of the gate in
opened in reset, in a copy of the RTL                                             reset)
=======================================  ==============  =======================  ===========================================

Over seeds 1 to 24 of the same copy, ``core_rst_n`` started at 0 in 8 seeds
for each of ``workload`` and ``idle``, and 5 of those 8 failed in each run.
None of the 16 seeds with a start of 1 failed.

The bench now holds ``test_mode`` high from time 0 and drops it with the
first fall of the resets at 0.5 ns. The synchronized resets are the OR of
the synchronizer and ``test_mode``, so both start high and fall at 0.5 ns
whatever the start. No clock has an edge before 6.06 ns, so the test
multiplexers make no clock edge when ``test_mode`` falls. The RTL is
unchanged, because silicon clears the group by the level of its reset. With the change, the copy with probes
passed seeds 1 to 24 of both ``workload`` and ``idle`` (48 runs).

The rule that every unit gate is open while the core is held in reset
(Tiree-GWI specification, Clock gates) does not cover the event gates, and
``u_cg_count`` is the only event gate whose registers have a reset. A run
that starts from random values relies on the reset's falling edge for that
group.

Figures
-------

====================  =====================================================  ==========  =========================================
Figure                Definition                                             Limit       Printed by
====================  =====================================================  ==========  =========================================
``pair_cycles``       longest interval between the ``in_last`` transfers     4,800       ``workload``
                      of consecutive traces, from the third trace on, in
                      clk_hi periods
``steady_start_ns``,  start and end of the steady state, for power                       ``workload``
``steady_end_ns``
``idle_start_ns``,    start and end of the idle window, for power                        ``idle``
``idle_end_ns``
``switch_ns``         longest rate change without early reversal             200 ns      rate-change testbench
``min_phase_ns``      narrowest high or low phase of clk_core                6.06 ns     rate-change testbench
                                                                             (minimum)
====================  =====================================================  ==========  =========================================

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
rate-change testbench and prints its figures. ``make internal-sim`` and
``make internal-bench`` run the 11 runs with the internal checks on the two
simulators. The Verilator build for them starts every register from a random
value, with a seed taken from the run's name, as the four-state simulator
starts from unknowns, so that a register that a reset fails to clear shows
on both. The start values depend on the seed and on the instance names (see
Random start). An internal run passes when the simulator exits with 0, the bench
prints ``BENCH PASS`` and no line starts with ``ERROR``. Logs are kept in
``build/sim``. The RTL list is the design's file list, and
the compile adds the SRAM simulation models in ``tb/models/`` and the PDK's
sky130_fd_sc_hd functional models (``FUNCTIONAL`` and an empty
``UNIT_DELAY``).

Each check was seen to fail on a bad input, using a stand-in for the block
kept outside the repository: a corrupted expected pixel, ``out_valid``
dropped before its beat was taken, ``in_ready`` held high through a reset,
``out_last`` changed on a falling edge of clk_acq, and a case folder that
does not exist. The later additions were seen to fail on single-bit changes
of the design from the sign-off mutation check, each in a build outside the
repository:

==================================================  ===================================================================  =================
Addition                                            Change of the design                                                 Failing run
==================================================  ===================================================================  =================
core wake-up check                                  ``in_ready`` no longer waits for the core to leave reset             ``reset_core``,
                                                                                                                         ``reset_sweep``
reset with clk_acq stopped                          the stream-side reset never reaches its domain in operation          ``reset_acq``
one-pair frames back to back                        frame ends waiting for their last pair are queued in wrong entries   ``idle``
table load behind the only pair of a frame          a configuration packet waits for forward buffer 1 but not buffer 0   ``config``
frame with FWD_SCALE 0                              the positive saturation of the forward butterfly is lost             ``config``
==================================================  ===================================================================  =================

The register writes taken after assertion were seen to fail with a
testbench variant that offers them ten clk_acq edges before the assertion
instead, where they are legitimately applied (``reset_acq`` and
``reset_sweep`` fail, ``reset_core`` passes because the core reset restores
the registers).

Results
-------

The table gives the state of each run against the RTL in the repository when
this section was written. The Verilator column comes from the sign-off bench
check and the other from ``make sim`` (the team's simulator, four-state, with
the design's own assertions enabled). Both used the same case files.

===============  ==========  ==========================================================
Run              Verilator   Four-state simulator
===============  ==========  ==========================================================
``workload``     passes      passes
``frame``        passes      passes
``monitor``      passes      passes
``rate_switch``  passes      passes
``config``       passes      passes
``stalls``       passes      passes
``malformed``    passes      passes
``idle``         passes      passes
``reset_core``   passes      passes
``reset_acq``    passes      passes
``reset_sweep``  passes      testbench passes, exit 1 (sequencer assertions from 6.06 ns
                             to 2.07 us, while the run drives beats before its first
                             reset)
===============  ==========  ==========================================================

In the sign-off bench check the 11 Verilator runs took 12.1 s together,
without the build. ``in_ready`` rose at the soonest 140.8 ns after a release
of ``rst_core_n`` (``reset_sweep``) and at the latest 187.2 ns after the
later release (``reset_sweep``).

The bench is unchanged since. In the four sign-off runs made with the
internal checks in place, one ``--only design,bench`` and three
``--only lock,design,bench,mutants``, the bench check took 10.9 to 32.9 s in
all and gave ``rtl_simulation_s`` as 4.5 to 6.5 s.

With the internal checks beside the bench, all 11 runs pass on both
simulators (``make internal-bench`` and ``make internal-sim``), and every
check met its condition in at least one run, as the table under Internal
checks shows. One at a time on the current RTL, the runs took 0.6 to 1.6 s
each and 9.2 s together in Verilator, and 0.8 to 1.4 s each and 11.3 s
together on the four-state simulator, without the builds and with the
make overhead. The Verilator build took 9 s.

After the event gates were added, ``make internal-bench`` failed in
``workload`` and ``idle`` (see Random start). With ``test_mode`` held high
until the first fall of the resets, every target below was run again on the
current RTL and passed.

==================================================  ==================================================
Run                                                 Result
==================================================  ==================================================
``make internal-bench``                             11 of 11 pass
``make internal-sim``                               11 of 11 pass
``make bench``                                      11 of 11 pass
``make sim``                                        11 of 11 pass, each with exit 0
sign-off command, ``--only lock,design,bench``      design 14 of 14 and bench 17 of 17 items pass,
                                                    lock not applicable
==================================================  ==================================================

The first counts in the table under Internal checks are those of this
``make internal-sim`` run. The hand-applied changes under Mutation were run
again after the change, and each still fails at least one run on both
simulators. The mutation check of the sign-off command, the coverage check
and the rate-change testbench were not run again.

In the ``make sim`` run made at the same revision, ``reset_sweep`` exited
with 0 and printed no assertion failure, unlike the earlier run in the table
above. The cause of the difference was not looked into.

With the checks for the survivors of the clock gates added, the targets
below were run again on the current RTL, three runs at a time on three
cores. The counts of the new checks in the table under Internal checks come
from this ``make internal-sim`` run. The rate-change testbench and the
coverage check were not run again.

========================  ===================  ============================================
Run                       Result               Time, 11 runs
========================  ===================  ============================================
``make internal-bench``   11 of 11 pass        21.1 s with the Verilator build
``make internal-sim``     11 of 11 pass        9.0 s
``make bench``            11 of 11 pass        15.2 s with the Verilator build
``make sim``              11 of 11 pass, each  9.3 s
                          with exit 0
========================  ===================  ============================================

Both Verilator builds gave no warning with the options of the sign-off
check. The sign-off mutation runs made for the same revision are listed
under Mutation.

The figures came from these runs:

==================  ========  =====================================================================
Figure              Value     Run
==================  ========  =====================================================================
``pair_cycles``     4,623     ``workload`` in the sign-off bench check
``switch_ns``       155.9     rate-change testbench on the four-state simulator in the own checks
                              of runs signoff-9 and signoff-12 (199.2 ns after a reversal)
``min_phase_ns``    6.060     the same run
==================  ========  =====================================================================

Mutation
^^^^^^^^

The mutation check of the sign-off command runs ``tiree_gwi_tb`` alone, so a
change counts as caught only when a run at the ports fails or hangs. It was
run with ``--only lock,design,bench,coverage,mutants -j 2`` on two cores,
beside other work, on commit 876af22 and on commit 732a1a9. The second has
the clk_core multiplexer with its test multiplexer merged into the select,
and adds the run ``reset_backlog``, which found a miss of the design (see
below).
The first drew the same changes as the mutation check of signoff-7 and gave
every one the same verdict. The second drew the same changes as the first,
several under new numbers, except three. A caught change of the clk_acq
test multiplexer and one of ``u_inv_buf0`` took the places of change 4 and
of a caught change of the old multiplexer, and a caught change of the new
multiplexer took the place of a caught change of a sequencer gate enable.

=======  =======  ===================================  ===================================  ===========================
Draw     Commit   Caught                               Not counted                          Survivors
=======  =======  ===================================  ===================================  ===========================
all      876af22  28 of 30, 93.3 % (bar 85 %)          2 proved equivalent, 1               4, 30
                                                       (``u_warp.busy``) set aside and
                                                       redrawn without proof
all      732a1a9  29 of 30, 96.7 %                     the same                             29 (30 before)
control  876af22  14 of 20, 70.0 % (bar 70 %)          none                                 90, 91, 98, 103, 106, 108
control  732a1a9  14 of 20, 70.0 %                     none                                 90, 91, 99, 104, 107, 109
=======  =======  ===================================  ===================================  ===========================

The bench check passed 17 of 17 items in both runs (51 and 48 s), the
coverage check gave 97.5 % of lines and 96.4 and 96.3 % of branches, and
the mutation check took 402 and 378 s. The control figure is at its bar in
both, so one more survivor in the control draw fails the sign-off. The
table below uses the numbers of the first run, and gives those of the
second where they differ.

Each survivor was applied by hand to a copy of the RTL outside the
repository, first on commit 876af22 and again on commit 732a1a9 (change 4
only on the first), and the 11 runs were made in Verilator with the options
of the sign-off bench check and a copy of ``tiree_gwi_tb`` that prints every
change of ``in_ready``, ``out_valid``, ``out_last`` and ``out_data``. The
records were compared with those of the unchanged RTL. The runs
``reset_sweep``, ``reset_acq``, ``reset_core`` and ``stalls`` were also made
with seeds 2 to 9 for changes 90, 91, 103, 106 and 108. Every run passed
with every change, and both RTL versions gave the same records, with and
without the changes. No survivor breaks a rule that the ports can show, so
no case was added for them. The table gives the reasons.

==========  =============================================  ===================================  ===========================================================================
Number      Change                                         Result at the ports                  Why no run at the ports can show it
==========  =============================================  ===================================  ===========================================================================
4           scan_clk inverted into the clk_core test       no change                            The change acts only with ``test_mode`` high, which the runs hold only
            multiplexer                                                                         for the first 0.5 ns, before scan_clk first rises. In test mode scan_clk
                                                                                                clocks both sides, every crossing between them is synchronized, and the
                                                                                                change moves the clk_core side by half a scan_clk period against the
                                                                                                clk_acq side. That can change only the cycle in which a handshake
                                                                                                happens, and the interface bounds no cycle count in test mode. The RTL
                                                                                                has no scan chains, so ``scan_out`` is constant. Commit 732a1a9 has no
                                                                                                separate test multiplexer on clk_core, so the second run has no such
                                                                                                change.
30, 29      ``u_das.readout_seen_count[5]`` stuck at 0     ``stalls`` only: the second          The delay-and-sum of a first pair sees the readout up to 32 pixels behind
                                                           image's status beat 525 ns later,    its position, so it waits longer and never writes early. It waits only
                                                           images unchanged                     where it catches up with a readout, which takes back-pressure on
                                                                                                ``out_ready`` (see below). The interface bounds the pair interval only
                                                                                                with neither stream stalled (Tiree-GWI interface, Throughput).
90          ``u_twiddle.p0_reading`` never reset           no change                            The twiddle reads stop while the core is held in reset, and the memory
                                                                                                gate is open then, so the flag falls at the first clock edge in reset.
                                                                                                That edge captures one extra word into the port 0 read register, which
                                                                                                the next read overwrites before the forward FFT uses it. The sign-off
                                                                                                runs start from zero, where the flag is already low.
91          ``cfg_req`` cleared at a table load's last     no change                            ``cfg_req`` reaches only the sequencer's grant register and the parser's
            beat instead of at the end of its copy                                              flush branch. The parser reads the grant only while a packet waits, and
                                                                                                takes the flush branch only when it is not copying. Both happen after the
                                                                                                copy, and the request is then low with and without the change.
98, 99      ``cfg_req`` not cleared when a register        ``monitor`` and ``config``: one      The next configuration packet finds its grant already computed, so it
            write is applied                               image 75 ns (``monitor``) and one    applies one clk_core cycle sooner, on the buffer states of the cycle
                                                           25 ns (``config``) sooner, with      before, which cannot leave the free state while the parser waits. The
                                                           ``in_ready`` rising sooner around    interface gives no lower bound on when such a packet applies. The stale
                                                           them; images and status beats        request stays until the next configuration packet ends, or until a flush
                                                           unchanged                            from ``rst_acq_n`` ends it with a ``cfg_done`` that the sequencer ignores
                                                                                                while the flush is high. The flush stays high while the reset is held,
                                                                                                for at least five clk_core cycles at a reset of 400 ns, also when a rate
                                                                                                change stops clk_core during it.
103, 104    the input FIFO written while its write side    no change                            After ``rst_core_n`` the change writes one word, at the first clk_acq
            is flushed                                                                          edge of the flush and at the write pointer, which the same edge returns
                                                                                                to 0. The reading side is held in reset, and the word is written again
                                                                                                before it is read. After ``rst_acq_n`` the write side is reset at once
                                                                                                and ``in_ready`` falls at the first clk_acq edge, so no beat is taken at
                                                                                                the second edge and there is nothing to write at the third, where the
                                                                                                flush begins.
106, 107    the inverse FFT's gate held open one cycle     no change                            The engine takes one more clock edge with ``busy`` and ``done`` low and
            after its done                                                                      no start, at which it holds its state, and the memory gate stays open one
                                                                                                cycle longer. Only the clock activity differs.
108, 109    the readout's reads not stopped by the         no change                            The readout issues for one more clk_core cycle, the first of the flush,
            stream flush                                                                        and its phase ends at the same edge with and without the change, so the
                                                                                                delay-and-sum sees the same state. The reads and the status beat of that
                                                                                                cycle reach the output FIFO while its write side is still flushed.
==========  =============================================  ===================================  ===========================================================================

Without back-pressure, change 30 has nothing to hold back. The readout
reads a pixel every 25 ns, paced by the output. It starts when the
delay-and-sum of the frame's last pair ends, about 1,550 clk_core cycles
after that delay-and-sum started, and the delay-and-sum of the next pair
starts at least 4,608 cycles after the same start, one inverse FFT pass. In
full mode the next delay-and-sum therefore starts about 37 us into a
readout of 38.4 us, at about pixel 1,480, while it is at pixel 0. It does
not reach the readout before the readout ends, even with the count it sees
32 lower. In monitor mode it starts after the readout has
ended. Under back-pressure the readout is slower, the delay-and-sum of a
first pair catches up with it and waits, and the change makes it wait up
to 32 readout beats longer (the second image of ``stalls``).

The changes were also run through ``tiree_gwi_internal_tb`` on the RTL of
commit 876af22 and again on that of 732a1a9 (change 4 only on the first),
with the bench of 732a1a9, in Verilator from random start values as
``make internal-bench`` runs it. Each failed at least one run on its
internal check, with the same runs and first failures on both (see
Internal checks). The sign-off does not run these checks.

==========  ===========================  =============================================  ==========================================================
Number      Check that failed            Runs failing                                   First failure
==========  ===========================  =============================================  ==========================================================
4           test clock multiplexers      11 of 11                                       every run at 0.001 ns, clk_core 1 where scan_clk is 0
30, 29      readout position             7 of 11 (all with a first pair summed          ``workload`` at 379,780.20 ns, count 1,472 where the
                                         during a readout)                              readout was at 1,504
90          read flags in reset          8 of 11 (not ``idle``, ``reset_acq``,          ``workload`` at 0.501 ns, flags 100 with the core reset
                                         ``reset_sweep``)                               held
91          configuration request        11 of 11                                       ``workload`` at 4,035.96 ns, withdrawn while the packet
                                                                                        is still held
98, 99      configuration request        11 of 11                                       ``workload`` at 30,590.88 ns, still up in the cycle that
                                                                                        ends the packet
103, 104    FIFO write while flushed     3 of 11 (``stalls``, ``reset_core``,           ``stalls`` at 7.771 ns, slot 0 written while the write
                                         ``reset_sweep``)                               side is flushed, from its random start
106, 107    unit gates after done        11 of 11                                       ``workload`` at 155,293.56 ns, inverse FFT gate open in
                                                                                        the cycle after done
108, 109    readout against flush        1 of 11 (``reset_acq``)                        ``reset_acq`` at 405,886.68 ns
==========  ===========================  =============================================  ==========================================================

The unchanged RTL passed all 11 runs of the same builds. The records, the
changed copies of the RTL and the scripts that made them were kept outside
the repository.

Stream-side reset with a queued input FIFO
""""""""""""""""""""""""""""""""""""""""""

A probe made for change 103 found a miss of the design itself. With
``rst_acq_n`` asserted in monitor mode while the input FIFO still holds
words that the core side has not read, the beat taken at the last clk_acq
edge before the assertion can replace one of those words. The write side is
reset at once and takes the beat at pointer 0 on the next edge, and the core
side keeps reading with the old write pointer until its own flush arrives,
two clk_core edges after the assertion. When word 0 is next in turn, the
parser takes the replacing beat in the cycle before the flush. Taken as a
header, a data beat of a trace is almost always of an unknown type, so the
parser counts an error, and the status beat of the open frame shows more
errors than the packets gave. The interface loses the packet being received
and empties both FIFOs at ``rst_acq_n`` (Tiree-GWI interface, Resets), and a
lost packet counts no error.

The run ``reset_backlog`` shows it. It runs in monitor mode, with one pair
in the open frame, and applies 128 stream-side resets. Before each, 20 to
51 null packets, a trace header without the first-of-frame bit and four to
seven of its data beats are taken, so that the FIFO holds unread words, and
the reset is asserted 0.3 to 24.6 ns after the last of them. The model sees
none of these beats, and the status beat must show no error. On commit
732a1a9 the run fails on both simulators (``make bench-reset_backlog`` and
``make sim-reset_backlog``), each in about a second:

::

   ERROR at 640182.770 ns: image 0 status beat: got 1:00040001, expected 1:00000001
   BENCH FAIL: 1 errors in test reset_backlog

Four of the 128 resets counted an error. With 64 resets the same run
passed, and with 160 and 200 it counted 5 and 7 errors. The same run in full
mode, from a copy of the bench outside the repository, passed. A copy of the
RTL, outside the repository, in which the FIFO takes no write while its
write side is held in reset passed the run and the other 11 runs in
Verilator. The RTL now takes no write into a FIFO while its write side is
held in reset (``rtl/fifo_async.sv``), and ``reset_backlog`` is among the
sign-off runs in ``design.json`` and in ``BENCH_RUNS``. On the fixed RTL it
passes in Verilator, and the sign-off bench check of the closing run lists
it with the other runs.

Earlier runs
""""""""""""

Before the clock gates were added (see Survivors of the clock gates), the
sign-off mutation check (``--only lock,design,bench,mutants``) was run three
times with the internal checks in place, the last time on the RTL with the
delay-and-sum's path-length sum as it now stands. That run drew 30
single-bit changes over all modules and 20 in control logic. The runs of
``tiree_gwi_tb`` caught 28 of the 30, with one proved equivalent and two set
aside by the check's own rule, and 15 of the 20. Both were above the bars
(85% and 70%). Seven changes survived. The internal checks catch each of
them, but the sign-off check runs only the bench of the ports. The two runs
before, on the earlier RTL, caught 27 of the 30 and 15 of the 20, and kept
the change of ``u_warp.busy`` as an eighth survivor. The last run set that
change aside without proof and drew an inverted select of ``u_inv_buf0`` in
its place, which the ``frame`` run caught.

Before the internal checks were written, each survivor was run through the
11 runs with every change of the stream outputs recorded, and the records
were compared with those of the unchanged design. Further cases were tried
where the table says so. The comparison was made again on commits 876af22
and 732a1a9 for the survivors of signoff-7, as described above.

==================================  ==============================================  ==========================================================
Signal                              Change                                          Result at the ports
==================================  ==============================================  ==========================================================
``u_warp.busy``                     a start is taken while the warp is busy         no change
``u_twiddle.p1_rdata``              bit 29 toggles while port 1 holds its data      no change
``u_das.readout_seen_count``        bit 5 stuck at 0                                images unchanged, ``in_ready`` timing of ``stalls``
                                                                                    changed, where back-pressure makes a readout slower
                                                                                    than a pair
``u_twiddle.p0_reading``            not reset                                       no change
``u_input.u_parser.cfg_req``        cleared when a table load's last beat arrives   no change, also with ``rst_acq_n`` during the table
                                    instead of after its copy                       copy and a trace right behind it
``u_input.u_parser.cfg_req``        not cleared when a register write is applied    images unchanged, ``in_ready`` one clk_acq cycle sooner
                                                                                    after some register writes in ``config`` and
                                                                                    ``monitor``
``u_input.u_fifo.write``            not blocked by the write-side flush             no change, also with register writes taken after
                                                                                    assertion and whole packets queued in the FIFO at a
                                                                                    core reset
``u_output.u_readout.active``       not blocked by the stream flush                 no change, also with readouts cut from beat 5 to beat
                                                                                    1,536, resets held for up to 150 us, output stalls and
                                                                                    a stopped clk_acq
==================================  ==============================================  ==========================================================

The interface fixes neither the pair interval under back-pressure nor the
cycle in which ``in_ready`` rises, so no check at the ports can be derived
for the two survivors that change the ports. Seven of the eight break a rule
that acts on internal registers, and each of those now has an internal check
(see Internal checks). Each check was seen to fail by applying the change by
hand to a copy of the RTL outside the repository and running the 11 runs of
``tiree_gwi_internal_tb`` on both simulators. In every case ``tiree_gwi_tb``
alone still passed all 11 runs in Verilator, as the sign-off check found.

==================================  ===========================  ==========================  ==========================  =============================================
Change                              Check that failed            Four-state runs failing     Verilator runs failing      First failure
==================================  ===========================  ==========================  ==========================  =============================================
``u_twiddle.p1_rdata[29]`` toggles  memory read data             11 of 11                    11 of 11                    ``workload`` at 99,359.76 ns, read data
while port 1 holds                                                                                                       ``20007fff`` where the last word read was
                                                                                                                         ``00007fff``
``u_twiddle.p0_reading`` loses its  read flags in reset          11 of 11, at power-on       8 of 11 (all but            ``workload`` at 0.501 ns with the flag
reset, clocked as before                                         (the flag is unknown)       ``idle``, ``reset_acq``     unknown (four-state) and with the flag
                                                                                             and ``reset_sweep``)        set (Verilator)
``u_das.readout_seen_count[5]``     readout position             7 of 11                     7 of 11                     ``workload`` at 379,780.20 ns, count 1,472
stuck at 0                                                                                                               where the readout was at 1,504
``cfg_req`` cleared when a table    configuration request        11 of 11                    11 of 11                    ``workload`` at 4,035.96 ns, at the first
load's last beat arrives                                                                                                 table load
``cfg_req`` not cleared by an       configuration request        11 of 11                    11 of 11                    ``workload`` at 30,590.88 ns, at the first
applied register write                                                                                                   register write
input FIFO written while its        FIFO write while flushed     2 of 11 (``reset_core``,    3 of 11 (also ``stalls``,   ``reset_core`` at 62,882.77 ns, slot 4
write side is flushed                                            ``reset_sweep``)            from its random start)
``u_output.u_readout.active`` not   readout against flush        1 of 11 (``reset_acq``)     1 of 11 (``reset_acq``)     ``reset_acq`` at 405,886.68 ns
blocked by the stream flush
the sequencer holds the warp start  warp start                   11 of 11                    11 of 11                    ``workload`` at 92,899.80 ns
high while the warp runs
==================================  ===========================  ==========================  ==========================  =============================================

The readout position check fails in the seven runs in which a first pair is
summed during a readout (``workload``, ``config``, ``stalls``, ``malformed``,
``idle``, ``reset_core`` and ``reset_acq``). The read flags check fails in
Verilator only where the random start leaves the flag set when the first
reset falls. The change of the input FIFO was applied to that instance alone,
through a copy of the module. All of these were run on the earlier RTL and
again on the current one, with the same failures.

They were run a third time, on the current RTL and with ``test_mode`` held
high through power-on (see Random start), from a script kept outside the
repository. The table gives those results. Each change failed the same runs
on both simulators as before, with the same first failures, except the read
flags change in Verilator, which had failed 5 of 11 runs there and now
fails 8 of 11. Every Verilator run now has a fall of ``core_rst_n`` at
power-on, and the check fails wherever the flag is set at that fall. The
start value of the flag in the three passing runs was not probed.

These seven remain survivors of the sign-off check, because it does not run
the internal checks.

``u_warp.busy`` is equivalent in this design, and has no check of its own.
With the change, a start sets ``busy`` whatever its value, so the changed
register differs from the design's only when a start arrives in a cycle in
which ``busy`` and ``done`` are both high. The sequencer raises the start
two cycles after ``warp_go``, and ``warp_go`` needs ``warp_running`` low,
which falls only at the edge after the sequencer sees ``done``. At that same
edge the warp, whose clock gate closes only one cycle later, clears ``busy``
and ``done``, so every start finds both low. Both units are reset by
``core_rst_n`` alone and clocked from clk_core. ``busy`` drives no port and
no other unit (its output is left open). Inside the warp it feeds only its
own update and the start test of ``d_en``, which is unchanged and sees a
different ``busy`` only after such a cycle. The scan chains are open in the
RTL, so no shifted state can put a start on top of ``done``. The warp start
check found the premise of this argument true in every run on both
simulators, and the change itself made no check and no run fail. A sequencer
that drops ``warp_running`` from ``warp_go`` also changed nothing, because
the buffer states alone keep a second start back. In a netlist with stitched
chains a capture cycle after a shift could reach the state, which the RTL
mutation check does not model.

Survivors of the clock gates
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The whole sign-off run signoff-5, the first after the clock gates were
added, kept four changes that no check covered. The numbers are those of the mutation check's list.

======  ==========================================  ==========================================  ==========================
Number  Change                                      Rule broken                                 Check
======  ==========================================  ==========================================  ==========================
4       ``u_core_test_mux`` takes scan_clk          with ``test_mode`` high the multiplexer     test clock multiplexers,
        inverted                                    passes scan_clk (Tiree-GWI specification,   test mode of the clock
                                                    clk_core multiplexer)                       block
12      bit 1 of the parser state ignored in the    the configuration gate opens only for a     configuration gate
        ``REGISTER_APPLY`` term of ``cfg_cg_req``   register write (Tiree-GWI specification,
                                                    Clock gates)
17      ``p0_en`` taken as 1 in the write flag of   none, the change is equivalent              none
        ``u_twiddle``
106     ``fft_inv_done`` taken as 0 in the          a unit gate shuts once its unit is done     unit gates after done
        inverse FFT's gate enable                   (Tiree-GWI specification, Clock gates)
======  ==========================================  ==========================================  ==========================

Change 4 makes clk_core the complement of scan_clk in test mode, so the core
chains would shift on the falling edge of scan_clk. ``tiree_gwi_tb`` holds
``test_mode`` low from the first reset on, so no run of it can show the
change. The scan shift simulation of the routed netlist
(``tests/scan_shift``) does drive scan_clk in test mode, but on the netlist,
which the RTL mutation check does not change.

Change 12 also matches ``LOAD_HEADER``, so the configuration gate opens for
one cycle during each table load. The registers see a clock edge with no
write and keep their values, so nothing changes at the ports.

Change 17 is equivalent. ``u_twiddle`` is the only instance of the 256-word
wrapper. Its port 0 write enable is ``twiddle_load`` and its port 0 enable
is ``twiddle_load || fwd_engine_tw_en``, so the write enable is never high
without the enable and ``p0_en & p0_we`` equals ``p0_we`` in every state,
shifted states included. It has no check of its own.

Change 106 keeps the inverse FFT's gate enable high for the cycle after the
done, so the engine takes one more clock edge, with nothing to do, and the
memory gate stays open one cycle longer. Nothing changes at the ports.

Each change was applied by hand to a copy of the RTL outside the repository,
and the 11 runs of both tops were made on both simulators with
``make internal-bench``, ``make internal-sim`` and ``make bench``.
``tiree_gwi_tb`` alone passed all 11 Verilator runs with each change.

======  ===========================  ==========================  ==========================  =============================================
Number  Check that failed            Four-state runs failing     Verilator runs failing      First failure
======  ===========================  ==========================  ==========================  =============================================
4       test clock multiplexers and  11 of 11                    11 of 11                    every run at 0.001 ns, clk_core 1 where
        test mode of the clock                                                               scan_clk is 0
        block
12      configuration gate           11 of 11                    11 of 11                    ``workload`` at 872.640 ns, at the first
                                                                                             table load
17      none                         0 of 11                     0 of 11
106     unit gates after done        11 of 11                    11 of 11                    ``workload`` at 155,293.560 ns, at the first
                                                                                             done of the inverse FFT
======  ===========================  ==========================  ==========================  =============================================

With change 4 the Verilator run of ``config`` stopped at 0 ns on the
sequencer's own assertion, before the checks' first sample at 0.001 ns,
because the inverted clock rose at time 0 on a random start. In the other
runs both checks of the change failed, and each run ended at its error
limit within the first 25 ns.

The mutation check of the sign-off command
(``--only lock,design,bench,mutants -j 3``) was run twice for this section,
once on the RTL and bench before the new checks and once on the revision
that adds them. The bench and RTL are the same in both, and both runs gave
the same verdict for every change.

===========================  ======================================  ======================================
Item                         Run before the checks                   Run with the checks
===========================  ======================================  ======================================
all                          28 of 30 caught, 93.3 %, 2 proved       28 of 30 caught, 93.3 %, 2 proved
                             equivalent (12 and 17), 1 set aside     equivalent (12 and 17), 1 set aside
                             (``u_warp.busy``)                       (``u_warp.busy``)
control                      14 of 20 caught, 70.0 %                 14 of 20 caught, 70.0 %
survivors                    4, 30, 90, 91, 98, 103, 106, 108        4, 30, 90, 91, 98, 103, 106, 108
bench check                  17 of 17 items, 28 s                    17 of 17 items, 25 s
mutants check                304 s                                   283 s
===========================  ======================================  ======================================

Both runs proved changes 12 and 17 equivalent at the ports, where the whole
sign-off had listed them as survivors. Change 12 is not equivalent inside
the design, and its check fails on it. The eight survivors remain survivors
of the sign-off check, which runs only ``tiree_gwi_tb``. Changes 4 and 106
are caught by the new checks. Changes 30, 90, 91, 98, 103 and 108 are the
earlier survivors of the tables above, whose checks were not run again on
them for this section. The control figure is at its bar of 70 %.

Own checks
----------

The project's own checks measure what the sign-off command does not.
``make signoff`` runs the first five through ``make own-checks`` after the
sign-off command, and ``make place`` ends with the floorplan check.

==============  ================================================================  ====================================  ==========================
Check           Measure                                                           Limit                                 Make target
==============  ================================================================  ====================================  ==========================
reset from X    ``in_ready``, ``out_valid`` and ``out_last`` in a four-state      known from the third clk_acq edge     ``make reset-x``
                simulation of the RTL and of the synthesized netlist, in          after ``rst_core_n`` is asserted and
                monitor and in full mode, from power-on through one reset of      low while reset is held,
                both kinds, ``rst_acq_n`` unknown until that third clk_acq edge   ``in_ready`` high 8 clk_acq plus 8
                                                                                  clk_core cycles after release (plus
                                                                                  200 ns in full mode)
rate change     longest hand-over and shortest clk_core phase over 48 plain       at most 200 ns, at least 6.06 ns      ``make rate-switch``
                changes and 24 reversals, on the RTL
scan shift      cycles from ``scan_in`` to ``scan_out``, the pattern flushed      the register count and last register  ``make own-scan-shift``
                through each of the eight chains of the routed netlist, and the   of each chain in the chain report,
                bit that every register of every chain holds in each shift cycle  each register at its position in the
                                                                                  stitched layout, no mismatch
clock report    clk_core and clk_acq insertion delay and skew at each corner      insertion 3.5 ns and skew 0.6 ns for  ``make own-clock-report``
                                                                                  clk_core, 3.0 and 0.5 ns for clk_acq
power ratio     idle to load standard-cell power in full mode at the typical      at most 15 %                          ``make own-power-ratio``
                corner
floorplan       pin edges, macro orientations and the scan chains of the placed   the plan in the flow settings         ``make place``
                layout
==============  ================================================================  ====================================  ==========================

The limits are those of the Tiree-GWI specification (clk_core
multiplexer, Clock gates and Floorplan) and of the Tiree-GWI interface
(Resets). The clock limits are the targets of the results table in the
README.

The chain report gives only the length and the last register of each
chain. The scan shift check therefore takes the position of every register
from the stitched layout (stage 5_scan_stitch, ``SCAN_ORDER_DEF``), walking
each chain back from ``scan_out`` through buffers and inverter pairs, and
first checks that layout against the lengths and last registers of the
report. The simulation then reads the Q pin of each of the 3,954 chain
registers by its instance name in the routed netlist. A register at position
p must hold, in every shift cycle, the bit applied p cycles earlier, and a
failure names the chain, the register and the position at which it took the
marker bit.

In the reset check, ``rst_core_n`` is asserted 5 ns after power-on and
``rst_acq_n`` only at the third clk_acq edge after it, and both are released
together 400 ns after the later assertion. Asserted together, the stream
side's asynchronous clear would let the RTL hide a port register that the
synchronized reset no longer clears (see Seen to fail).

Seen to fail
^^^^^^^^^^^^

Each check was seen to fail once. The clock report, the power ratio and
the floorplan check failed in recorded runs. The other three were run on
bad inputs kept outside the repository. The rate change rows come from
commit eb01798. The reset and scan shift rows come from commit edcc2bd,
with the synthesized netlist of ``make synth`` and the routed layout (stage
10_eco), stitched layout and chain report built from commit 876af22, whose
RTL and flow are those of signoff-7. A changed RTL was synthesized with the
project's synthesis script into a folder outside the repository. The bad
layouts were written with OpenROAD's database commands into copies of the
routed DEF, and the bad chain reports are edited copies. Each check was pointed at its bad input through the make
variables named in the table below, and each failing run ended with exit
status 1 from the check and 2 from make.

==============  =========================================================  ============================================================
Check           Bad input or run                                           Failure
==============  =========================================================  ============================================================
reset from X    RTL in which ``in_ready`` is no longer cleared by the      ``ERROR at 73.675 ns: control output unknown at the third
                synchronized reset, with its synthesized netlist           clk_acq edge after the assertion of rst_core_n: in_ready=x
                (``CHECK_RTL``, ``CHECK_SYNTH_NETLIST``)                   out_valid=0 out_last=0`` in monitor mode (82.500 ns in full
                                                                           mode), ``BENCH FAIL: 36 errors``, then ``reset X check
                                                                           failed``, in all four runs (RTL and netlist)
reset from X    the same for ``out_valid`` in the output unit              ``ERROR at 73.675 ns: control output unknown at the third
                                                                           clk_acq edge after the assertion of rst_core_n: in_ready=0
                                                                           out_valid=x out_last=0`` (82.500 ns in full mode),
                                                                           ``BENCH FAIL: 39 errors``, in all four runs
rate change     clk_core multiplexer whose enables no longer wait for      ``ERROR at 130100.370 ns: clk_core edge from the deselected
                the token, so that a gate opens before the other has shut  source after the change completed``, eight times, then
                (``BENCH_RTL``)                                            ``rate-change bench failed (exit 1)``
rate change     clk_core multiplexer with ``rate_sel`` delayed by six      ``ERROR at 1860.370 ns: rate change took 359.870 ns``, eight
                clk_lo cycles on the monitor side                          times, then ``rate-change bench failed (exit 1)``
rate change     clk_core multiplexer whose clk_hi enable changes on the    ``FIGURE min_phase_ns 0.000``, ``ERROR at 731607.770 ns: a
                rising edge and gates clk_hi with an AND instead of the    clk_core phase is shorter than a clk_hi phase``, then
                clock gate cell                                            ``rate-change bench failed (exit 1)``
scan shift      routed layout in which registers 200 and 201 of chain 3    ``FIGURE order chain 3 registers 469 misplaced 2``,
                change places (``SCAN_DEF``)                               ``ERROR: chain 3: register
                                                                           u_fft_fwd.u_multiplier.factor_second[0]$_DFF_P_ took the
                                                                           marker 201 cycles after scan_in, the stitched layout puts
                                                                           it at position 200 (468 bits differ)``, the same for
                                                                           ``factor_second[3]`` at 200 and 201, then ``scan shift
                                                                           check failed (exit status 1)``
scan shift      routed layout in which register 50 of chain 1 and          ``ERROR: chain 1: register u_input.u_parser.tw_data[30]$_DFF_P_
                register 400 of chain 6 change places                      took the marker 400 cycles after scan_in, the stitched
                                                                           layout puts it at position 50 (951 bits differ)``, the same
                                                                           for ``u_image1.p1_rdata[0]`` in chain 6, then ``scan shift
                                                                           check failed (exit status 1)``
scan shift      routed layout in which register 300 of chain 3 is          ``ERROR: chain 3: 468 cycles from scan_in to scan_out, the
                bypassed, its successor's scan input moved to the net      layout reports 469 registers``, ``FIGURE order chain 3
                ahead of it                                                registers 469 misplaced 169``, then ``scan shift check failed
                                                                           (exit status 1)``
scan shift      chain report with chain 3 at 470 registers instead of      ``scan shift check: chain 3: 469 registers in the stitched
                469 (``SCAN_REPORT``)                                      layout, the chain report gives 470``, then ``scan shift
                                                                           check failed before simulation``
scan shift      chain report in which chain 5 ends on                      ``scan shift check: chain 5: ends on
                ``u_output.u_fifo.storage[55]``, its register 469          u_output.u_fifo.storage\[47\]$_DFF_P_ in the stitched
                                                                           layout, the chain report gives
                                                                           u_output.u_fifo.storage\[55\]$_DFF_P_``, then ``scan shift
                                                                           check failed before simulation``
clock report    signoff-3, signoff-7                                       ``full ss_100C_1v60 core 3307 20 4.201 0.626 MISS`` (skew,
                                                                           signoff-3), and clk_core insertion of 4.258 ns at ss
                                                                           (signoff-7)
power ratio     signoff-3                                                  ``power ratio: idle is 52.0 % of load at tt_025C_1v80, over
                                                                           15.0 %``
floorplan       place-standin-1, three bad DEF files and stitches          ``FAIL pins: not in the west edge's lower half`` and two
                                                                           more, each with exit status 1
==============  =========================================================  ============================================================

On the real inputs, ``make reset-x`` passed in all four runs on commit
edcc2bd (``in_ready`` high 174.9 ns after release in both modes, against
limits of 520 and 720 ns), and ``make own-scan-shift`` passed on the same
commit with all eight chains at their reported lengths and all 3,954
registers at their stitched positions, with no mismatch in 2,319 shift
cycles. ``make rate-switch`` passed on commit eb01798 with ``switch_ns``
147.3, ``reversal_switch_ns`` 150.7 and ``min_phase_ns`` 6.060, and on the
new multiplexer in run signoff-9 with 155.9, 199.2 and 6.060 (run
rate-change-1 gives each direction and offset). The rate-change bench stops
at its eighth error, so the runs on the first two multiplexer changes
printed no figures.

On commit 876af22 the reset check asserted both resets together, and the
scan shift check compared only what leaves ``scan_out``. Both missed some
of the bad inputs above. The checks of that commit were run on the same bad
inputs, except for the netlist runs of the reset check, whose results are
those recorded on commit eb01798.

==============================================  ========================  ========================
Bad input                                       Check at 876af22          Check at edcc2bd
==============================================  ========================  ========================
``in_ready`` not cleared, RTL runs              pass (both modes)         fail (both modes)
``out_valid`` not cleared, RTL runs             pass (both modes)         fail (both modes)
``in_ready`` not cleared, netlist runs          fail (eb01798)            fail (both modes)
``out_valid`` not cleared, netlist runs         fail (eb01798)            fail (both modes)
registers 200 and 201 of chain 3 swapped        pass                      fail
registers of chains 1 and 6 swapped             pass                      fail
==============================================  ========================  ========================

The RTL runs passed because of the order of the resets. The synchronizer
that makes ``acq_hold`` has no reset, so ``acq_hold`` is unknown for the
first two clk_acq edges after assertion. An ``if`` on an unknown condition
takes the ``else`` branch in RTL simulation. With ``rst_acq_n`` asserted at
the same time, ``core_up_seen`` and the output FIFO's valid flag were
already cleared, so that branch loaded a known low into the register, which
then held it. In the netlist the enable multiplexer passes the unknown on.
With ``rst_acq_n`` still unknown over those two edges, the ``else`` branch
loads an unknown too, and a register that ``acq_hold`` no longer clears
keeps it from the third edge on.

Limits
------

- Each image is compared as a whole, so the testbench shows where an image
  differs but not which unit is at fault. The reference model also gives
  the buffers after each stage of a pair, for that.
- The scan chains are not exercised by the testbench. Shift mode is
  checked by sign-off timing and by the scan shift simulation of the routed
  netlist, not on the RTL. ``test_mode`` is high in the runs only
  before the first reset, with scan_clk low and no clock running, so the
  test clock check on the design sees one value of scan_clk. A test
  multiplexer that passes the functional clock in test mode, or that fails
  only while scan_clk is high, is caught only on the copy of the clock and
  reset block, which is a second instance driven by the internal top and
  not the design's own.
- Change 4 of the mutation check (scan_clk inverted into the core test
  multiplexer) remains a survivor of the sign-off check, because no run at
  the ports can hold ``test_mode`` high with traffic.
- The unit gate check covers the four units that the sequencer starts and
  stops (forward FFT, inverse FFT, warp and delay-and-sum). The input,
  output and memory gates and the event gates have no check of the cycle in
  which they shut, beyond the sign-off power figures.
- Change 17 of the mutation check is equivalent in this design and has no
  check.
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
- The pair interval is not checked under back-pressure on ``out_ready``,
  because the interface gives no limit there. A first pair that waits
  longer than needed for the readout ahead of it is caught only by the
  internal readout position check, on the RTL.
- The internal checks are not part of sign-off and do not count in its
  mutation figures. ``make check`` runs them on the four-state simulator
  only. They name RTL signals, so they do not run on a netlist.
- The FIFO write check meets its condition only in ``reset_core`` and
  ``reset_sweep`` (ten offers in the four-state runs), and the readout
  flush check only in ``reset_acq`` (two readouts).
- The read flags check sees a lost reset only where the flag is set or
  unknown when the reset falls. On the four-state simulator that is every
  power-on. In Verilator it depends on the random start, and a core reset
  during the forward FFT is not aimed at the twiddle reads.
- The reset with clk_acq stopped is applied once, to ``rst_acq_n`` alone.
- ``make bench`` starts every register at zero, which is the reset value of
  most registers, so a register that a reset
  leaves with its start value shows only in ``make internal-bench`` and, as
  an unknown, on the four-state simulator.
- The RTL runs of the reset check still take the ``else`` branch while
  ``acq_hold`` is unknown. They see a port register that the synchronized
  reset no longer clears only because its next value is unknown too until
  ``rst_acq_n`` is asserted (see Own checks). This was seen for ``in_ready``
  and ``out_valid``. A lost clear of ``out_last`` or ``out_data`` was not
  tried, and a port register whose next value is known during those edges
  would be caught by the netlist runs only.
- The power-on of the reset check asserts ``rst_core_n`` first. A
  power-on with both resets asserted together, or with ``rst_acq_n``
  first, is not run.
- The scan shift check takes the order of each chain from the stitched
  layout, because the chain report gives only the length and the last
  register. A chain stitched in a wrong order that keeps its length and
  last register is not seen, since no other record of the order exists.
  The routed layout must come from the same run as the stitched one.

Release 1.2
-----------

Release 1.2 (level ``tiree_gwi_eco1``) adds SATURATED to the status beat
(Tiree-GWI interface, Frames and images). Its RTL, reference model, bench
and cases are the base's with the patches of ``eco/`` applied, in this
order, to a copy under ``build/eco1/src`` by ``make eco1-src``:

====================  ===================================================================================
Patch                 Change
====================  ===================================================================================
``eco/rtl.patch``     ``clamp`` in the delay-and-sum, ``frame_saturated`` and status bit 15 in the
                      sequencer, and the connection between them
``eco/model.patch``   the flag in the reference model, trace shapes that reach the limits (constant and
                      stepped samples), a path table that puts whole columns out of range, pause and rate
                      events, a reset that cuts a readout at a given beat, and 15 model tests
``eco/bench.patch``   ``+cases=DIR``, several cases in one run (``+test=a,b``, both resets between them),
                      pauses, rate changes and cut readouts where a case asks for them, a status-beat
                      message that names SATURATED, and a count of the frames that wait for their readout
``eco/cases.patch``   the scenarios of four new cases; their hex files are generated in the copy
====================  ===================================================================================

The copy's model regenerates every case. No base case changes its expected
output, because none takes an accumulator past a limit, so bit 15 stays 0
in all of them (``build/eco1/src/changed_cases.txt`` is empty).

Every clamping frame needs at least 129 pairs, because a later pair adds at
most 65,536 to a pixel and the first pair of a frame overwrites the old
image. The new cases are:

=====================  =======================================================================  ================
Case                   Frames (pairs: expected SATURATED)                                       Covers
=====================  =======================================================================  ================
``saturation_ends``    129 pairs with a rate change inside, whose last pair clamps only         E1, N3, doubled
                       because it is doubled, ended by the pair count: 1; 2 pairs, the first    pair, rate
                       over the saturated image: 0; 129 pairs ended by a first-of-frame         change
                       trace with pairs in flight: 1; 2 pairs: 0; 130 pairs and a pause, then
                       a first-of-frame trace after the last pair is summed: 1; 2 pairs: 0;
                       129 pairs ended by a register write: 1; 2 pairs: 0
``saturation_values``  131 pairs in which pixels clamp high and low and are pulled back         pull-back,
                       inside the range: 1; 1 pair: 0; 138 pairs whose sums land exactly on      limits
                       8,388,607 and -8,388,608: 0; 2 pairs: 0
``saturation_resets``  ``rst_core_n`` in mid-frame after a clamp, then a frame: 0; a frame       resets, N2
                       that clamps in its last pair and whose readout ``rst_acq_n`` cuts at
                       beat 300, then a frame: 0
``saturation_queue``   129 pairs ended by a first-of-frame trace with pairs in flight: 1;       queued frames
                       three frames of 1 pair, each ended at once by the next: 0, 0, 0;
                       129 pairs: 1; three frames of 1 pair: 0, 0, 0
=====================  =======================================================================  ================

Frames wait for their readout only when a frame ends with pairs in flight
and the next frames end as fast. A readout (1,537 beats of 25 ns, 38.4 us)
is shorter than a pair interval (4,623 cycles of 12.12 ns, 56.0 us), and a
long frame's last pair is summed about three pair intervals after its trace
(181.2 us measured), so the short frames of ``saturation_queue`` are closed
before the long frame's readout starts. The bench counts, from the streams
alone, the frames closed by a first-of-frame trace whose image has not yet
started, and fails this case unless both clamping images start with at
least three frames waiting; three waited at each. Only the first frame of a
queue can clamp, because a clamping frame takes at least 129 pairs, over
which every earlier image is read out, so the flags alternate from one queue
to the next (1, 0, 0, 0, 1, 0, 0, 0) and not within one.

The sign-off bench of the level still has twelve runs. Four of them take a
new case after a base case in one simulation: ``+test=frame,saturation_ends``,
``+test=config,saturation_values``, ``+test=reset_acq,saturation_resets`` and
``+test=stalls,saturation_queue +seed=1``.
The other nine are the base's runs, and every run reads the copy's cases
(``+cases=build/eco1/src/tests/cases/``).

Checks of the change
^^^^^^^^^^^^^^^^^^^^

- ``saturation_queue`` failed with ``image 0 started with 1 closed frames
  waiting, at least 3 needed`` when a 300 us pause was put after its first
  long frame, and with ``SATURATED got 1, expected 0`` on image 4 when bit 15
  of that expected status beat was flipped.
- An expected status beat with bit 15 flipped failed its run with
  ``image 2 status beat: got 1:00000002, expected 1:00008002 (SATURATED got
  0, expected 1)``, and a model that kept the flag through a core reset
  failed two model tests.
- The functional sign-off of the level (design, bench, coverage and
  mutants, run on the patched copy) passed: lines 97.9 %, branches 97.1 %,
  mutants 29 of 30 and 14 of 20 in control logic, ``bench_pair_cycles``
  4,623.
- ``rtl.patch`` adds an assertion in the sequencer that no clamp arrives
  in the cycle that takes and clears the flag. It held in every run.

Limits of the release 1.2 runs:

- The twelve runs take 61 to 83 s together in Verilator, as the machine is
  loaded (runs release-3 and eco1-func-1), against the 40 s that
  the sign-off command's guide gives for the bench, because of the ten
  clamping frames. The bench check passes, and its gate-level runs take
  longer in proportion.
- The queue of ``saturation_queue`` reaches three frames with 13.1 us to
  spare (about a quarter of a pair interval), and its last short frame is
  ended by a register write. The count is taken at the ports, not from the
  sequencer's own queue.
- The high and the low pull-back share one frame, so a flag raised by only
  one sign is tested only where a whole frame clamps one way (the frames
  of ``saturation_ends``).
- No mutant of the sign-off's draw lies in the new logic. Extra draws are
  recorded in run eco1-func-1.
- ``rst_acq_n`` is not swept over the window in which a trace's last beat
  or a readout start meets the flush (review findings N1 and N2).

Release 1.3
-----------

Release 1.3 (level ``tiree_gwi_100``) is the release 1.2 copy with the
grade's RTL patches of ``grade100/`` applied, in this order, to a copy
under ``build/grade100/src`` by ``make g100-src``. The model, the bench and
the cases are those of release 1.2, unchanged.

============================  ===================================================================================
Patch                         Change
============================  ===================================================================================
``grade100/fft.patch``        a register inside each FFT multiplier's carry-save tree, the butterfly's rounded top
                              operand, and the engine's write lag of 11 cycles
``grade100/warp.patch``       one Booth tree for the interpolation in each warp lane, split rounding, registered
                              gain digits, and a capture register for the read of bin s+1
``grade100/das.patch``        split sums in the delay-and-sum, captured samples and accumulator, and writes,
                              ``clamp`` and ``done`` three cycles later
``grade100/fiforst.patch``    registered word-gate enables and a staged word in the output FIFO, and twelve reset
                              release registers after the core reset synchronizer (``rtl/reset_release.sv``)
============================  ===================================================================================

The level's design file gives clk_hi 10.0 ns, so the sign-off bench runs
every one of the twelve runs of release 1.2 with ``+period_ns=10.0``, and
the workload measures the pair interval across frame boundaries at the
grade's clock ratio. Every run passes with the expected images of release
1.2, and ``bench_pair_cycles`` is 4,625 (4,623 in release 1.2).

Checks of the patches
^^^^^^^^^^^^^^^^^^^^^

Each patch was checked against the unit of release 1.2 in a scratch copy of
the unit's own testbench, outside the project's tests (the benches of
``tests/unit`` are those of the base RTL and are not run on the grade):

- The new butterfly matched the release 1.2 butterfly on 50,009,213
  operand sets, random and at the limits, and a changed copy failed.
- The FFT engine's smallest distance between a pass's write of an address
  and the next pass's read of it was 500, 498, 494, 486, 470, 438, 374 and
  246 cycles for passes 0 to 8, against 501 to 247 in release 1.2, and a
  write lag of 259 cycles failed the check's order test.
- The warp lane matched the release 1.2 lane on 3,000,009 results, its gain
  half on every one of the 2^32 value and gain pairs, and its interpolation
  on 2.7 x 10^9 inputs (every fraction, every P and 322 values of Q, which
  is not every input). Each comparison failed on a planted error. An
  equivalence proof of the interpolation was not reached (no register
  pairing; a SAT comparison stopped undecided after 14 minutes).
- The output FIFO and reset patch passed the reset check of the level and
  failed it with a broken release register.

Own checks of the level
^^^^^^^^^^^^^^^^^^^^^^^

``make g100-own-checks`` runs the checks of the base on the grade:

==============  ======================================================================  ====================================
Check           Difference from the base's                                              Limit
==============  ======================================================================  ====================================
reset from X    the grade's RTL and its routed netlist                                  as the base's
rate change     clk_hi at 10.0 ns and ``+sweep_hi_phase``, which moves clk_hi by a      at most 200 ns, at least 5.0 ns
                24th of its period at each of the 24 steps, so the steps cover every
                phase of clk_hi against clk_lo as well as every offset of
                ``rate_sel`` against clk_lo
scan shift      the grade's eight chains                                                as the base's
clock report    also the mean clk_acq arrival against the release 1.2 layout at ss,     the base's, and 50 ps
                tt and ff
power ratio     the workload at 10.0 ns                                                 at most 15 %
floorplan       the final layout of the level as well as the placed one                 as the base's
==============  ======================================================================  ====================================

The clock report's new figure was seen to fail on the layout of run
g100-rtl-1 before the clk_acq trim (-0.302 ns at ss, run g100-acq-1). With
the sweep the rate-change bench's hand-overs changed in 34 of its 72
changes, against a run without it; the longest plain change was 144.5 ns
with it and 144.9 ns without.

Limits of the release 1.3 runs:

- The hand-over from the forward engine to the warp is tested by the own
  case ``warp_first_bin`` (``tests/grade100/cases``, ``make
  g100-warp-first-bin``), whose dispersion table sends output bins 0 to 5
  to source bins 508 to 511 (review finding H2). It passes on the grade at
  10.0 ns and on release 1.2 at 12.12 ns, and failed in 2,814 pixels when
  the forward engine's last writes came three cycles late. With one or two
  cycles it still passed, because nine cycles lie between the engine's last
  write of bin 511 and the warp's first read. The twelve sign-off runs
  caught the three-cycle fault in one run (``config``) only. The case is
  not among the sign-off runs, whose list is locked.
- In monitor mode the output FIFO refills more slowly. The own testbench
  ``tests/readout`` (``make g100-monitor-readout``) sends the bench's
  monitor case with ``out_ready`` held high and counts the clk_acq cycles
  from the first beat of an image to its status beat, both counted: 3,351
  on the grade and 2,731 on release 1.2. It checks every beat against the
  case's expected image and fails when no image arrives, when an image has
  other than 1,537 beats or lacks ``out_last``; it was seen to fail on a
  case cut short of its last trace and on a dropped and a skipped beat
  (``tests/readout/bad_input.sh``). One image and one phase of clk_lo
  against clk_acq are measured, in Verilator only.
- The delay-and-sum's gating behind the readout is reached much only in
  ``stalls``; the surviving mutant of ``readout_seen_count`` (Mutation) is
  unchanged from release 1.2.

Release 1.4
-----------

Release 1.4 changes the grade's layout alone: its RTL, bench and cases are
those of release 1.3. Its own checks are added to the placement gate of CI
(``make check-g100``).

=======================  ==================================================================  ===============================
Check                    Measure                                                             Limit
=======================  ==================================================================  ===============================
pool check               groups by type and count against the bins that held logic at        every bin its group; 300 um
(``check_placed``,       placement, every spare input on its group's tie, every output
``flow/grade100/``       open (with its met1 stub once routed), dont_touch on spares and
``check_spares.tcl``)    tie nets, each spare flop's clock traced back to its bin's unit
                         gate or to clk_acq, the largest Manhattan distance from a logic
                         cell to a spare of each type
floorplan gate           the spare flops counted and off every chain                         none on a chain
clk_acq structure        the mean clk_acq arrival, over every clk_acq register clock pin,     30 ps at each corner
(make                    of the grade's RTL and of the release 1.2 RTL, each through the
``g100-acq-proof``)      grade's flow to the trial route of the clock tree stage
=======================  ==================================================================  ===============================

Each was seen to fail on a bad input. The pool check failed with 12
faults on a copy of the placed database with group x3y2 removed (``check
placed: spare group x3y2 is gone``, and one reach fault for each cell type,
up to 332.1 um), and a second copy with a stub removed, an input tied high,
a mux released from dont_touch and a flop moved to the ungated clk_core root
was caught on every count (run g100-pool-1). The structure's comparison
failed at a limit of 10 ps on the proof's own means (ss 2.522 against
2.502 ns, ``MISS``), and on a file cut short of its fast corner (run
g100-acq-2).

Limits of the release 1.4 runs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- The first routed trial (run g100-route-2) missed clk_core insertion at
  3.539 ns; the signed-off layout reads 3.404 ns in full mode and 3.456 ns
  in monitor mode at ss (runs g100-core-1, g100-signoff-2), within the
  3.5 ns limit by 44 ps in monitor mode.
- After placement, the pool check reports and does not fail the cells that
  repair and the clock tree put into bins that held no logic at placement:
  16 such cells on the signed-off layout, the farthest 321.5 um from a
  spare (run g100-signoff-2).
- The structure's proof compares the two netlists on the trial route, whose
  tt and ff parasitics are copies of the slow corner's; it says nothing of
  the routed layout, whose arrival the own clock report reads.
- The spares' stubs passed the sign-off's placement, routing, antenna, drc
  and lvs checks on the signed-off layout (run g100-signoff-2); a stub
  connected to a used spare in metal was not tried, since no fix has been
  made on this layout.


Release 1.5
-----------

Release 1.5 (level ``tiree_gwi_100_eco2``) is the grade's copy with the
patches of release 1.5, and its layout is a metal-only ECO of release 1.4's.

====================  ==================================================================
Patch                 Change
====================  ==================================================================
``eco2_model.patch``  the model's count close needs a nonzero limit, and the pairs count
                      holds at 255; the model's tests of both
``eco2_rtl.patch``    the same in the sequencer (``count_reached``, and the increment
                      held at 255)
``eco2_cases.patch``  the cases ``unlimited_hold``, ``unlimited_writes``,
                      ``unlimited_reset`` and ``unlimited_bits``
====================  ==================================================================

The bench is the grade's, unchanged. The new cases join existing runs, so
the level has twelve runs as the grade has:

================  =====  =========================================================================
Case              Pairs  Covers
================  =====  =========================================================================
unlimited_hold    277    more than 255 pairs without a limit (field 255), a frame started while
                         the count holds 255, a write of 0x100, a close by the count after it
unlimited_writes  269    a write of 0 in mid-frame, a frame without a limit ended by a write of
                         255, a 255-pair frame closed on its 255th pair and a frame at once after
unlimited_reset   274    rst_core_n in a frame without a limit, then a frame closed at 136
unlimited_bits    229    limits of 32, 64 and 128, each with one bit that the zero test must see
================  =====  =========================================================================

Every case of the grade keeps its expected output with the patched model,
which ``make eco2-src`` checks at every copy. The model's tests of the
change failed on the model of release 1.4 (nine of them) and pass on the
patched one. The hand changes of the RTL patch and the bench time are in run
eco2-bench-1.

Checks of the ECO
^^^^^^^^^^^^^^^^^

==========================  ===========================================================  ====================================
Check                       Measure                                                      Limit
==========================  ===========================================================  ====================================
start hashes                sha256 of release 1.4's DEF, and of its GDS with the         the values of signoff-16
(``make eco2-start``)       stream's dates cleared
patch verification          every register's next state and every clock gate enable of   no point differs
(``derive_patch.py``)       the routed netlist with the plan applied, against the
                            patched synthesis, on 131,072 uniform and 131,072 biased
                            patterns
DEF comparison              li1, mcon, via4 and met5 shapes, components, and the nets    no frozen shape or untouched net
(``compare_def.py``)        whose wiring or pins changed, against the stage's touched    changes
                            nets
clock report against        every figure of the own clock report, clk_core and clk_acq,  equal
release 1.4                 against release 1.4's
new and changed paths       setup and hold into each endpoint whose fan-in the patch     not negative
(``make eco2-paths``)       changed (289), each mode and corner
pool check with the used    the used spares listed with their connections, the unused    every rule but reach; reach
spares                      ones held to every rule, the reach of free spares reported   reported
==========================  ===========================================================  ====================================

Each was seen to fail on a bad input: the start hash on a changed DEF
hash, the patch verification on a plan with one tie of the zero test
dropped (177 points differ, run eco2-plan-1), the DEF comparison on a copy
with an li1 via moved and one with a met2 wire changed on an untouched net,
and the clock comparison on a report with one insertion changed by 1 ps. The
own checks of the grade (reset-X, rate change, scan flush of all eight
chains, power ratio, floorplan and scan gates) run on the level as on the
grade.

Limits of the release 1.5 runs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- The routed netlist is proved equal to the patched RTL and to its synthesis
  by the sign-off's equiv and rtl checks. The project's own equivalence
  checker, run on the routed ECO netlist (``make eco2-equivalence``), is
  recorded in run eco2-route-1.
- The patch verification is random simulation of the combinational next
  state; it stands before the proofs, not in place of them.
- The clock keep-out is a preference of the router: a new wire that must
  reach a pin landing inside it enters it (16 such entries), and the
  sign-off's routing and drc checks judge those spots.
- Three o21ai spares of the pool have their A1 and A2 landings closer than
  the met1 spacing, so they can serve only with both pins on one net; a
  later fix meets the same rule, which ``flow/eco2/bound_pins.tcl`` finds.

Release 1.6
-----------

Release 1.6 adds three patches to the copy of the level
``tiree_gwi_100_eco2``, after those of release 1.5:

==========================  ==================================================================
Patch                       Change
==========================  ==================================================================
``eco2_flush_rtl.patch``    the parser withdraws a packet lost to a flush without ``cfg_done``,
                            and the sequencer ends the frame on ``cfg_done`` whatever the flush
``eco2_flush_bench.patch``  reset plans timed in clk_hi cycles, packets that the bench sends
                            before a reset without the model, the plans of the three cases, and
                            the internal checks of configuration frame ends
``eco2_flush_cases.patch``  the cases ``flush_write``, ``flush_load`` and ``flush_lost``
==========================  ==================================================================

The model needs no change, since it applies a packet when its last beat
arrives and a reset between beats. The cases join the runs
``reset_sweep`` and ``reset_backlog``, so the level keeps twelve runs:

============  ============================================================================
Case          Covers
============  ============================================================================
flush_write   a register write whose flush reaches the core in its ``cfg_done`` cycle; the
              write applies and ends its frame
flush_load    a table copy that ends while ``rst_acq_n`` is held; the load applies and ends
              its frame
flush_lost    four packets lost to a flush, waiting behind a pair (a write, a partial
              load), in LOAD_DATA and in REGISTER_APPLY; the frame stays open with the old
              configuration
============  ============================================================================

``flush_write`` and ``flush_load`` fail on release 1.5's copy and pass on
the mended one. ``make eco2-internal`` runs the internal checks on the
level's copy (the three cases and the four reset runs), in which every
register write and completed copy must end its open frame and a packet lost
to a flush must end none, with counts of the ends made under a flush. ``make
eco2-flush-mutants`` runs 13 hand changes of the mend, each caught. The
figures and the weaknesses of these runs are in run eco2-bench-2.

The patch of release 1.6's layout is two pin joins, found by the
derivation's join search and verified like the spares of release 1.5 (run
eco2-route-2); the checks of the ECO above apply unchanged, with 290
endpoints of new and changed paths.
