eco2-route-2
============

The metal-only ECO of release 1.6 on release 1.4's final layout, rebuilt by
make in this build (start hashes equal to release 1.4's), from the patched
synthesis (``make eco2-synth``) to the routed stage ``11_eco2``, commits
a2696ad to 365bf72. The derivation takes about three minutes and the stage
about two.

Derivation
----------

The first derivation, without joins, mapped the parser's half of the mend to
two spares (``(d0 & d1)`` on the next state of ``cfg_done``) in group x3y3,
which then could not hold the count compare of release 1.5::

    stage 1 takes net net9131 (hold): (d0 & d1) over ['u_input._0142_', 'net9131'], 2 gates, 1 loads moved; 177 points still differ
    net u_sequencer._0054_: no function of at most 12 nets found (60282 ones, 51274 zeros)
    derive: stage 2: no grouping of the spares holds the patch

In the routed netlist each half of the mend is one input of an AND. The
next state of ``cfg_done`` is an o2111ai whose B1 carries the report of a
packet dropped by the flush, and the frame close on ``cfg_done`` is an
a31oi whose A3 carries the inverted flush. The function that the first
derivation asked of ``u_input._0144_`` was the constant 1, which it cannot
map. The derivation now tries joins first: every input of every cell in the
fan-in of the differing registers, on the net of each other input of that
cell, is scored by simulation, and the join that mends the most patterns
and breaks none is kept. A join that reaches a scan input is refused, since
the comparison holds the scan enable off::

    join 1: u_input._1739_/B1 from u_input._0144_ to u_input._0134_, the net of another input of its cell; 1 points mended, 70129 patterns fixed; 177 points still differ
    join 2: u_sequencer._0549_/A3 from net1158 to net979, the net of another input of its cell; 0 points mended, 738289 patterns fixed; 177 points still differ
    stage 1 takes net u_sequencer._0054_ (limit): ... 13 gates, 1 loads moved; 8 points still differ
    stage 2 takes net u_sequencer._0208_ (hold): ... 4 gates, 6 loads moved; 0 points still differ
    verify (uniform, 131072 patterns, seed 102): 5460 points; before the patch 178 points differ on 31128 patterns; after it 0 points differ on 0 patterns
    verify (biased, 131072 patterns, seed 203): 5460 points; before the patch 178 points differ on 38877 patterns; after it 0 points differ on 0 patterns
    verify: PASS

The two stages of release 1.5 and their 17 spares come out as in run
eco2-plan-1. The plan is the same with and without the scan rule. The
nand2_1 ``u_input._1026_``, which drove B1 alone, drives nothing after the
join.

Stage
-----

::

    route eco: 36 touched nets
    route eco: 0 rule violations on the touched nets, 16 entries into the clock keep-out
    finish eco: 36 touched nets rewired in the start's database, 51 pins moved
    finish eco: 0 antenna violations in the block
    compare: li1: 86641 shapes in the start, 0 lost, 0 gained
    compare: via4: 11062 shapes in the start, 0 lost, 0 gained
    compare: met5: 11216 shapes in the start, 0 lost, 0 gained
    compare: 36 touched nets, 36 nets whose wiring differs, 36 whose pins differ, 36 whose DEF text differs
    compare: PASS

The 16 entries into the clock keep-out are those of release 1.5, where new
wiring must reach a pin landing inside it.

Clock report
------------

The own clock report first differed from release 1.4's in one of 84
figures, the name of the latest clk_core sink at ss in full mode::

    clock reports: full ss_100C_1v60 core extremes: spare_x5y7_flop/CLK .. u_input.u_parser.fw_addr[1]$_DFF_P_/CLK released, spare_x5y7_flop/CLK .. u_input.u_parser.fw_addr[6]$_DFF_P_/CLK now

Insertion (3.404 ns) and skew (0.518 ns) were equal. The report sorted the
sinks on arrivals read to 1 ps, so among the sinks at 3.404 ns it named the
last in its list. Read to six digits, 244 clock pins moved by -0.7 to
+2.2 ps against release 1.4, most of them already in release 1.5 (the
registers of PAIRS_PER_FRAME +2.2 ps); the parser's ``fw_addr[6]`` moved
from 3.40345 to 3.40353 ns, into the tie, while the true latest sink,
``fr_addr[8]``, stayed latest (3.40393 and 3.40400 ns). The report now orders
the sinks on six digits and prints the same figures::

    clock reports: all 84 figures of 15 lines equal the released report

Sign-off on this build
----------------------

``signoff run signoff/tiree_gwi_100_eco2.toml -D stage=11_eco2 --only
slack,electrical,frozen``::

    PASS  frozen       11 of 11 items passed, 102 s
    PASS  electrical   28 of 28 items passed, 127 s
    PASS  slack        84 of 84 items passed, 127 s
    figures: period_ns=10 setup_slack_ns=0.89887 hold_slack_ns=0.13149

=============================================  ==========================  ===========================
Figure                                         Release 1.5 (signoff-17)    Release 1.6, this run
=============================================  ==========================  ===========================
nets rerouted                                  32                          36
cells added / removed / resized / moved        0 / 0 / 0 / 0               0 / 0 / 0 / 0
used spares                                    17                          17, and two pin joins
setup / hold slack, sign-off (ns)              0.899 / 0.131               0.899 / 0.131
new and changed paths, worst setup (full, ss)  1.453 ns (289 endpoints)    1.248 ns (290 endpoints)
new and changed paths, worst hold (ff)         0.265 ns                    0.265 ns
clock report, 84 figures                       equal to release 1.4        equal to release 1.4
=============================================  ==========================  ===========================

The worst new setup path ends on ``u_sequencer.close_queue[0][3]``, whose
close enable now also carries the joined A3; ``cfg_done`` itself has
2.556 ns at ss. The paths report covers every mode and corner of the 290
endpoints, all met.

Not checked here
----------------

- The dry run of the plan (``make eco2-dry-run``) was not repeated; the
  sign-off slack and the paths report of the routed stage replace it.
- The remaining checks of the level run in the clean rebuild, run
  signoff-18, and the project's equivalence checker on the routed netlist
  in ``make eco2-equivalence``.
