Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix now in the
specification, and the run that covers it. R1 to R10 come from the review of
the plan; S1 to S5 from a second reading of the plan and the requirements.
Every bench run named below passed in the sign-off bench check of runs
signoff-9 and signoff-12 (18 of 18 items), and shift-mode hold passed in
their slack checks.

======  ==============================  ========  ==========================================================  ============================================
ID      Failing case                    Severity  Fix                                                         Covered by
======  ==============================  ========  ==========================================================  ============================================
R1      rate_sel reversed during a      serious   token-passing hand-over: a side opens its gate only after   clock unit bench (reversals at swept clk_lo
        change turns both gates on,                the other side has shut its gate and passed the token;      offsets), own rate-change bench
        0.82 ns clk_core phase                     rate_sel held 200 ns after a change                         (``min_phase_ns``, ``switch_ns``)
R2      reset of one domain alone       serious   frames start on the first-of-frame bit; after a reset or a  bench runs ``reset_core`` and ``reset_acq``
        misaligns every later frame                dropped trace, traces are discarded until the next one
R3      after a core reset the rest of  serious   after either reset the parser discards through the first    bench runs ``reset_core``, ``malformed``
        a cut packet is read as a                  ``in_last``; a configuration packet applies only with a
        header                                     correct ``in_last``
R4      asynchronous reset moves        serious   port registers are cleared synchronously on clk_acq; the    bench reset runs (assertion swept over
        ``in_ready`` between clk_acq               other domain's reset arrives as a synchronized flush;       clk_acq phases, latency asserted)
        edges                                      latency to ``in_ready`` and ``out_valid`` low is 3 edges
R5      configuration packet mid-frame  serious   a configuration packet ends the frame, the image is read    bench run ``config``
        applied mid-frame, or deadlock             out, and the packet applies when no pair is in flight;
                                                   pair count compared as at least
R6      waiting for the readout drains  serious   only the first pair's delay-and-sum waits, and its writes   bench run ``workload`` (``pair_cycles``
        the pipeline at each frame                 trail the readout address                                   across a frame boundary)
R7      out-of-range pixel keeps the    serious   the first pair writes every pixel, zero where out of range  bench run ``frame`` (model tables put pixels
        previous frame's value                                                                                 out of range)
R8      input fill limited by the       minor     cycle table gives 512 cycles for the fill                   bench run ``workload``
        buffer's write port
R9      warp read of bin s is on the    minor     transport registers on the request and on the data (read    placed timing of the first placement
        forward buffers' far edge                  latency 4 on that path)
R10     port budgets count from the     minor     none: the chip's clk_acq tree is balanced to the block's    sign-off port budget and clock checks;
        mean register clock                        insertion delay, stated in the integration notes            integration notes
S1      after a reset in mid-packet,    serious   as R3, and the controller sends a null packet after each    bench run ``reset_core``
        trace samples decode as a                  reset, before its first real packet
        register write
S2      a table load cannot be held     serious   the load is staged in forward buffer 0, free because no     bench run ``malformed`` (cut load leaves the
        until its ``in_last``, and a               pair is in flight, and copied to its table only after a     table unchanged)
        cut load mixes two tables                  correct ``in_last``
S3      registered ``out_ready`` makes  serious   ``out_ready`` enables the output registers unregistered     bench run ``stalls`` (protocol checks on every
        valid/ready impossible                     (13 ns left after its 11 ns input delay and uncertainty)    beat)
S4      a frame that lost a trace       serious   every image ends with a status beat giving the error count  bench run ``malformed``
        sends an image that looks                  and the pairs summed
        valid
S5      scan capture between the two    serious   the shift constraints leave ``scan_en`` free, so            shift-mode hold in sign-off timing
        trees is never checked for                 functional paths between the trees are timed on scan_clk
        hold                                       and repaired there
======  ==============================  ========  ==========================================================  ============================================

Checked and found sound: the steady-state schedule from empty, the FFT
needing no stall between stages, the word formats, 24-bit accumulation, the
area and outline, pin counts, the per-stage logic budget, the SRAM read
budget, the root gate enable slack and the single rate change.

clk_core multiplexer
--------------------

The clk_core multiplexer was changed to shorten the clock's source path: NAND
gates in place of the latch-based gates, the OR and the test multiplexer.
The change was reviewed in the same way, by working the rate-change cases
through it in swept four-state simulations of the RTL with the kit's cell
models (reversals against both clocks, rate_sel glitches from 20 ps to
160 ns, resets during changes, 720 power-on runs from random or unknown
register states with clk_hi running or stopped, test_mode changes) and in
timing sessions of hand netlists at the slow and fast corners. M1 to M10 are
its findings.

======  ==============================  ========  ==========================================================  ============================================
ID      Failing case                    Severity  Fix                                                         Covered by
======  ==============================  ========  ==========================================================  ============================================
M1      a reset in full mode while      serious   the reset clears the full side's token at once, so its      clock unit testbench, resets swept over the
        clk_hi is high cuts that high             enable falls at the next falling edge of clk_hi; an         clk_hi phase in full mode and over the time
        phase, down to 1 ps, below the            asynchronous clear two clk_lo edges later serves a clk_hi   after a change
        memories' 0.978 ns pulse width            stopped high
M2      the specification's text on     minor     text rewritten for the reset, the memories and the          none (text)
        the reset named the wrong                 stopped clk_hi
        reason and claimed that every
        register is reset
M3      the nand3 select cannot drive   serious   root buffers after the select, except the two farthest      own clock report, clock-rtl-4 and signoff-9
        the root loads within the                 root gates; the slew limit holds on every clock net
        0.5 ns slew limit
M4      a test_mode change with the     minor     test_mode static and glitch-free, changed only while        clock unit testbench, test_mode changes at
        functional clocks running cuts            scan_clk is low, with the functional clocks stopped low     swept offsets with scan_clk running
        or starts a phase                         or the loss of state accepted; resets held across a
                                                  return to operation; the multiplexer's own resets ignore
                                                  test_mode
M5      none: the timer's inferred      none      the constraints set case analysis only on the other         sign-off timing, gated-clock checks in full
        gating checks time the enable             side's gate output and disable no gate                      and monitor mode
        against both clock edges
M6      none: hold of the enable at     none      none                                                        sign-off timing at ff_n40C_1v95
        the gate at the fast corner
M7      the NAND stages lengthen the    minor     the 6.06 ns bound stated at the source edges, the duty      none (text)
        high phase by 0.17 ns                     cycle of the sources stated
M8      six changes of the              minor     the testbench measures hand-overs at clk_core, attributes   clock unit testbench mutants
        multiplexer survived the                  every clk_core edge to its source and starts from random
        clock unit testbench                      register states with clk_hi held high
M9      the specification's switch      minor     the figures restated with the synchronizer cycle that a     own rate-change testbench, run rate-change-1
        times were low (156 ns                    near edge can cost
        measured)
M10     the flow's edits for the new    none      layouts built with them                                     clock-rtl-2 to clock-rtl-6, signoff-9
        cells had not been run
======  ==============================  ========  ==========================================================  ============================================

Checked and found sound: reversals at every offset against both clocks,
glitches on rate_sel at either side, single changes, a reset released
during a change, monitor mode with clk_hi stopped high or low and restarted
just before rate_sel rises, and power-on from any register state.
