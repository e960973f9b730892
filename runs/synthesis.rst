synth-rtl-1
===========

The first synthesis of the complete RTL (``make synth`` on commit 5e70081
with the RTL of the work tree, netlist sha256 e5086165248e) gave 13,585
cells, 10 of them memories, and 3,965 registers. The standard cells take
176,499 um2, about a third of the 0.5 mm2 that the specification's
floorplan allows for.

========================  ======  =========  ==========
Instance                  Cells   Registers  Area (um2)
========================  ======  =========  ==========
``u_input``               1,742   847        29,222
``u_fft_fwd``             2,338   460        26,821
``u_fft_inv``             2,350   460        26,940
``u_warp``                2,802   618        30,383
``u_das``                 1,234   297        13,303
``u_output``              778     394        14,172
``u_sequencer``           785     296        11,601
``u_clocks``              27      22         617
memory wrappers (10)      624     506        15,918
unit clock gates (7)      7       0          158
top-level glue            888     65         7,366
total                     13,575  3,965      176,499
========================  ======  =========  ==========

Timing
------

The netlist was timed in each mode at ss, 1.60 V, 100 C with ideal clocks
and wires estimated from fan-out, before any placement repair. Synthesis's
own estimate of the layout, which includes repair and a clock tree, puts
full mode at +0.004 ns.

=======  =========  ========  ======================================================
Mode     WNS (ns)   TNS (ns)  Worst endpoint
=======  =========  ========  ======================================================
full     -1.869     -23.822   ``u_warp.u_real.step[22]`` from ``fraction_local[1]``
monitor  +3.578     0         ``u_clocks.u_core_mux.hi_enable`` (clk_hi, half cycle)
shift    +3.578     0         ``u_clocks.u_core_mux.hi_enable`` (clk_hi, half cycle)
=======  =========  ========  ======================================================

Of the 20 worst full-mode endpoints, all negative, 13 are in the warp's
interpolation and gain stages, 4 in the sequencer's error count and 2 in the
delay-and-sum step register. They are left to placement repair. Hold is not
timed by synthesis.

Constraints
-----------

``signoff run signoff/tiree_gwi.toml --early build/synth/tiree_gwi.v``
on this netlist gave:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  constrained  26 of 26 items passed, 48 s
           note: timed by set_max_delay alone, with no port budget: rate_sel, rst_acq_n, rst_core_n
   PASS  exceptions   3 of 3 items passed, 49 s
   PASS  sdc          35 of 35 items passed, 49 s
   figures: timed_endpoints=20495 exceptions=17 excepted_endpoints=598 max_delays_ns=6
   SIGNOFF PARTIAL tiree_gwi (not signed off): 4 passed; not applicable: placement

The early run does not judge crossings. To try the ``[[crossing]]`` entries
before a layout exists, the crossing check was also run alone on a DEF
written from this netlist without placement, through a copy of the
configuration outside the repository. Thirteen of fourteen items passed,
and every crossing in every mode had an entry. The reset scheme failed:

::

   fail reset/rst_core_n: rst_core_n to u_clocks.u_core_mux.hi_enable: stage 1 of 2
        (u_clocks.u_core_mux.hi_enable) must feed one flip-flop of its own clock and nothing else

The clock multiplexer's token and enable registers take ``rst_core_n``
directly, with no synchronizer on either side. Release is safe for the
token bits, whose next state equals their reset value, but ``lo_enable``
loads 1 at the first falling edge of clk_lo after release and drives the
monitor gate's enable. A release near that edge can leave it metastable.
The constraints cannot mend this. It needs a reset synchronizer on each
side of the multiplexer in the RTL.

Equivalence
-----------

``make equivalence-synth`` proved the netlist equal to the RTL in 36 s, with
every clock listed, ``scan_en`` held at 0 and both resets asserted at the
start. Glitches and crossings are outside that proof.

The first attempts, on earlier netlists of the same RTL in development,
ended with no answer. Compared register by register, 16 next-state
functions differed in states that the reset never reaches, because
synthesis had used rewrites that hold only in reachable states. With those
rewrites left out, the same proof from reset found the netlist equal.

=====================  ==========================  ======================
Setting                before                      after
=====================  ==========================  ======================
synthesis rewrites     all                         provable only
from reset             no answer after 9 min       equal in 10 s
register by register   16 points differ, 4.5 min   not needed
=====================  ==========================  ======================

A copy of the netlist with one gate of the sequencer changed from a NAND to
a NOR was given to the same target. The checker gave no answer after
6.8 minutes, so the target failed, but it did not name the difference.

Not run
-------

Hold, the clock checks and the electrical checks wait for a layout. The
bench was not run on this netlist. The scan ports were taken off both sides
of the equivalence check, which the RTL ties low.
