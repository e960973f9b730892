trunk-stage-1
=============

clk_core insertion at ss_100C_1v60 is 4.258 ns in signoff-7 against the
3.5 ns limit. The far groups are reached through chains of buf_16 placed
every 1,000 um (``trunk_spacing``), and in the own clock report four such
stages take 1.56 ns (clock-rtl-1). This run measures what one trunk stage
costs per millimetre at the slow corner, for which cell and spacing, and
how close each comes to the 0.5 ns max transition of the constraints.

Method
------

``scripts/trunk_stage_delay.tcl`` builds a scratch session in the layout
tool (one thread on core 14, commit 876af22 with the script added) from the
sky130hd platform and the slow Liberty. Each of 24 chains holds five
identical buffers in a straight line, each driving the next over the given
length: buf_16, clkbuf_16, buf_12 and clkbuf_8 at 250 to 1,500 um. The
chains run along x on met3 and along y on met4, with the routing layers set
to met2-met3 or met3-met4, so that the long run can take only the named
layer. The double rule is a non-default rule of 0.6 um width and 0.6 um
spacing on met3 and met4, given to every chain net. Antennas are repaired
with diodes on the global route, as in the routing step of the block. The
chains are timed as a propagated clock with the late derates of 1.05 from
the constraints. A stage's delay is the late rising arrival at the next
buffer's input less that at its own input, and its slew is the worse of
rise and fall at the far end. The tables give the third stage, whose input
slew comes from an identical stage. The fourth agrees within 1.3 ps.

Each figure rests on one of three kinds of parasitics:

- *global*: global route and ``estimate_parasitics -global_routing`` with
  the platform's ``setRC.tcl``, as the trunk balance of the clock tree stage
  is timed.
