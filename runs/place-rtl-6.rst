place-rtl-6
===========

The placement of commit d755f4f, as ``make check`` builds it, missed the
period in Full mode by 0.833 ns at ss_100C_1v60 (TNS -2.308 ns), over the
-0.6 ns allowed at placement. Every failing path ran from the row parity
register of the delay-and-sum unit into the path-length adder::

    0.70    0.70 ^ u_das.odd_row[3]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
    ...     3.52 v rebuffer5941/Y (sky130_fd_sc_hd__inv_4)
    0.83    4.34 v u_das._1466_/COUT (sky130_fd_sc_hd__fa_2)
    ...
    0.07   12.13 v u_das.length[15]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
          -0.83   slack (VIOLATED)

The parity selected the half-word of both path-table entries ahead of the
adder, so its 32 selects took 2.8 ns of buffering before a 17-bit ripple
adder of 0.77 ns a bit. The unit now adds both halves and selects the sum,
which leaves the adder's inputs straight from the read registers. The
function is unchanged: the testbench, the unit testbench of the
delay-and-sum unit and the equivalence check of the placed netlist against
the RTL pass.

Placed slack at ss_100C_1v60 with placement parasitics and ideal clocks,
from the placed database of each ``make check`` run, read in a separate
timing session for each mode:

=======  ====================  ====================
Mode     d755f4f WNS / TNS     this run WNS / TNS
=======  ====================  ====================
full     -0.833 / -2.308 ns    +0.129 / 0.000 ns
monitor  +2.571 / 0.000 ns     +2.713 / 0.000 ns
shift    +3.865 / 0.000 ns     +3.665 / 0.000 ns
=======  ====================  ====================

The delay-and-sum unit fell from 1,234 to 1,115 cells after synthesis, and
the design from 13,575 to 13,504. The worst placed path is now
``u_das.step[6]`` to ``u_das.weighted[15]`` at +0.129 ns.
