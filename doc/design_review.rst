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

Release 1.3: the 100 MHz grade
------------------------------

The plan's section on the grade was reviewed before any design work on it
(G1 to G9). The changed specification and the RTL change plan were then
reviewed once more, before the patches, by a review given only the
requirements, the plan's section and the changed specification (H1 to
H10). The runs named in the last column are those of the level
``tiree_gwi_100`` (Tiree-GWI verification plan, Release 1.3).

======  ==============================  ========  ==========================================================  ============================================
ID      Failing case                    Severity  Fix                                                         Covered by
======  ==============================  ========  ==========================================================  ============================================
G1      a new clk_acq tree that lands   serious   the grade's mean clk_acq arrival is held within 50 ps of    own clock report of the level, against the
        0.2 ns later than release                 release 1.2's at ss, tt and ff; one figure for both         release 1.2 layout at every corner
        1.2's moves the controller's              grades in the integration notes
        inputs into the block's hold
        window at ff
G2      the limits bound only the die   serious   die width and height are goals of the locked limits; the    sign-off goals and frozen check of the level
        area, which a 3,190.9 x                   die is given to the flow and the pins are placed from a
        2,135.6 um die also meets                 table of the release 1.2 layout; a [frozen] table keeps
                                                  ports, pins, pin order and outline against that layout
G3      45% cannot hold in the fixed    serious   the outline sized at release 1.0 is kept; utilization is    own floorplan check (45 +- 2 points) and
        outline, since every 6,660                what the grade's cells give in it                           sign-off placement figures
        um2 of cells adds 0.1 point
G4      the endpoint classes at 10 ns   minor     recounted (63 + 27 + 9 + 14 + 12 = 125), each class with    placed and routed timing of the level at ss
        did not add up, and two had               its fix (Pipeline at 100 MHz, Output FIFO word gates)
        no fix
G5      the readout (3,842 cycles at    minor     the first pair of a frame trails the readout; every bench   bench_pair_cycles of the level's workload
        100 MHz) no longer fits in                run of the level gives clk_hi 10.0 ns, so the workload      run, across frame boundaries
        the delay-and-sum's idle                  measures the interval at the grade's clock ratio
        cycles
G6      at 10 and 40 ns the clock       minor     the rate-change bench shifts clk_hi by a 24th of its        own rate-change bench with
        edges keep one alignment, so              period at each of its 24 steps, so the steps cover every    ``+sweep_hi_phase``
        drift no longer varies it                 phase of clk_hi against clk_lo; the phase bar is 5.0 ns
G7      two synchronizers sampling one  minor     one synchronizer per reset, and retiming registers at one   own reset check and the bench's reset runs
        release can resolve a cycle               depth after it                                              on the level
        apart
G8      5 mW per active macro at 82.5   minor     6.1 mW per active macro in the level's limits               sign-off ir of the level
        MHz is about 6.1 mW at 100 MHz
G9      a registered word-gate enable   minor     the write pointer advances on the edge that writes the      bench runs of the level in both modes, and
        can lag the write pointer                 word                                                        the sign-off crossing check
H1      back-to-back writes from an     serious   a request loads the word's enable register and advances     bench runs of the level (``stalls``
        empty output FIFO: enables                the write pointer on one edge, the staged word is written   fills the FIFO to full and one word free),
        decoded from a pointer that               on the next, and the Gray pointer is taken on that second   sign-off crossing check
        moves a cycle later send a                edge (Tiree-GWI specification, Output FIFO word gates)
        stale word
H2      a unit's ``done``, buffer       serious   every hand-over is taken from the unit's last write:        every bench run of the level, bit for bit;
        release and gate hold left at             the delay-and-sum's writes, ``clamp`` and ``done`` move     the clamp on a frame's last pair in
        release 1.2's cycle: a late               together by three cycles, the FFT's ``done`` follows its    ``frame,saturation_ends``; the
        write lands after the next                last write                                                  own case ``warp_first_bin`` (D[0].s = 510)
        owner starts, or a late clamp
        after ``output_go``