- *alone*: detailed route (router's count 0 in every session) and extraction
  with the kit's maximum rules (``rules.openrcx.sky130A.max.calibre``), as
  the block's final stage does. The chains stand alone in an empty die, so
  their wires have no neighbours.
- *block*: each chain net timed as an even RC ladder of 10 um sections with
  the block's own trunk wire values (below), 0.240 ohm/um, 0.157 fF/um and
  17 ohm of vias at each end. For the double rule the ladder takes
  0.120 ohm/um and 0.167 fF/um, the block's values changed as the rule
  changes the lone wire.

The script also times every buf_16 trunk stage of the routed layout of
signoff-7 (stage 10_eco and its ss_100C_1v60 SPEF, the layout whose instance
names the clock-rtl-1 excerpt shows), with the full-mode constraints. It is
run from the repository with ``TRUNK_OUT``, ``TRUNK_LAYER`` (met3, met4),
``TRUNK_RULE`` (default, double) and, for the ladder, ``TRUNK_WIRE_RC``, or
with ``TRUNK_LAYOUT`` for a routed layout. Each session took under 3 s in
the layout tool.

Wire values
-----------

Resistance in ohm/um and capacitance in fF/um of a 0.3 um wire (0.6 um
under the double rule), fitted over the chains of one session. The vias
from a pin up to met3 or met4 and down again add 32 to 35 ohm per segment
in the layout tool's estimate and extraction.

=========================================  ======  ======  ======  ======
Source                                     met3 R  met3 C  met4 R  met4 C
=========================================  ======  ======  ======  ======
``setRC.tcl``                              0.157   0.215   0.157   0.148
Global estimate of the layout tool         0.161   0.162   0.162   0.115
Global estimate of OpenROAD, same script   0.154   0.215   0.157   0.148
Maximum rules, lone 0.3 um wire            0.232   0.097   0.232   0.092
Extracted alone                            0.232   0.097   0.232   0.092
Global estimate, double rule               0.081   0.188   0.081   0.131
Extracted alone, double rule               0.116   0.108   0.116   0.101
Block's trunk stages, extracted            0.240   0.157   0.240   0.157
=========================================  ======  ======  ======  ======

The global estimate takes setRC.tcl's resistance but not its capacitance.
The layout tool prices a lone clock wire at 75 % (met3) and 78 % (met4) of
setRC.tcl, where OpenROAD's estimate on the same script takes setRC.tcl
exactly. Extraction alone matches the maximum rules, whose resistance is
48 % above setRC.tcl and whose lone-wire capacitance is the two edge
fringes of the table (2 x 0.0486 fF/um on met3). The same script in
OpenROAD gives stage delays on its own extraction within 0.8 % of these on
every chain without antenna diodes (buf_16 at 1,000 um on met3, 0.3548
against 0.3541 ns).

The block has 88 trunk stages from one buf_16 to another, one of them a
22 um hop at the root. On the 48 whose wire stays on met3 and met4 (met2
under 5 % of it, 89 % on met4 at the median, 520 to 995 um between the
buffers) the wire has 0.157 fF/um (0.135 to 0.172 from the 10th to the 90th
percentile), 37 % of it coupling to neighbours, which the empty die lacks.
The block row of the table takes them together, with 35 ohm of end vias
taken off each stage's resistance. The ladder was checked
against one stage: with the values of ``core_trunk_41_112527`` and its
input slew of 0.381 ns (``TRUNK_PORT_SLEW``) it gives 0.460 ns and
0.243 ns at 1,000 um, where the block has 0.457 ns and 0.239 ns over
985 um. The other 39 stages detour
onto met2 (354 um at the median, up to 977 um, 0.95 ohm/um at the median and
up to 1.63). Every one of them is the first stage of its chain, which runs
north in the trunk channel. They are 0.060 ns slower at the median than a
block-ladder stage of the same length, the other 48 stages 0.028 ns, mainly
from the slew at their inputs. The first stage of the clock report's chain
is such a detour::

    stage from            apart   wire     met2    delay     slew
    core_trunk_38_012518  893 um  1042 um  735 um  0.532 ns  0.359 ns
    core_trunk_38_112517  880 um   905 um    2 um  0.452 ns  0.242 ns
    core_trunk_38_212516  879 um   875 um    1 um  0.386 ns  0.208 ns

Results
-------

buf_16 delay per mm (stage delay / segment length, ns/mm) and far-end slew
(ns), default rule:

=========  ==============  ==============  ==============  ==============  ==============
Segment    block           met3 global     met3 alone      met4 global     met4 alone
=========  ==============  ==============  ==============  ==============  ==============
250 um     0.980 / 0.108   0.978 / 0.108   0.861 / 0.087   0.899 / 0.094   0.866 / 0.087
500 um     0.633 / 0.164   0.635 / 0.166   0.524 / 0.120   0.556 / 0.134   0.522 / 0.120
750 um     0.520 / 0.223   0.523 / 0.225   0.410 / 0.156   0.442 / 0.176   0.406 / 0.153
1000 um    0.458 / 0.282   0.461 / 0.285   0.354 / 0.193   0.385 / 0.218   0.349 / 0.188
1250 um    0.422 / 0.343   0.425 / 0.345   0.321 / 0.230   0.348 / 0.260   0.315 / 0.223
1500 um    0.399 / 0.402   0.401 / 0.404   0.297 / 0.268   0.324 / 0.304   0.290 / 0.260
=========  ==============  ==============  ==============  ==============  ==============

buf_16, double rule:

=========  ==============  ==============  ==============  ==============  ==============
Segment    block           met3 global     met3 alone      met4 global     met4 alone
=========  ==============  ==============  ==============  ==============  ==============
250 um     0.994 / 0.111   1.021 / 0.117   0.879 / 0.090   0.931 / 0.100   0.884 / 0.091
500 um     0.647 / 0.171   0.682 / 0.185   0.539 / 0.128   0.583 / 0.146   0.536 / 0.126
750 um     0.531 / 0.232   0.561 / 0.253   0.424 / 0.166   0.470 / 0.194   0.419 / 0.163
1000 um    0.468 / 0.294   0.498 / 0.322   0.367 / 0.206   0.410 / 0.242   0.360 / 0.200
1250 um    0.430 / 0.356   0.462 / 0.390   0.332 / 0.245   0.371 / 0.290   0.324 / 0.236
1500 um    0.405 / 0.416   0.436 / 0.458   0.307 / 0.286   0.347 / 0.339   0.299 / 0.275
=========  ==============  ==============  ==============  ==============  ==============

All four cells on the block's wire values, default rule, ns/mm / slew:

=========  ==============  ==============  ==============  ==============
Segment    buf_16          clkbuf_16       buf_12          clkbuf_8
=========  ==============  ==============  ==============  ==============
250 um     0.980 / 0.108   1.158 / 0.104   0.977 / 0.108   1.330 / 0.138
500 um     0.633 / 0.164   0.726 / 0.158   0.655 / 0.172   0.916 / 0.235
750 um     0.520 / 0.223   0.585 / 0.215   0.548 / 0.239   0.776 / 0.334
1000 um    0.458 / 0.282   0.514 / 0.274   0.490 / 0.307   0.717 / 0.442
1250 um    0.422 / 0.343   0.471 / 0.330   0.456 / 0.376   0.688 / 0.558
1500 um    0.399 / 0.402   0.445 / 0.394   0.433 / 0.443   0.664 / 0.673
=========  ==============  ==============  ==============  ==============

The other parasitics rank the cells in the same order. On the block's
values a buf_16 stage with the 90th-percentile capacitance (0.172 fF/um)
takes 0.483 ns at 0.304 ns slew over 1,000 um and 0.636 ns at 0.436 ns over
1,500 um. A chain whose every stage detours as the trunk channel's stages do
(0.91 ohm/um, 0.150 fF/um) takes 0.486 ns at 0.307 ns and 0.666 ns at
0.483 ns.

Delay per mm falls with the segment length for every cell up to 1,500 um,
while the slew grows about linearly. The block's ladder and the met3 global
estimate agree within 1 %, because the estimate's low capacitance makes up
for its low resistance. The met4 global estimate is 16 % faster than the
block at 1,000 um, so the trunk balance sees met4 legs early. Extraction
alone is 12 % (250 um) to 27 % (1,500 um) faster than the block.

The double rule gains nothing. On the block's values it is about 2 % slower,
since the wire's resistance is a small part of the stage beside the drive
of the buffer, and its extra capacitance costs more than the halved
resistance gives. It also takes the tracks of two to three wires in a
channel whose met4 already overflows onto met2. met3 and met4 differ by
2 % or less when extracted.

Recommendation
--------------

buf_16 is the fastest cell at every length from 500 um on, 11 to 15 %
ahead of clkbuf_16 at a slew only 2 to 4 % higher, and 3 to 9 % ahead of
buf_12. clkbuf_8 is over the 0.5 ns limit from 1,250 um. With the default
rule on met3 or met4, a buf_16 every 1,500 um gives 0.399 ns/mm at 0.402 ns
slew (0.436 ns with the 90th-percentile capacitance), 13 % less delay per
mm than the present 1,000 um. 1,250 um gives 0.422 ns/mm at 0.343 ns. At
1,500 um a stage that detours onto met2 as the trunk channel's first
stages do comes to 0.483 ns, so the longer spacing needs those stages kept
on met3 and met4 or kept shorter.

A run of 3,000 um from the spine to the farthest group is expected to take:

=========================  =========  ===========  ============  =========
Chain                      block      block, 90th  met3 global   met3 alone
=========================  =========  ===========  ============  =========
2 x buf_16 at 1,500 um     1.20 ns    1.27 ns      1.20 ns       0.89 ns
3 x buf_16 at 1,000 um     1.37 ns    1.45 ns      1.38 ns       1.06 ns
2 x clkbuf_16 at 1,500 um  1.34 ns    1.42 ns      1.35 ns       1.01 ns
=========================  =========  ===========  ============  =========

The block column is the expected figure. The 1,500 um spacing saves about
0.18 ns on such a run, which alone does not bring clk_core under 3.5 ns.

Not measured
------------

- The chains are straight. The block's legs have corners, and its first and
  last stages are driven by or drive a clock gate, tap or multiplexer, not
  a buf_16. The 3,000 um figures count identical stages only.
- No chain was extracted among neighbours. The block figures rest on the
  mean wire values of the signoff-7 layout applied as an even ladder, and
  the double rule's block figures on an adjustment, because the block has
  no wire under that rule. The coupling that the double spacing would save
  beside a neighbour at minimum spacing is not counted.
- Only the slow corner and the rising edge were timed. Crosstalk was not
  analysed.
- clkbuf_8 segments of 1,000 um and more carry 4 to 15 antenna diodes each,
  and clkbuf_16 at 1,500 um two, which are counted as loads. In the met4
  sessions the global-route repair left antenna violations on 12 clkbuf_8
  nets. The chains were not checked by DRC or LVS beyond the router's own
  count.
- The recommended spacing was not tried in the block's flow.
