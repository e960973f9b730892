signoff-2
=========

The second whole sign-off, ``make signoff`` on commit e71044c with the hand
trunk of route-rtl-3, the pin buffers and the shift-mode repair, ended
SIGNOFF FAIL with 28 checks passed. Slack in every mode and corner and the
clock checks passed.

::

   FAIL  electrical   27 of 28 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: rate_sel, rst_core_n
   ERROR record       runs/signoff.csv has no row for tiree_gwi

The buffers on ``rate_sel`` and ``rst_core_n`` were on paths bounded only
by ``set_max_delay``, and the timing repair after the tree removed them as
spare. They are now marked dont-touch where they are inserted. The clock
report gave clk_core insertion of 4.155 ns at ss with 0.549 ns skew: the
clk_hi pin buffer adds about 0.2 ns to route-rtl-3's 3.94 ns.