H3      a retimed reset changes the     serious   ``rst_acq_n`` is not retimed; the core leaves reset one     bench runs ``reset_core``, ``reset_acq``,
        latency seen at the ports                 clk_core edge later, and ``in_ready`` returns within the    ``reset_sweep`` (232 ns worst against 520),
                                                  interface's bound of 8 clk_acq plus 8 clk_core cycles       own reset check
H4      release registers on the        serious   not changed: twelve release registers and eight enable      own power ratio of the level (idle against
        ungated clk_core add idle                 registers are clocked at idle; the ratio is measured        load at 100 MHz)
        clock power (about 1 mW                   against its 15% limit
        estimated)
H5      a rebuilt clk_acq tree lands    serious   the ECO round inserts one buffer at the clk_acq root and    own clock report of the level against the
        0.1 to 0.3 ns from release                resizes cells of the tree until the mean arrival at the     release 1.2 layout at ss, tt and ff; the
        1.2's arrival                             slow and fast corners is within 15 ps of its aim            sign-off frozen check for the pins
H6      the frame boundary's margin     minor     the deadline is the warp of the pair two places later,      bench_pair_cycles of the level's workload
        was counted against the                   about 260 cycles of margin (Tiree-GWI specification,        run, across frame boundaries
        wrong deadline (790 cycles                Pipeline at 100 MHz)
        against about 260)
H7      the release 1.1 power targets   minor     they are not carried to the grade: only the                 own power ratio of the level
        are not restated for 100 MHz              specification's 15% idle-to-load limit binds it
H8      higher currents on the same     minor     the sign-off's static drop of the level, with 6.1 mW a      sign-off ir of the level
        grid could break the 3% drop              macro, decides; release 1.2 dropped 0.04%
H9      the clk_hi phase sweep alone    minor     each step moves ``rate_sel`` over the clk_lo period and     own rate-change bench with
        moves ``rate_sel`` over one               clk_hi by a 24th of its period, so both offsets are swept   ``+sweep_hi_phase``
        clk_hi period of clk_lo's 40
        ns
H10     the plan and the                minor     the specification stands: release registers per unit and    none needed
        specification differ (per                 row, pins from the release's table, one added cycle per
        band or per unit, pin script              transform, and the bench unchanged (the rate-change bench
        or table, cycles per pass)                is an own check, not the sign-off bench)
======  ==============================  ========  ==========================================================  ============================================

Checked and found sound in the second review: read-after-write distances of
the in-place passes (at least 246 cycles against a pipeline of about 14),
the pair interval (at most 4,632 cycles), the readout of 1,537 beats in
about 3,842 cycles, a single rate change (about 150 ns), the minimum reset
length, release on one edge, asynchronous assertion and ``test_mode``, the
clamp flag's qualification, the stage depth at 10 ns, the SRAM read budget
(about 3.8 ns) and the outline and its utilization. The memories' minimum
period and pulse width at 10 ns were not checked in that review, because
their timing data was not among the documents given. The macros' Liberty
views (typical only) give a minimum period of 1.956 ns and a minimum pulse
width of 0.978 ns on each clock pin, against 10.0 ns and phases of about
5 ns at 100 MHz, and the sign-off's slack check, which includes pulse
width, passed on the level in run signoff-15.

Release 1.4: the ECO-ready grade
--------------------------------

The plan's section on release 1.4 was reviewed before the layout work (K1
to K5). The changed specification was then reviewed once more, by a review
given only the requirements, the plan's section and the changed
specification (L1 to L7).

======  ==============================  ========  ==========================================================  ============================================
ID      Failing case                    Severity  Fix                                                         Covered by
======  ==============================  ========  ==========================================================  ============================================
K1      the kit's pins are li1 and the  serious   every spare output gets an mcon and a short met1 stub on a  own pool check on the routed trial
        router drops an mcon only                 net of its own, drawn by script before detailed routing;    layout (g100-pool-1)
        where a net lands, so an open             the pool check counts them
        spare output has none and its
        first use needs a new mcon
K2      the clk_acq arrival still       serious   the clk_acq sinks are held in two regions of the stream     ``make g100-acq-proof`` (run g100-acq-2) and
        follows placement: a trunk                band; root delay, trunk, spine and taps are placed by       the own clock report of the level
        aimed at a moving centroid,               script with fixed cells; the builder makes only local
        leaf depth chosen by the                  trees from clkbuf_16; the proof compares the grade's RTL
        builder, and a proof on builds            with the release 1.2 RTL on the grade's flow
        that share one global
        placement
