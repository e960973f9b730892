eco2-route-1
============

The metal-only ECO stage of release 1.5 (``make eco2``) on release 1.4's
final layout in the build of signoff-16, with the plan of run eco2-plan-1,
from the first route to the layout that the own checks pass on (commits
faae299 to the scan fix after it). The stage takes about a minute.

Spacing of joined landings
--------------------------

The first plan (14 spares) routed with one fault left by the router::

    violation type: Metal Spacing
        srcs: net:_0019_ net:net15561
        bbox = (903.8650, 855.1550) - (903.9850, 855.3850) on Layer met1

The two nets met on the A1 and A2 pins of ``spare_x3y3_oai``, whose
landings on the tie net lie 0.12 um apart, against 0.14 um of met1 spacing.
Their mcons are frozen, so the pins can never carry two nets.
``flow/eco2/bound_pins.tcl`` now lists such pins on the start (three o21ai
of the pool), and the binding gives them one input. The zero test then
fits group x3y3 only with added inverters, which the binding learned, and
the plan grew to 17 spares. The stage also fails on any marker of the
router that names a touched net, which it did not before.

A sliver of a kept patch
------------------------

A trial sign-off of the 17-spare layout (frozen, equiv, rtl, slack,
electrical, clocks, lvs, gatesim and mutants passed) failed its routing
check::

    FAIL  routing      5 of 6 items passed, 451 s
        fail rules/Min_Width/met1: 2 ...: u_sequencer._0033_ at 912.303 1184.560 um,
        u_sequencer._0033_ at 912.517 1184.560 um

The stage had kept two met1 patches of the start that widened a wire on the
landing of ``u_sequencer._0727_/A1``. The wire was rerouted, and the patches
were left as 60 nm slivers beside the pad. A patch is now kept only where it
bridges two pads of one net. The trial's drc check was stopped when the
layout changed.

Clock report
------------

The clock report must equal release 1.4's in every figure. The first result,
read back from the spliced DEF, missed 23 of 84 figures by 1 to 3 ps. The
start itself read back from its DEF misses 26, and the start's own database
extracted again misses none, so most of the miss was the DEF's round trip.
The stage now writes the touched nets' wiring into the start's database
(``flow/eco2/finish_eco.tcl``), from which the netlist and parasitics are
taken, and the DEF is written from it. Six figures still differed, by 1 ps
at ss on clk_core::

    clock reports: full ss_100C_1v60 core insertion: 3.404 released, 3.405 now
    clock reports: full ss_100C_1v60 core skew: 0.518 released, 0.519 now
    clock reports: monitor ss_100C_1v60 core insertion: 3.456 released, 3.457 now

Nineteen clock nets had changed capacitance, the most ``core_tap_1211959``
(+0.66 fF) and ``core_trunk_17_112241`` (+0.58 fF), from new wiring two or
three tracks from theirs, outside the keep-out of one track. With a keep-out
of three tracks::

    clock reports: all 84 figures of 15 lines equal the released report

The new wiring enters the keep-out 16 times, each where it must reach a pin
landing inside it; the router reports these against the keep-out alone.

Result
------

=============================================  ==========================  ===========================
Figure                                         Release 1.4 (signoff-16)    Release 1.5, this run
=============================================  ==========================  ===========================
shapes on li1 / mcon / via4 / met5             86,641 / 86,641 / 11,062 /  none lost or gained         
                                               11,216
nets whose wiring or pins changed                                           32, the touched nets
new wire (met1 / met2 / met3 / met4, um)                                    117 / 134 / 390 / 1,242
antenna violations (touched nets, block)                                    0, 0
clock report, 84 figures                       reference                   all equal
new and changed paths, worst setup (full, ss)                              1.453 ns (289 endpoints)
new and changed paths, worst hold (ff)                                      0.265 ns
idle / load at tt (mW)                         3.390 / 35.882              3.391 / 35.882
power ratio at tt                              9.4 %                       9.4 %
rate change, plain / reversed (ns)             144.5 / 199.2               144.5 / 199.2
=============================================  ==========================  ===========================

The pool check lists the 17 used spares with their connections and holds
the other 1,033 to every rule; the farthest logic cell from a free spare is
385.6 um for inv_2, 382.6 um for a21oi_1 and 381.3 um for buf_8 (reported,
not failed), 259.7 to 285.5 um for the other types. The scan flush passed on
all eight chains once it read the chain report and order from the grade's
stitched layout, which the ECO keeps (it first stopped on the level's own
folder, which holds no stitched layout). Reset-X, the rate change, the
floorplan and scan gates and the views passed.

Not checked, or failed
----------------------

- The project's equivalence checker on the routed ECO netlist against the
  patched RTL (``make eco2-equivalence``) ended INCONCLUSIVE (exit 2) after
  its hour, as on the routed netlists of releases 1.1 and 1.2::

      Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

  The proofs of the ECO netlist are the sign-off's equiv and rtl checks.
- These figures are from this build; the release's are those of its clean
  rebuild, run signoff-17.
