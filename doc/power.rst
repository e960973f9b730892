Tiree-GWI power
===============

.. include:: power_figures.rst
   :end-before: .. table summary

In full mode at 82.5 MHz and the typical corner, the standard cells of
``tiree_gwi`` take |power_idle_tt| with the clocks running and no traffic,
and |power_load_tt| under sustained load. Idle is |power_ratio_tt| of load,
|power_verdict_tt| the limit of |power_limit| (Tiree-GWI specification,
Clock gates). The ten SRAM macros take |power_macros_idle_tt| and
|power_macros_load_tt| more by their typical views and are left out of the
ratio, because the limit is on the standard cells alone. The figures come
from run |power_run| on commit |power_commit|, on the routed layout after
the ECO round (stage |power_stage|).

.. include:: power_figures.rst
   :start-after: .. table summary
   :end-before: .. end summary

Every table in this document is written by ``make power-doc`` from the
figures of ``make power-ratio`` (see Regenerating). The slow corner is given
for reference only.

The ECO of release 1.2 (level ``tiree_gwi_eco1``) adds 32 cells and two
registers to this layout, one of them on the ungated clk_core. ``make
eco1-power-ratio`` measures it in the same way: 2.660 mW at idle and
25.049 mW under load at the typical corner, 10.6 %, against 2.652 and
25.040 mW for release 1.1 (run eco1-signoff-1). The tables below are those
of release 1.1.

Method
------

The two power runs are runs of the testbench (Tiree-GWI verification,
Runs) on the routed netlist, in the four-state simulator with the kit's
cell models and no cell delays, with clk_hi at 12.12 ns. The ``workload``
run gives sustained load: three frames of four pairs back to back at full
rate, measured over its steady state. The ``idle`` run gives idle: 200 us
with the clocks running and no trace on the input.
Each run prints the start and end of its window as FIGURE lines
(Tiree-GWI verification, Figures). ``make power-ratio`` runs each twice,
first to read the window and then to dump the activity of every net and
cell pin of the design over that window alone. The analysis checks that
the activity file spans the window that the FIGURE lines give.

.. include:: power_figures.rst
   :start-after: .. table runs
   :end-before: .. end runs

The timer reads the netlist, the full-mode constraints with propagated
clocks, the extracted parasitics of each corner and one activity file, each
activity file in a session of its own. The share of pins whose activity
came from simulation is |power_idle_annotated| of |power_idle_pins| pins in
the idle run and |power_load_annotated| in the load run. The analysis stops
below 95 %, the sign-off's own bar for its power check. The typical corner
(tt, 1.80 V, 25 C) is the one the limit names. The slow corner (ss, 1.60 V,
100 C) reuses the same activity.

Standard cells are the instances of sky130_fd_sc_hd cells. The clock
network is every cell whose outputs all carry a clock, together with every
clock gate, which is what the timer counts as its clock group. It includes
the switching power of the clock nets and of the register clock pins that
they load.

The timer gives power by instance and not by pin, so it cannot split the
internal power of a register's clock pin from that of its data and output
pins. The register clock pins are therefore estimated in a second analysis
in the same session. Every data, control and output pin of the
|power_registers| registers is held still, with its activity set to zero
and its duty kept, and the power that the registers still take, leakage
aside, is counted as clock-pin power. The internal power of an output that
changes on a clock edge stays with the registers. The estimate is
|power_idle_register_pin_share| of the registers' power at idle and
|power_load_register_pin_share| under load. The clock network figures below
add it to the timer's clock group, and the register figures leave it out.

Power by kind of cell
---------------------

The clock network takes |power_idle_clock_share| of the standard-cell
power at idle and |power_load_clock_share| under load.

.. include:: power_figures.rst
   :start-after: .. table split
   :end-before: .. end split

The clock network splits as follows. The parts are told apart by the
names that the clock-tree stage gives its cells, and the gates by their
cell (sky130_fd_sc_hd__sdlclkp and dlclkp).