K3      spare flops on an ungated tree  serious   each spare flop is a sink of the gated subtree of the unit  own pool check (clock of each spare flop)
        out to about 40 bins add about            that owns most of its bin, or of clk_acq in the stream      and own power ratio
        11 mm of clock wire, 0.7 mW at            band
        idle and load
K4      a used spare joins a chain      minor     one dlygate4sd3_1 in every group; antennas of a metal-only  own pool check (type count)
        balanced only to the skew                 fix are repaired by layer jumpers
        limit and needs shift hold; a
        diode is a new cell
K5      made before scan stitching the  minor     the pool is made after stitching and before detailed        CI's placement gate of the level, floorplan
        pool's flops would be                     placement; bins count logic cells only; the floorplan gate  gate
        stitched, and with tap cells              counts the spare flops off the chains
        counted nearly every bin
        qualifies
L1      the arrival target did not      serious   the target is the mean over every clk_acq register clock    own clock report of the level, sign-off
        name its quantity, and the                pin of the arrival midway between early and late, as the    clocks
        mean at the port registers and            sign-off's clock figures and the own clock report give it;
        over all sinks can differ by a            gated and tap groups reach their registers through one
        stage                                     local tree each, and their spread is held by the skew
                                                  limit
L2      the router may take the trunk   serious   the trunk, spine and tap nets are clock nets, routed on     own clock report and sign-off clocks on the
        on met1 or met2, and a miss               met3 and met4 only, and kept from repair; the root delay    routed layout (g100-signoff-2)      
        has no remedy once the trim is            cell is the element that sets the arrival; the final
        gone                                      arrival is read on the routed layout's extraction at ss,
                                                  tt and ff. No trim is kept
