power-rtl-1
===========

The first measurement of idle against sustained-load power, on the routed
layout of route-rtl-2 (``9_final.v`` and its extractions, 22,000 cells and
10 memories). It was made with ``make power-ratio`` on commit 3453086 with
the power files added, ``POWER_RESULTS`` set to that run's results folder,
and cores 10 to 13. The idle power is 41.7 % of the load power at the
typical corner, so the 15 % target is missed by a wide margin.

Method
------

The testbench ran ``idle`` and ``workload`` on the routed netlist with the
PDK's functional cell models and zero delay. Each passed, and then ran again
with the pins of every cell dumped over the window that its first run
printed (``idle_start_ns`` to ``idle_end_ns``, and ``steady_start_ns`` to
``steady_end_ns``). The second runs also ended with ``BENCH PASS`` and
printed the same figures. The power analysis read each dump with the
typical and slow Liberty files, the matching SPEF, the full-mode
constraints and the bench's instance ``tiree_gwi_tb/dut`` as scope.

::

    idle: bench passed in 5 s, window 45183 to 245183 ns
    idle: activity of 45183 to 245183 ns in /var/cache/tiree_gwi/power/idle.vcd, 39 s
    workload: bench passed in 6 s, window 105108 to 609058 ns
    workload: activity of 105108 to 609058 ns in /var/cache/tiree_gwi/power/workload.vcd, 81 s

Both dumps gave activity to all 76,042 pins of the design, and the analysis
saw clk_hi, clk_lo and clk_acq at their constraint periods in both windows.
The idle dump is 81 MB and the load dump 2.0 GB. The analysis took 30 s for
idle and 285 s for load, and the whole target 7.5 minutes. The target was
run four times on the same layout with the same figures, the analysis of
the load taking between 259 and 399 s on the shared machine.

Results
-------

Standard-cell power, with the memories left out by library (every instance
of a cell that is not from sky130_fd_sc_hd). Sequential, combinational and
clock are the analysis groups.

============  =====  ==========  ==========  =============  ========  ========
Corner        Run    Cells       Sequential  Combinational  Clock     Ratio
============  =====  ==========  ==========  =============  ========  ========
tt_025C_1v80  idle   11.126 mW   6.215 mW    0.000 mW       4.911 mW  41.7 %
tt_025C_1v80  load   26.664 mW   11.034 mW   8.587 mW       7.042 mW
ss_100C_1v60  idle   8.815 mW    4.644 mW    0.080 mW       4.092 mW  41.3 %
ss_100C_1v60  load   21.319 mW   8.364 mW    7.113 mW       5.842 mW
============  =====  ==========  ==========  =============  ========  ========

The memories took 0.169 mW at idle (leakage) and 16.082 mW under load, at
both corners, because they have typical views only.

What the idle power is
----------------------

Nothing but clocks moves in the idle window. Combinational power is zero,
and every milliwatt is the clock tree and the clock pins of registers that
still see edges. 1,919 of the 3,536 flip-flops and clock gates are clocked
at idle. They were counted from the idle activity on their clock pins in a
separate analysis session, which is not part of the target:

==========================  ==========  ===============  ==================
Instances                   Clocked     Idle power (tt)  Share of idle
==========================  ==========  ===============  ==================
top level (clock tree)                  4.824 mW         43.4 %
``u_input``                 704 of 847  1.559 mW         14.0 %
``u_output``                368 of 394  1.378 mW         12.4 %
``u_sequencer``             all 292     1.173 mW         10.5 %
memory wrappers (10)        all 526     2.095 mW         18.8 %
``u_clocks``, unit gates    29 of 31    0.094 mW         0.8 %
==========================  ==========  ===============  ==================

The four engines (``u_fft_fwd``, ``u_fft_inv``, ``u_warp``, ``u_das``) are
stopped by their gates and take only leakage at idle. The clocked cells of
the memory wrappers are their port clock gates and the capture registers at
the dout pins, which sit on the ungated clock beside each macro, so the
ungated tree must reach every macro across the die. Of the clocked input and output registers, 784 are the
storage of the two clock-crossing FIFOs (520 in ``u_input.u_fifo``, 264 in
``u_output.u_fifo``), enable flops on the ungated clocks, and 193 more are
the pin and holding registers of the two streams. The specification leaves
only the FIFO pointers running at idle (Tiree-GWI specification, Clock
gates). The clock tree alone is already above the 4.0 mW that 15 % of the
load would allow.

Not run or not checked
----------------------

- The layout is that of route-rtl-2, from RTL older than commit 3453086. No
  layout of the current RTL was routed when this run was made.
- The simulation has zero delay, so glitch power is not counted, and the
  windows start and end on whole nanoseconds.
- The bench failed on this netlist in Icarus Verilog 13 and in Verilator
  (image 0 wrong from pixel 0, in both runs), and passed only on the team's
  simulator. The failures were not traced.
- Monitor mode and the fast corner were not measured. The slow-corner ratio
  reuses the typical activity.
