eco2-plan-1
===========

The patch of release 1.5 was derived on release 1.4's final layout (the
grade's ``10_eco`` of run signoff-16, whose DEF and GDS hashes are recorded
in ``flow/eco2/start.sha256``) by ``make eco2-derive``, against the
synthesized netlist of the patched RTL (``make eco2-synth``, 15,011 cells),
and its dry run was made by ``make eco2-dry-run`` in each mode, before any
wiring. Final plan on commit ebffba2.

Points and logic
----------------

The two netlists pair 5,460 compare points (every register's next state,
clear and preset, and every clock gate's enable, copies of a gate matched to
their original). Before the patch 177 differ: the ``u_cg_count`` and
``u_cg_close`` enables, ``pair_count``, ``errors``, ``frame_open``,
``close_count`` and the close queue. By signature the count compare
``pair_count >= pairs_per_frame`` is net ``u_sequencer._0054_`` (an o21ai with
one load, ``_0549_/B1``) and the carry into bit 7 is ``u_sequencer._0068_``,
with a buffered copy ``net8278``.

::

    stage 1 takes net u_sequencer._0054_ (limit): y = (d0 & d1) with d0 = (d0) | (d1) | ... | (d7),
        10 gates, 1 loads moved; 8 points still differ
    stage 2 takes net u_sequencer._0208_ (hold): (d1 & ~d2) | (d0 & d1) | (d1 & d3),
        4 gates, 6 loads moved; 0 points still differ

The first point is the compare, gated by the zero test of the eight limit
bits. The second is ``_0208_``, the select of the count's increment, gated
off at a count of 255. A hold made of one a21oi on the carry and
``pair_count[7]`` alone was tried by hand and is wrong: with the count at 255
and ``_0208_`` high, the patched netlist wants 0 on 3,725 patterns and 1 on
20,518, and only ``_0224_`` (or ``_0033_``) tells them apart.

Mapping
-------

Synthesis mapped the zero test to five nor2 and two nand2, while a group
holds two of each, so the first placement spread 12 spares over three groups
with one hop of 324 um and slews up to 1.65 ns in the dry run (``_0224_``, a
nor4b_2 pulled 204 um). The mapping now splits each stage into a block beside
its inputs and rebinds a gate onto another free spare of the group where its
own type is used up: with an input on the group's tie net or two inputs on
one net (an a21oi as a nor2, an xnor2 as an inverter), and with inverters
added from the group at its inputs (a mux2 with A1 low and an inverted A0 as
a nor2). It prefers the stronger of two nets with one signature, gives a
hop over 150 um the group's buf_8, and binds every form of the logic and
keeps the one whose blocks sit nearest their inputs. A 14-spare plan routed
with one met1 spacing fault: the o21ai of group x3y3 has its A1 and A2
landings 0.12 um apart on the tie net (0.14 um is the rule), so the two pins
must keep one net. ``flow/eco2/bound_pins.tcl`` finds such pins on the start
(three o21ai of the pool), and the binding offers only configurations that
give them one input.

===================  ========  ====================  ===========================================
Gate                 Spare     Group                 Inputs
===================  ========  ====================  ===========================================
limit_far_a, _e      nor2_1    x3y3 (beside ppf)     limit bits in pairs
limit_far_f          a21oi_1   x3y3                  a nor2 of two limit bits (A1 and A2 on one)
limit_far_b, _c      inv_2     x3y3                  two limit bits inverted
limit_far_d          o21ai_1   x3y3                  a nand2 of the inverted bits (A1 = A2)
limit_far_g, _j      nand2_1   x3y3                  the nor outputs, in two steps
limit_far_h          xnor2_1   x3y3                  an inverter (B low)
limit_far_i          mux2_1    x3y3                  a nor2 (A1 low, A0 from the xnor2)
limit_far_buffer     buf_8     x3y3                  the nonzero limit, 338 um to x3y4
limit_near_a, _b     nand2_1,  x3y4 (sequencer)      nonzero limit and ``_0054_``, then its
                     inv_2                           inversion onto ``_0549_/B1``
hold_a, _b, _c       nor2_1,   x3y4                  ``_0035_`` (pair_count[7] inverted),
                     inv_2,                          ``_0033_``, ``net8278`` and ``_0208_``
                     a21oi_1
hold_buffer          buf_8     x3y4                  drives the six moved loads of ``_0208_``
===================  ========  ====================  ===========================================

Seventeen spares in two groups (11 of group x3y3, 6 of x3y4), 32 touched
nets (the nets read, the spare output nets, the tie nets of both groups).
Every hop is within 92 um but the buf_8's 338 um, and no existing driver
weaker than 0.05 pF of limit is pulled more than 43 um.

Verification
------------

The plan applied to the routed netlist in memory equals the patched netlist
at every compare point on 131,072 uniform and 131,072 word-biased patterns
of seeds not used for the derivation (177 points differed before, on 221 and
16,355 patterns). A plan with the HI tie of limit_far_c dropped fails (177
points on 224 and 770 patterns, exit 1). This is random simulation; the
proofs are the sign-off's equiv and rtl checks of the ECO layout.

Dry run
-------

At ss_100C_1v60 with 5% OCV, the released parasitics for every other net and
a star estimate for the touched nets (0.1756 fF/um and 0.5248 ohm/um, the mean
of met2 and met3):

=======  ================  ===============  ==========================================
Mode     Worst setup (ns)  Worst hold (ns)  Highest slew of a touched net
=======  ================  ===============  ==========================================
full     1.391             0.997            0.528 ns (``_0019_``, star of 155 um)
monitor  30.491            0.997            as full
shift    40.191            0.997            as full
=======  ================  ===============  ==========================================

The worst new path runs from ``u_input.u_config.ppf[6]`` through the zero
test, the buf_8 and ``_0549_`` to the close queue, with 1.391 ns of slack at
10 ns, so no multicycle exception from the limit register is needed. One
estimate is over the 0.5 ns slew limit: ``_0019_``, the output of
``ppf[7]`` (an sdfrtp_1), as a star of 155 um to four loads. The routed
layout's electrical check passed it (28 of 28 items in run signoff-17). No capacitance is
over its limit. Not checked here: routed parasitics, and the fast corner,
which the sign-off of the ECO layout covers.
