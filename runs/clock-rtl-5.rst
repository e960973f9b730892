clock-rtl-5
===========

This trial gave the clk_core trunk nets a non-default rule of twice the
usual spacing on met3 and met4 (``create_ndr -spacing {met3:met4 *2}``,
``assign_ndr`` on every net driven by a trunk buffer), on top of
clock-rtl-4. In trunk-stage-1 a third of a trunk wire's capacitance was
coupling to its neighbours, and a rule of double width and spacing gave no
gain on the block's wire values, so spacing alone was tried on the block
itself. It was built the same way, with 2 threads, to 9_final.

=====================================  ==============  ==============
Figure (9_final)                       clock-rtl-4     this run
=====================================  ==============  ==============
clk_core insertion at ss, full         3.250 ns        3.287 ns
clk_core insertion at ss, monitor      3.283 ns        3.322 ns
clk_core skew at ss                    0.434 ns        0.456 ns
setup / hold slack, flow report        1.353 / 0.149   1.417 / 0.162
=====================================  ==============  ==============

The latest branch is the same, and its second trunk stage came out 0.093 ns
slower while the first came out 0.133 ns faster. The rule gave no gain and
was not kept. The router reported no violation. The power ratio was not
measured.
