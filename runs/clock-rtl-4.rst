clock-rtl-4
===========

The third attempt aims at the root gates and the far sinks. In clock-rtl-3
the root gates took their edge from the nand3 select, or from a buf_6 that
repair put after it, at 0.4 to 0.5 ns, and the gates inside the units drove
trees of up to five levels that the tree builder made below them.

- The loads of the select get clkbuf_16 root buffers, seven loads to a
  buffer (``root_buffer_limit``), except the two loads whose chains reach
  farthest (``root_direct``), which stay on the select.
- Each clk_core gate inside a unit with more than eight loads
  (``gate_copy_limit``) is copied once for each group of its registers, and
  every copy drives its group directly from the middle of it. The copies
  share the enable net and ``scan_en``.
- The tree builder now builds only the clk_acq tree. Built alone, it
  planned skew for the data paths and came out 0.4 ns later (2.855 ns), so
  it runs with ``-max_skew 0``.
- nand3b_4 in place of nand3b_2 for the two functional gates.

Two variants were tried on the way and judged at the clock tree stage on
placement estimates: taps below the gates inside the units (latest branch
4.331 ns against 4.350 ns, since the tap took as long as the tree it
replaced), and root gates copied for every two chains instead of four (the
select then drove seven root buffers at 0.52 ns slew, over the limit).
Neither was kept. The layout
was built from synthesis with the RTL and flow of clock-rtl-3 plus these
changes, with 2 threads, and measured in the same way on 9_final.

=====================================  ==============  ==============
Figure (9_final)                       clock-rtl-3     this run
=====================================  ==============  ==============
clk_core insertion at ss, full         3.485 ns        3.250 ns
clk_core insertion at ss, monitor      3.549 ns        3.283 ns
clk_core skew at ss                    0.340 ns        0.434 ns
clk_acq insertion / skew at ss         2.560 / 0.101   2.736 / 0.127
setup / hold slack, flow report        1.371 / 0.074   1.353 / 0.149
idle / load at tt (ss)                 9.3 % (10.0)    16.2 % (17.1)
=====================================  ==============  ==============

The latest branch now carries no delay cell::

    0.347  u_core_mux.u_gate_hi/Y (nand3b_4)          0.218
    0.631  u_core_mux.u_select/Y (nand3_4)            0.284
    1.005  core_root/X (clkbuf_16)                    0.371
    1.593  u_cg_memory.u_icg_2/GCLK (sdlclkp_4)       0.586
    2.616  two buf_16 trunk stages                    1.021
    3.228  u_image1.u_cg_capture1.u_icg_2/GCLK        0.504

Every figure of the clock report is within its limit at every corner in
both modes, but the idle share of standard-cell power rose over its 15%
target. At idle the trunk buffers took 2.53 mW against 0.81 mW in
clock-rtl-3, in 158 buffers against 119: the gates on the root net, which
are clocked at idle, were copied for every eight registers, and each copy
took a trunk chain of its own. The copies behind the unit gates, the root
buffers and the rest were kept; the copies on the root net were changed in
clock-rtl-6.
