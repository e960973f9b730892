Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix now in the
specification, and the run that covers it. R1 to R10 come from the review of
the plan; S1 to S5 from a second reading of the plan and the requirements.
Every bench run named below passed in the sign-off bench check of run
signoff-7 (17 of 17 items), and shift-mode hold passed in its slack check.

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
