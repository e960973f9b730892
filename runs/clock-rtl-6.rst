clock-rtl-6
===========

clock-rtl-4 met the insertion target but not the idle-power target, and the
review of the multiplexer changed its reset (finding M1), which moved the
placement. This run record covers the layouts that settled both. Each was
built from synthesis to ``9_final`` on the RTL with the M1 fix (commit
719eba0), with 4 threads, and measured with ``make clock_report`` and
``make power-ratio`` on 9_final.

Gates on the root net
---------------------

The gates inside the units that hang on the root net (the sequencer's event
gates among them) are clocked at idle up to their clock pin, so each copy of
one adds a trunk chain that switches at idle. Four ways of driving their
registers were tried:

==========================================  ==========  ==========  ===========  ==========
Gates on the root net                       full (ss)   monitor     skew (ss)    idle (tt)
==========================================  ==========  ==========  ===========  ==========
one gate, taps below it                     3.520 ns    3.552 ns    0.478 ns     8.7 %
copies for every 8 registers, side by side  3.475 ns    3.512 ns    0.507 ns     15.9 %
the same, copies of a gate on one chain     3.801 ns    3.831 ns    0.858 ns     not run
copies for every 32 registers, among them   3.285 ns    3.318 ns    0.502 ns     10.7 %
==========================================  ==========  ==========  ===========  ==========

The last three rows also carry the wire values of the balance below. With
taps the latest branch became the sequencer's close gate, which drove four
taps across the unit (0.676 ns) ahead of the taps themselves (0.538 ns).
Side by side, the copies still took 40 ungated trunk buffers where the taps
took 17, and 2.38 mW at idle. Sharing one chain among the copies of a gate
overloaded the chain ends of the output FIFO's words. Copies for every 32
registers, each in the middle of its group, were kept; 16 registers to a
copy gave 3.288 / 3.322 ns and 12.0 % at idle.

Wires of the balance
--------------------

In the layout with side-by-side copies, the trunk balance had reached every
load within its target on a global route, yet after routing the padded
branches came out up to 0.47 ns later than the unpadded ones. At the 212
gate inputs the arrival on the extracted layout was 0.056 ns earlier than
on the global-route estimate on average and up to 0.274 ns earlier, and at
the 121 taps 0.053 ns and up to 0.211 ns earlier, so the branches with the
longest trunk wires gained the most. The estimate priced the long trunk wires with the
platform's wire values, 0.215 fF/um on met3. The balance now times met3 and
met4 with the values that trunk-stage-1 read from the routed trunk of
signoff-7 (0.240 ohm/um, 0.157 fF/um), and restores the platform's values
after it. On the side-by-side layout this took the insertion from 3.475 to
3.371 ns in full mode and from 3.512 to 3.407 ns in monitor mode.

A post-route trim in the ECO round was also tried, which took delay cells out
of the branches that came out late. It had to reconnect loads onto the trunk
nets, whose reroute made the branches on them later: the insertion rose from
3.475 to 3.646 ns. It was not kept.

Result
------

=====================================  ==============  ==============
Figure (9_final)                       clock-rtl-4     this run
=====================================  ==============  ==============
clk_core insertion at ss, full         3.250 ns        3.285 ns
clk_core insertion at ss, monitor      3.283 ns        3.318 ns
clk_core skew at ss                    0.434 ns        0.502 ns
clk_acq insertion / skew at ss         2.736 / 0.127   2.410 / 0.153
setup / hold slack, flow report        1.353 / 0.149   1.613 / 0.109
idle / load at tt (ss)                 16.2 % (17.1)   10.7 % (11.5)
=====================================  ==============  ==============

Every figure of the clock report is within its limit at every corner in
both modes, and the idle share is within 15%. No sign-off check was run on
these layouts; the whole runs are signoff-8 and signoff-9.
