views-2
=======

``make views`` with a Liberty view for each mode (full, monitor, shift) at
each corner, each written in a timing session of its own from that mode's
written SDC, on the routed layout 10_eco of release 1.1, and the same recipe
on a copy of it named as the ECO level's layout (``make eco1-views``). All
nine views of each level passed their checks, and every SDC check read
clean with all 127 ports within 0.2 ps:

========  ======================================  ===========================================================
Mode      SDC check, worst setup / hold (ns),     Liberty check
          ss / tt / ff
========  ======================================  ===========================================================
full      1.750 / 0.420, 4.244 / 0.195,           257 groups, 118 timed pins, on clk_acq and clk_hi (clk_core)
          4.596 / 0.096
monitor   2.961 / 0.420, 4.490 / 0.195,           257 groups, 118 timed pins, on clk_acq and clk_lo (clk_core)
          5.131 / 0.096
shift     3.741 / 0.402, 4.767 / 0.184,           258 groups, 119 timed pins, on scan_clk alone
          5.131 / 0.078
========  ======================================  ===========================================================

The new parts of the Liberty check were seen to fail on broken copies kept
outside the repository:

========================================================  ================================================
Bad input                                                 Failure
========================================================  ================================================
full view at ss checked as the monitor view               exit 1, 14 problems: scan pins on clk_hi where the
                                                          SDC puts clk_core on clk_lo
shift view with scan_clk's timing groups taken out        exit 1: scan_clk has no earliest and latest tree
                                                          paths
monitor view with the arcs of ``scan_in[3]`` taken out    exit 1: no setup or hold arc
wrong library name                                        exit 1
full view with ``in_valid``'s arcs copied to              exit 1: a pin held by case analysis has arcs
``test_mode``
monitor SDC edited so that clk_core comes from clk_hi     exit 1, 15 problems
monitor SDC without the clk_core clock                    exit 2: a port delay on an undefined clock
full view without the pin ``out_last``                    exit 1: LEF pin missing
shift view checked as the full view                       exit 1, 121 problems
shift view made from an SDC without scan_clk              exit 1, 120 problems
ECO view checked against the base's library name          exit 1
missing SDC file                                          exit 2
========================================================  ================================================

Not caught: a monitor view made from an SDC with every clk_core line taken
out passes, because its arcs do not depend on the port delays or on the
generated clock, and the check reads no arc value or minimum period. The
minimum period written at clk_hi (4.52 ns at ss in every mode) matches no
path inside the block, and its source was not found. No arc was compared
with timing of the flat netlist.
