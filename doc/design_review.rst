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

Release 1.2: saturation flag
----------------------------

The change of release 1.2 (SATURATED in bit 15 of the status beat, made as
a functional ECO on the routed layout of release 1.1) was reviewed twice
before its patch was written. E1 to E5 come from a review of the plan's
section on release 1.2. N1 to N5 come from a second review, which was given
only the requirements, that section and the changed specification, and
worked cases through them. The runs named in the last column are those of
the level ``tiree_gwi_eco1`` (Tiree-GWI verification plan, Release 1.2).

======  ==============================  ========  ==========================================================  ============================================
ID      Failing case                    Severity  Fix                                                         Covered by
======  ==============================  ========  ==========================================================  ============================================
E1      a frame ended by a              serious   one rule for every cause of a frame end: the flag is        bench run ``frame,saturation_ends``: a
        first-of-frame trace with                 complete only when the frame's last pair is summed, and     clamp in the last pair of frames ended by
        pairs in flight gives its                 the next frame's first pair never touches it                count, by early and late first-of-frame
        clamps to the next frame                                                                              traces and by a register write, each
                                                                                                              followed by a frame with flag 0
E2      the ECO's targets and the base  serious   the RTL of release 1.1 is locked; the ECO's own targets     lock check of both levels
        RTL are outside the lock                  stand in the level's configuration
E3      "cells added within twice the   serious   the bound is the ECO stage's own count of copied cone       sign-off frozen figures and goals, run
        patch's synthesized count" is             cells and registers plus an allowance derived in the run    record eco1-1
        unsound, since synthesis moves            record; cells removed bounded alike
        by tens of cells
E4      a new register clocked from     serious   each new register takes the clock and gate of the           sign-off equivalence of the ECO netlist with
        its unit's gated branch breaks            synthesized patched netlist, through a base register that   the patched RTL and its synthesis
        equivalence                               that netlist clocks and resets from the same nets
E5      "chain lengths within one       minor     a new register joins the shortest chain of its tree that    own scan shift check on the ECO layout
        register" is false (469 to 470            passes within 150 um, and no chain takes more than two
        registers)
N1      ``rst_acq_n`` soon after a      minor     a trace is a pair once the core has taken its last beat;    bench runs ``reset_acq`` and
        trace's last beat: the pair is            one still in the input FIFO is lost, and the next status    ``reset_sweep``; no sweep aimed at a trace's
        kept or lost depending on the             beat's pairs field shows which happened (Tiree-GWI          last beat was run (open)
        FIFO                                      interface, Resets)
N2      ``rst_acq_n`` just before a     minor     a readout that starts before the flush arrives is cut,      bench run ``reset_acq,saturation_resets``
        readout start: the image is               and the image is lost whole with its flag; either outcome   (readout of a clamped frame cut at beat
        sent or lost whole, which the             is correct (Tiree-GWI interface, Resets)                    300); the window was not swept (open)
        pins cannot tell apart
N3      a first pair over a saturated   serious   a first pair takes the stored value as 0 without reading    bench run ``frame,saturation_ends`` (2-pair
        image: a clamp computed from              it, so it never clamps (Tiree-GWI specification,            frames whose first pair lands on a
        the readout's data would set              Saturation flag)                                            saturated image read 0)
        the flag
N4      the clock of the new flag       serious   ``frame_saturated`` is a sequencer flag on the ungated      sign-off equivalence and frozen clock tree
        register is unstated, and a               clk_core, ``clamp`` sits behind ``u_cg_das``, and the       (two added sinks, no added gate), own power
        new gate would break the                  status bit uses the existing status gates                   ratio
        frozen clock tree
N5      "shortest chain within a        minor     a chain takes at most two new registers, and the distance   own scan shift check on the ECO layout
        distance" can grow one chain              (150 um) is stated in the ECO stage
        by three
======  ==============================  ========  ==========================================================  ============================================

Checked and found sound in the second review: the 25-bit sum cannot overflow
(contributions lie within +65,534 and -65,536), sums of exactly either limit
are not clamped, a full 136-pair frame cannot clamp, a pixel pulled back
inside the range keeps the flag, every way a frame ends with one flag,
queued frames, ``rst_core_n`` alone and with ``rst_acq_n``, rate changes,
and the status fields.
