g100-acq-2
==========

The clk_acq tree of the grade by structure (finding K2), on commits
6e9c1f0 to ccba0ed, with 6 threads. Every figure is the mean over all
clk_acq register clock pins of the arrival midway between early and late,
by the own clock report on the flow's routed trial layout (9_final, with
the extraction of the kit's rule decks) or by ``scripts/acq_stage_delays.tcl``
on the trial route of the clock tree stage. The own clock report reads
2.533 / 1.378 / 0.919 ns at ss / tt / ff on release 1.2's layout.

Structure
---------

The clk_acq sinks are held in two regions of the stream band, the word
gates hang on a spine driven by a trunk of clock inverters, the other
registers sit behind delay-cell taps, and the builder makes only the local
trees, from clkbuf_16 (Tiree-GWI specification, Release 1.4). Three faults
were found on the way:

- The trunk nets were named like their cells, and the extraction then gave
  them no parasitics. The sign-off's parasitics check caught it::

      fail ss_100C_1v60: 4 of 28492 loaded nets have no or partial parasitics
      (unrouted or open?): acq_trunk_0, acq_trunk_1, acq_trunk_2, acq_trunk_3

  Every arrival before the fix lacked the trunk wires and was about 0.5 ns
  early at ss.
- Global placement put the clk_acq test multiplexer at different spots for
  the two netlists, and the proof failed on it: -57 / -33 / -23 ps. The
  multiplexer is now fixed at the pin, and the proof passes.
- The grade's synthesis had not read the shared constraint files (warnings
  in its log, tools/README.rst). Read in full, they changed the netlist, and the arrival at ss
  moved by +84 ps on the unchanged structure, which is why the root delay
  was chosen last.

Root delay
----------

On one placement (the multiplexer fixed), with four clkinv_16 in the trunk:

=============================  ======  ======  ======
Root delay                     ss      tt      ff
=============================  ======  ======  ======
none                           -0.096  -0.038  -0.017
clkbuf_4                       +0.160  +0.103  +0.079
clkbuf_2                       +0.268  +0.173  +0.126
none, six clkinv_16 in trunk   +0.051  +0.053  +0.051
2 x clkinv_16                  +0.077  +0.067  +0.059
2 x clkinv_8 (kept)            +0.018  +0.029  +0.031
2 x clkinv_4                   +0.028  +0.033  +0.034
2 x clkinv_2                   +0.134  +0.093  +0.074
=============================  ======  ======  ======

Two clkinv_16 load the multiplexer more than two clkinv_8 and come out
later. On the committed flow the trial layout reads::

    full     ss_100C_1v60  acq mean arrival 2.542 against 2.533 of the reference, +0.009  pass
    full     tt_025C_1v80  acq mean arrival 1.403 against 1.378 of the reference, +0.025  pass
    full     ff_n40C_1v95  acq mean arrival 0.948 against 0.919 of the reference, +0.029  pass

with insertion 2.775 ns and skew 0.404 ns at ss. The sign-off's reading of
this layout was not taken.

Proof on two netlists
---------------------

``make g100-acq-proof`` takes the release 1.2 RTL through the grade's flow
to the trial route of the clock tree stage::

    acq arrival match ss_100C_1v60: 2.522 and 2.502 ns, -0.020 against 0.030  pass
    acq arrival match tt_025C_1v80: 1.450 and 1.442 ns, -0.008 against 0.030  pass
    acq arrival match ff_n40C_1v95: 1.017 and 1.013 ns, -0.004 against 0.030  pass

The comparison failed at a limit of 0.010 ns on the same means (ss
``MISS``, exit 1), and on a file without its fast corner. It runs in CI,
where it passed in 10 min 33 s for the whole ``.ci/run`` on a clean clone
of ccba0ed.

Not checked
-----------

The trial route's tt and ff parasitics are copies of the slow corner's, so
its means at tt and ff are not those of a routed layout. No trim is kept in
the ECO round, and the round was not run on this layout.
