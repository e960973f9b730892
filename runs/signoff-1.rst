signoff-1
=========

The first whole sign-off, ``make signoff`` on commit 3453086 (layout stage
10_eco, clock stage of route-rtl-2), was run to see every check once. It
ended SIGNOFF FAIL with 26 checks passed, among them drc, lvs, gatesim, rtl,
equiv, crossings, routing, antenna, ir and mutants.

::

   FAIL  slack        69 of 72 items passed
           fail hold/shift/ss_100C_1v60: -0.81898 ns (at least 0), u_output.u_fifo.read_gray[0] to
           u_output.u_fifo.u_read_sync.meta[0]; 29 of 14324 endpoints miss
   FAIL  electrical   24 of 28 items passed
           fail slew/full/ss_100C_1v60: 29 pins over; worst u_fwd_buf0.u_cg_p1.u_icg/SCE 0.7188 ns (at most 0.5)
           fail port_buffers: 4 ports meet logic with no buffer or pad between: clk_hi, rate_sel, rst_core_n, scan_clk
   FAIL  clocks       15 of 21 items passed
           fail tree/full: clk_hi: drives 8 registers with no tree between; clk_lo: drives 7 registers with no tree between
           fail slew/full/tt_025C_1v80: 158.62 ps (at most 150), u_clocks.u_core_mux.u_sync_lo.meta[0]/CLK
   ERROR record       runs/signoff.csv has no row for tiree_gwi

Cause and fix
-------------

In shift, scan_clk drives both trees, so the FIFO pointer synchronizers,
which the functional modes bound as crossings, are timed for hold between
two branches of one clock. The layout flow had repaired only full mode. A
session with the shift constraints now repairs slew and hold after the
functional repair of the tree stage (``flow/shift_repair.tcl``), which also
buffers ``scan_en``, held constant in the functional constraints.

The clock pins of the multiplexer's own registers and the asynchronous
pins drove logic directly. Each such pin now gets a buffer at the pin
before the tree (``flow/detail_place.tcl``).

The project's own checks on this layout: reset-X, rate change and scan
shift passed; the clock report missed clk_core insertion at ss (4.334 ns
against 3.5 ns).