L3      no spare flop can serve a       serious   not changed: a spare on the ungated clk_core would run at   stated among the limits of the pool (Tiree-
        register on the ungated                   idle (finding K3); such a fix reconnects a spare flop's     GWI floorplan, Release 1.4)
        clk_core, or one for another              clock pin by metal to the nearest tap of the needed tree,
        unit than the bin's owner                 at the cost of that branch's balance, which the fix's own
                                                  sign-off must show
L4      the 300 um bound does not       minor     the pool check measures the largest Manhattan distance      own pool check (g100-pool-1)
        follow from placing a group at            from any logic cell to the nearest spare of each type and
        its bin's centroid                        fails over 300 um
L5      the groups within 300 um hold   minor     not changed: such a fix draws on two or three neighbouring  none needed
        less than one fix of release              groups, up to about 600 um apart, as the floorplan
        1.2's size                                document states
L6      spare flops on clk_acq have no  minor     a bin whose cell centroid lies in the stream band takes     own clock report of the level
        place in the clk_acq structure            clk_acq; its spare flop joins the tap group of the nearest
                                                  region, and the clock report counts it among the clk_acq
                                                  sinks within the skew limit
L7      the spare flops show up in      minor     every spare is named ``spare_<bin>_<cell>``; the floorplan  floorplan gate, equivalence of the placed
        equivalence and scan checks               gate counts the spare flops and requires them off the       netlist in CI, sign-off equiv and rtl
                                                  chains; equivalence and the sign-off compare the design's
                                                  own registers, and the spares drive nothing
======  ==============================  ========  ==========================================================  ============================================

Checked and found sound in the second review: the metal-only rules (an
output with its own mcon and stub and an input tied at met1 need only vias
and metal to be used), conb_1 for both constants, an sdfrtp_1 with its reset
held inactive in place of an sdfxtp_1, the trunk's polarity, the ungated
spare tree's cost (about 0.71 mW at 100 MHz), the 5% OCV at ss (0.129 ns),
clk_acq insertion (about 2.8 ns) and the stream budgets.

Release 1.5: frames without a count limit
-----------------------------------------

The plan's section on release 1.5 was reviewed before the specification
was written (P1 to P5). The specification's section was then reviewed
once more, before any patch was written, by a review given only the
requirements and that section with its interface and integration changes
(Q1 to Q5).

======  ==============================  ========  ==========================================================  ============================================
ID      Failing case                    Severity  Fix                                                         Covered by
======  ==============================  ========  ==========================================================  ============================================
P1      an incremental reroute drops    serious   touched nets keep their pin landings (li1, mcon, met1 pad)  sign-off frozen check (layers li1, mcon,
        each touched net's mcons and              as they are; the new connections are routed in a scratch    via4, met5; base_layers), the nets_rerouted
        picks new pin access, and the             session with every other net held as special wiring and     goal, and the own clock report against
        router moves neighbours and               spliced into the patched DEF; the start's DEF and GDS must  release 1.4's
        clock trunks, whatever is                 hash to release 1.4's
        fixed or kept
P2      a multi-hop patch through _1    serious   the all-ones test uses the incrementer's carry where it     the dry run of the stage, the new paths in
        spares adds several ns to the             exists; the mapping is budgeted over the nearest groups by  every mode and corner, sign-off slack and
        close path, which also feeds              type; a hop is at most about 300 um unless through a buf_8  electrical
        the count's gate enable, and              spare; a dry run reports the new paths before wiring; a
        nothing can be resized later              multicycle exception from the limit's register is allowed
                                                  with its proof
P3      with the nearest spares used,   minor     on the ECO level the pool check reports that distance as    own pool check on the ECO layout
        the sequencer's cells lie over            the figure for the next fix and does not fail on it; every
        300 um from a free spare of               other rule still holds for the unused spares
        some types
P4      a new patch in ``eco/`` could   minor     release 1.5's patches have names of their own, every level  a missing or extra patch stops the copy;
        reach release 1.2's copy                  lists its patches by name, and a missing patch stops every  ``make signoff`` with the other levels'
        through a wildcard, and the               copy                                                        figures unchanged
        grade's start with it
P5      the new cases do not fit the    minor     the cases join existing runs, and the added bench time is   the level's bench on RTL and netlists, with
        bench's twelve runs, and gate             measured and stated                                         its time in the run record
        simulation repeats them on
        two netlists from four starts
Q1      a write of 0x100 sets bits 7:0  minor     the specification, the interface and the integration notes  the case with a write of 0x100
        to 0, so a stream that never              speak of a write whose bits 7:0 are all 0
        writes the value 0 still loses
        its count limit
Q2      a new wire beside a clock wire  minor     the scratch session keeps new wiring three tracks away      the own clock report of the ECO layout
        adds coupling and moves the               from every clock wire on its layer (one track left 1 ps     against release 1.4's, all 84 figures
        clock report by a picosecond,             at ss); the result is written into the start's database,    equal (run eco2-route-1)
        though no clock wire changed              since a DEF read back extracts apart
Q3      a multicycle exception makes    minor     the exception is used only if the dry run shows the need,   the dry run's record and the level's hand-off
        the hand-off constraints                  and the integration notes then state it                     views
        differ from release 1.4's,
        which the integration notes
        denied
Q4      the case "0, then 255, then a   minor     the 255-pair frame is followed at once by a short frame,    the case ``unlimited_hold`` and the hand
        255-pair frame" cannot tell a             and another frame starts while a frame without a limit      changes of the patch (hold blocking the
        hold that also blocks the                 holds the count at 255 (a close by the count clears it, so  load), run eco2-bench-1
        frame-start load of 1                     only that start loads the count from 255)
Q5      "met1 and above" lets the       minor     the stage routes on met1 to met4 only                       sign-off frozen check (via4 and met5)
        scratch router use met5, a
        frozen layer
======  ==============================  ========  ==========================================================  ============================================

Checked and found sound in the second review: nonzero limits close before
the hold can act, the hold keeps a long frame's count from wrapping to a
value that restarts anything, the four-bit counts of pairs in flight, long
frames against SATURATED, the multicycle argument, the spare budget (four
nor2, four nand2, an o21ai and two inverters in at least two groups), a
hop of 300 um at about 50 fF, hold at ff (the new paths only gain delay),
antennas on met1 to met4 with jumpers, scan and the clock tree, and the
start hash with the GDS dates cleared.


Release 1.6: configuration packets against ``rst_acq_n``
--------------------------------------------------------

The fault (F1, F2) came from a stream that asserted ``rst_acq_n`` just after
a configuration packet took effect. F3 is the case that the mend must not
break. The mend, its section of the specification and the changed interface
text were then reviewed by a review given only the requirements, those
sections and the level's RTL and plan (R1 to R7). No fault of the design
was found; R1 to R5 and R7 are fixes of the documents, R6 of the
derivation.

======  ==============================  ========  ==========================================================  ============================================
ID      Failing case                    Severity  Fix                                                         Covered by
======  ==============================  ========  ==========================================================  ============================================
F1      a register write is made, and   serious   the sequencer ends the frame on every cfg_done without      case flush_write (fails on release 1.5), the
        the flush of rst_acq_n reaches            err_inc, whatever the flush; the parser no longer raises    internal frame-end check, hand mutants (run
        the core in its cfg_done                  cfg_done for a packet that the flush drops; in the layout,  eco2-bench-2)
        cycle: INV_SCALE changes but              two pin joins
        frame F stays open, so F's
        image comes after the next
        frame's first trace with that
        trace's error (0x00010001)
F2      a table copy ends while         serious   as F1                                                       case flush_load, the internal frame-end
        rst_acq_n is held: the table                                                                          check
        changes and F stays open
F3      with the sequencer's half       serious   the parser withdraws such a packet without cfg_done         case flush_lost, the internal check of
        alone, a packet that the flush                                                                        packets lost to a flush, hand mutants
        drops (waiting for its grant,
        in its data, in its apply
        cycle) would end the frame
R1      the Resets row and the          minor     both rows name what has reached the core: a write not yet   case flush_load
        ordering row called a load                made or a load whose in_last the core has not taken is
        whose copy runs still lost,               lost; a taken load is copied and ends the frame
        though it is copied and ends
        the frame
R2      "the flush reaches the core in  minor     the interface names the cycle after the write, or any time  case flush_lost (fourth reset,
        the same cycle" reads as the              during a copy                                               REGISTER_APPLY)
        write cycle, in which the
        write is lost
R3      an image that waits behind      minor     the interface gives the delay only for a free output and    the interface text; no new case
        beats of the previous image               states the loss of an image whose readout has begun and
        can be lost whole though its              of which no beat was transferred; a readout begins only
        readout began long before the             with at most 9 beats of the previous image left (the 8
        reset                                     words of the output FIFO and the port register)
R4      the bound of 9 clk_core plus 4  minor     the bound is 9 clk_core plus 5 clk_acq cycles from the      a probe of both RTLs, outside the repository
        clk_acq cycles to the first               start of the cycle in which the readout starts              (8 and 9 clk_core cycles plus 4 clk_acq
        beat can be passed by a                                                                               edges)
        clk_acq edge that just misses
        the synchronizer's setup
R5      "the frame ends only at the     minor     the specification and the interface name all three          the documents
        next first-of-frame trace" is
        too strong for release 1.5,
        where the count or a later
        packet can end it
R6      the joins are chosen and        minor     a join that reaches a scan input is refused; the sign-      sign-off equiv and rtl, own scan flush (run
        verified by random simulation             off's equiv and rtl checks prove the routed netlist; the    signoff-18)
        only, and the compare points              project's own equivalence run stays listed while it is
        hold the scan enable off                  inconclusive
R7      the nand2_1 that drove the      minor     stated in the specification and the run record              run eco2-route-2
        joined B1 drives nothing after
        the ECO
======  ==============================  ========  ==========================================================  ============================================

Checked and found sound in that review: under the flush ``beat_valid`` is
low in every parser state that waits for or applies a packet, a copy runs
to its end and raises ``cfg_done``, ``cfg_done`` with ``err_inc`` still
closes nothing, ``cfg_done`` never meets an accepted trace, a close pushed
under the flush waits for the readout and is sent whole after it, the
close queue holds at most one entry when a configuration closes a frame,
both joined gates are off every scan shift path, and the interface's
sentences on ``in_valid``, on a write to an unused address and on
re-asserting a reset.