.. include:: power_figures.rst
   :start-after: .. table clock
   :end-before: .. end clock

In the idle window |power_idle_gates|, and |power_idle_registers_clocked|
of the |power_registers| registers are clocked. The specification lists the
registers that stay clocked at idle (Tiree-GWI specification, Clock gates).
This report does not check the clocked registers against that list. The
clock cells that still
switch at idle are those ahead of the gates, which drive the gates' clock
pins and the registers that stay clocked. A cell counts as clocked at idle
when one of its outputs, or for a register its clock pin, toggles in the
idle activity.

Power by unit
-------------

The netlist is flat, and every cell name begins with the instance of its
unit (``u_fft_fwd.`` and so on). The memory wrappers are the ten instances
that hold an SRAM macro (``u_fwd_buf0``, ``u_fwd_buf1``, ``u_inv_buf0``,
``u_inv_buf1``, ``u_disp_table``, ``u_path_table``, ``u_twiddle``,
``u_image0``, ``u_image1`` and ``u_image2``), counted here for their
standard cells alone. The configuration registers are inside ``u_input``.
The cells of the top level are split into those of the clock network and
the rest. The repair, hold and antenna buffers that the layout flow inserts
carry top-level names wherever they sit, so they count as top-level glue
and not with the unit whose nets they buffer.

.. include:: power_figures.rst
   :start-after: .. table units
   :end-before: .. end units

At idle the FFT engines, the warp, the delay-and-sum and the memory
wrappers take their leakage alone. ``make power-ratio`` writes the figure
of each instance prefix, each wrapper and each unit gate among them, to
``build/power/power_figures.txt`` (lines ``unit``).

SRAM macros
-----------

The macros' figures come from the typical Liberty views, the only views the
kit gives for the sky130 SRAM macros, so they are estimates and are the
same at every corner. They are listed apart and are not part of the ratio.

.. include:: power_figures.rst
   :start-after: .. table macros
   :end-before: .. end macros

The sign-off's power and static IR checks add a budget of
|power_macro_budget| to the power of every SRAM instance, on top of what
its Liberty view states. The budget is the specification's estimate of an
active macro's power, given in the sign-off limits (``power.macro_mw``, one
entry for each of the two macros). It is not a measured figure. The
sign-off counts a macro for no more than its view and this budget, and
notes that its power and IR drop figures are estimates for that reason. For
the ten macros the budget adds |power_budget_total|. The table gives the
load that the static IR check draws from ``VDD`` when it is counted on the
figures of this report. The sign-off's own power check reads activity of
its own and gives a slightly different total, which the run record quotes.

.. include:: power_figures.rst
   :start-after: .. table budget
   :end-before: .. end budget

Supply rails
------------

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on the
met5 straps. The special nets of the routed DEF connect the cells'
``VPWR`` and ``VPB`` pins and the SRAMs' ``vccd1`` pins to ``VDD``, and
``VGND``, ``VNB`` and ``vssd1`` to ``VSS``, so the standard cells and the
SRAM macros share ``VDD`` and ``VSS``. The SRAMs' ``vccd1`` and ``vssd1``
are the names of their pins, not rails of their own. All the block's power
is drawn from ``VDD`` and returns on ``VSS``, so both carry the same
current, which is the power over the corner's supply voltage. The figures
include the macros by their typical views and no budget.

.. include:: power_figures.rst
   :start-after: .. table rails
   :end-before: .. end rails

The same figures as lines for a script, with fields in ``key=value`` form,
powers in W and currents in A, exactly as ``make power-ratio`` writes them:

.. include:: power_figures.rst
   :start-after: .. lines rails
   :end-before: .. end lines rails

Checks
------

``scripts/power_ratio.tcl`` writes its figures only when every one of them
was read. Otherwise it prints ``power ratio: not measured`` with the
reason, exits with status 2 and leaves no figures file. It stops when:

- the timer is killed or ends with an error
- an activity file gives activity to fewer than 95 % of the pins, spans
  another window than its FIGURE lines, or was switched off and on again
- a power group of the report is missing or not a number
- the instances do not add up to the report's total, the clock network
  cells to its clock group, or the units to the standard cells, each within
  0.01 %
- the register clock pins take no power or more than the registers, or a
  register held still still switches
- the DEF does not hold exactly one power and one ground net with the
  macros' supply pins on them, or a macro has no budget

It exits with status 1 when the ratio is over the limit, and writes its
figures then too. ``scripts/power_tables.py`` stops on a figure that is
missing, unparsed or not a positive power, and shows a power too small for
its column with an exponent rather than as zero.

``make power-bad-input`` runs the analysis on two copies of the idle
activity made by ``tests/power/thin_activity.py``, which the analysis must
refuse. The first leaves out the nets and cells of the delay-and-sum, so
that just under 95 % of the pins have activity. The second leaves out every
unit, which the timer does not survive. Run |power_run| records both.

Not run, and estimates
----------------------

- Monitor and shift mode, the fast corner and clock rates other than those
  of the testbench were not measured.
- The activity comes from simulation without cell delays, so glitch power
  is not counted.
- The slow corner reuses the typical corner's activity.
- Every macro figure, the block totals on ``VDD`` and ``VSS`` and the power
  of the static IR check rest on the typical-only SRAM views and are
  estimates. The standard-cell figures at the slow corner also take the
  SRAMs' pin loads and output slews from the typical views.
- The register clock-pin figures are an estimate by the method above, not a
  figure of the timer.
- Dynamic IR drop and current density were not checked.
- The unit figures leave the repair and hold buffers on a unit's nets in
  the top-level glue.

The 100 MHz grade
-----------------

.. include:: power_figures_100.rst
   :end-before: .. table summary

In full mode at 100 MHz and the typical corner, the standard cells of
``tiree_gwi_100`` in release 1.4 take |power100_idle_tt| with the clocks
running and no traffic, and |power100_load_tt| under sustained load. Idle is
|power100_ratio_tt| of load, |power100_verdict_tt| the limit of
|power100_limit|. The release 1.1 targets of 3.0 and 24.0 mW are not carried
to the grade. The figures come from the build of run |power100_run|, written
by ``make g100-power-ratio`` at commit |power100_commit| on stage
|power100_stage|, by the method above with clk_hi at 10.0 ns and the same two
bench runs and windows.

.. include:: power_figures_100.rst
   :start-after: .. table summary
   :end-before: .. end summary

.. include:: power_figures_100.rst
   :start-after: .. table split
   :end-before: .. end split

The grade's clk_acq tree is built by structure. Its trunk, root delay cells
and register taps (``acq_trunk_*``, ``acq_root_delay_*``, ``acq_tap_*``)
carry no name of the clk_core tree, so they are among the row of other cells
below, and the clusters under its gates and taps are among the tree
builder's buffers. The register clock pins include the 75 spare flops of
the spare pool, whose inputs are tied but whose clock pins toggle.

.. include:: power_figures_100.rst
   :start-after: .. table clock
   :end-before: .. end clock

.. include:: power_figures_100.rst
   :start-after: .. table units
   :end-before: .. end units

Release 1.3 took 3.031 mW at idle and 33.691 mW under load at the typical
corner (run signoff-15, and the same figures on release 1.3 rebuilt from
009b610 in run g100-review-1). The clock network explains the rise. Run
g100-review-1 measured it by group on both layouts with
``scripts/power_groups.tcl``, which counts the clock network as the power
ratio does and splits it by the clock at each cell's output and each
register's clock pin:

==========================================  ===============  ========  ========  ========  ========  ===========
Group, typical corner (mW)                  Cells 1.3 / 1.4  Idle 1.3  Idle 1.4  Load 1.3  Load 1.4  Load change
==========================================  ===============  ========  ========  ========  ========  ===========
clk_core trunk buffers                      121 / 187        0.958     1.269     5.478     6.878     +1.400
clk_core tap buffers                        87 / 136         0.231     0.223     1.177     1.659     +0.482
clk_core balance delay cells                332 / 344        0.238     0.298     1.366     1.389     +0.022
clk_core buffers below the taps and gates   216 / 198        0.273     0.318     3.306     3.156     -0.150
clk_core clock gates                        172 / 176        0.129     0.145     1.071     1.094     +0.023
multiplexers, pin buffers, other            8 / 9            0.124     0.115     0.124     0.225     +0.100
register clock pins on clk_core             4,038 / 4,038    0.731     0.731     8.243     8.242     -0.001
clk_acq trunk and root delay (spine)        0 / 6            0.000     0.098     0.000     0.098     +0.098
clk_acq register taps                       0 / 4            0.000     0.016     0.000     0.016     +0.016
clk_acq clock gates                         10 / 10          0.011     0.011     0.020     0.019     -0.001
clk_acq clusters (1.3: whole builder tree)  105 / 67         0.246     0.070     0.318     0.174     -0.144
register clock pins on clk_acq              666 / 666        0.088     0.088     0.208     0.208     -0.000
spare flops' clock pins                     0 / 75           0.000     0.006     0.000     0.152     +0.152
Clock network                                                3.029     3.388     21.311    23.311    +2.000
==========================================  ===============  ========  ========  ========  ========  ===========

Under load the clock network rises by 2.000 mW. The clk_core trunk and tap
buffers take 1.882 mW of it, on 187 trunk and 136 tap buffers against 121
and 87 in release 1.3, and the rest of the clk_core tree changes by under
0.01 mW. The 75 spare flops take 0.152 mW at their own clock pins, and their
clock pin load adds 0.027 mW to the drivers of their nets, which the rows above count.
The clk_acq tree by structure takes 0.307 mW against 0.338 mW for the tree
builder's tree of release 1.3, and the other register clock pins are
unchanged. At idle the clock network rises by 0.359 mW, of which the clk_core
tree takes 0.415 mW, the clk_acq tree 0.062 mW less and the spare flops
0.006 mW. The sign-off's power check counts its clock group on activity of
its own and without the register clock pins (13.144 and 15.021 mW under
load, runs signoff-15 and signoff-16), and its figures were not split.

Release 1.5
~~~~~~~~~~~

Release 1.5 (``tiree_gwi_100_eco2``) uses 17 spares of the pool on release
1.4's layout. By its own power ratio on its routed layout (``make
eco2-power-ratio``, run eco2-route-1, with the same two bench runs and
windows), the standard cells take 3.391 mW at idle and 35.882 mW under load
at the typical corner, 9.4 % (10.2 % at ss), against 3.390 and 35.882 mW in
release 1.4, 0.001 mW more at idle and the same under load. The used
spares switch only with the limit register and the pair count, which change
a few times a frame. The clock network is unchanged at 3.388 and 23.311 mW, since no clock cell
or wire moved (the own clock report equals release 1.4's in every figure).

Release 1.6
~~~~~~~~~~~

Release 1.6 adds two pin joins to the same spares and moves no clock cell
or wire. Its own power ratio on its routed layout (run signoff-19) gives
3.390 mW at idle (3.391 mW in release 1.5) and 35.882 mW under load at the
typical corner, 9.4 % (2.978 and 29.250 mW, 10.2 %, at ss).

Regenerating
------------

The figures will be made again on the released layout. One command runs the
testbench, the analysis and the tables, and names the run record that the
figures belong to::

    make power-doc POWER_STAGE=10_eco POWER_RUN=NAME

It writes ``doc/power_figures.rst``, which this document includes and which
names the command that wrote it (here |power_command|). ``make
power-ratio`` alone writes ``build/power/power_figures.txt`` and the
summary ``build/power/power_ratio.rpt``.
