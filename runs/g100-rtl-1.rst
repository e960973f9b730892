g100-rtl-1
==========

The grade's RTL patches through placement and routing at 10.0 ns, one set
at a time, with 6 threads. Each set passed the twelve bench runs at
10.0 ns before it was built.

==================================  ===========  ==========  ==============  ======
Patches                             Placed WNS   Routed WNS  Hold (9_final)  Cells
==================================  ===========  ==========  ==============  ======
none (run g100-place-1)             -0.811       +0.365      +0.100          13,294
fft, fiforst                        +0.051       +0.997      +0.142
fft, warp, das, fiforst             -1.291       +1.682      +0.144          14,632
with the accumulator capture        +0.383       +1.767      +0.136          14,673
==================================  ===========  ==========  ==============  ======

The placed figure is that of 6_detail_place with ideal clocks, after
repair. The routed one is the flow's own timing of 9_final at ss.

With all four patches the placed worst path ran from the image select
register through the three image memories' read data to the split
accumulate of the delay-and-sum::

    ir_image_late[1]$_DFF_P_   u_das.sum_part[19]$_DFF_P_   -1.29
    ir_image_late[1]$_DFF_P_   u_das.sum_part[20]$_DFF_P_   -1.10
    ir_image_late[0]$_DFF_P_   u_das.sum_part[5]$_DFF_P_    -0.78

Cause: the select drives 24 bits of a three-way multiplexer whose inputs
are the capture registers of three memories spread along the north row,
and the sum parts followed in the same cycle; the path carried eleven
buffers for wire. The repair of the clock tree stage met it, but the
placed figure was 13% of the period. Fix: the delay-and-sum reads each
accumulator one cycle earlier and captures the selected word in a register
of its own, so the multiplexer and the wires have a cycle and the sum
starts from a register. Its writes keep their cycles, and the twelve runs
pass with unchanged images. Placed WNS became +0.383 ns.

The synthesis log's own estimate reads 14,683 cells, 4,704 of them
registers, for the final set, against 13,376 for release 1.2.
