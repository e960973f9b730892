signoff-4
=========

``make signoff`` on commit f8a95c0 (the delay-and-sum sum select of
place-rtl-6 and the trunk nets kept from repair) ended **SIGNOFF FAIL**:
one hold path in shift mode at the fast corner missed by 13 ps::

    FAIL  slack        71 of 72 items passed
      fail hold/shift/ff_n40C_1v95: -0.013083 ns (at least 0),
      u_input.u_fifo.storage[4][14]$_DFFE_PP_/Q to u_input.head[14]$_DFFE_PP_/D

Every other check passed. The path is a capture from the clk_acq FIFO into
the clk_core head register, which shift mode times on scan_clk. Its hold
margin at the tree stage was used up after extraction. The clock tree was
rebuilt for power before the next run, which moved this path, so no repair
was made for this layout. The own checks of this run were not read.
