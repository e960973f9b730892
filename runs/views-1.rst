views-1
=======

``make views`` on commit e7167cd with ``PNR_CPUS=8-9 PNR_THREADS=2`` took
2 min 42 s and passed every check, followed by ``make integration-tables``.
The 10_eco layout and the reports that the tables read (clock report, power
ratio, sign-off report) came from a ``make signoff`` build of the same
inputs, every stage's input hash equal to those of this commit. That run
ended SIGNOFF PASS, and ``make signoff`` exited with an error on the
clk_core insertion miss of the own clock report, as in signoff-7.

Cause and fix
-------------

The SDC handed over was a copy of ``constraints/<mode>.sdc``, which sources
``/opt/signoff/sdc.tcl`` and counts the port delays through its procedure
``at_mean_arrival``. ``scripts/write_sdc.tcl`` now writes each mode's
constraints at each corner with the port delays as numbers. Timed in ``sta``,
a port delay on a generated clock first came out 0.884 ns off on 9_final
at ss_100C_1v60 (``scan_in[0]`` setup 3.965 ns against 4.848 ns), because the
timer adds clk_core's arrival at its own source pin to every port delay on
it. The writer now takes that arrival back out.

The abstract obstructed met5 over the whole die, which covered all 154
supply pin shapes that the chip must join on met5. ``make views`` now drops
the met5 obstruction, where the DEF holds the supply straps and nothing
else. The GDS, the Liberty views and the SDC had no check.

==========  ===========================================  ==============================================================
View        Before                                       After
==========  ===========================================  ==============================================================
SDC         ``constraints/<mode>.sdc`` copied, which     ``tiree_gwi_<mode>_<corner>.sdc``, standing alone; timing equal
            needs the sign-off installation              to the project's SDC in every mode at every corner
abstract    met5 obstructed over the supply pins         met5 open; LEF equal to the DEF in every pin
Liberty     made from ``constraints/full.sdc``, read     made from the written full-mode SDC; pins equal to the LEF,
            before the parasitics; not checked           read by ``sta`` without a message
GDS         copied, not checked                          every SRAM cell equal to the kit's layout and placed as in
                                                         the DEF
==========  ===========================================  ==============================================================

::

    SDC check full/ss_100C_1v60: read clean; the timer's 400 lines of constraints equal the project's,
        port delay values aside; worst setup 0.9981 ns, worst hold 0.5274 ns and the slack of all 127
        ports equal the project's within 0.0002 ns
    SDC check shift/ff_n40C_1v95: read clean; the timer's 396 lines of constraints equal the project's,
        port delay values aside; worst setup 5.1352 ns, worst hold 0.1668 ns and the slack of all 127
        ports equal the project's within 0.0002 ns
    LEF check passed: 127 signal pins and 154 supply shapes on met5 as in the DEF, core covered on
        met1, met2, met3, met4, 154 supply wires and no other on met5
    Liberty check build/views/tiree_gwi_ss_100C_1v60.lib: read by the timer without a message
        (pins 131); 127 pins and 4 buses as in the LEF, 257 timing groups
    GDS check: 1 x sky130_sram_1kbyte_1rw1r_32x256_8, 9 x sky130_sram_2kbyte_1rw1r_32x512_8 merged
        with the kit's layouts, every cell of their trees with the kit's shapes and instances, and
        placed as in the DEF

The other seven SDC lines and the other two Liberty lines read alike. The
slacks of all nine sessions are in the integration notes (Figures, Timing
with the written SDC).

Seen to fail
------------

Each check was run on broken copies of its input, made outside the
repository, and failed on each.

==================================  ===============================================  ==========================================================
Check                               Broken input                                     Result
==================================  ===============================================  ==========================================================
``scripts/check_lef.py``            the abstract as written, met5 obstructed         exit 1, obstruction on met5 covers supply pins VDD and VSS
``scripts/check_lef.py``            ``in_valid`` moved up by 0.46 um                 exit 1, pin in_valid: shapes differ
``scripts/check_lef.py``            met2 obstruction removed                         exit 1, obstruction on met2 does not cover the core
``scripts/check_lef.py``            ``scan_out[3]`` given as an input                exit 1, direction INPUT in the LEF, OUTPUT in the DEF
``scripts/check_views.py sdc``      ``-max`` input delay of the stream inputs        exit 1, 67 differences in port slack
                                    0.5 ns larger
``scripts/check_views.py sdc``      clk_acq to clk_core ``set_max_delay`` removed    exit 1, the exception missing, worst setup -2.5995 ns
``scripts/check_views.py sdc``      ``set_false_path -hold`` clk_core to clk_acq     exit 1, the exception missing; no slack changed
                                    removed
``scripts/check_views.py sdc``      ``set_max_transition`` removed                   exit 1, the limit missing; no slack changed
``scripts/check_views.py sdc``      a misspelt command                               exit 1, invalid command name, session stopped while reading
``scripts/write_sdc.tcl``           a ``foreach`` loop of ``set_load`` added to a    exit 1, 'foreach' is neither a constraint nor a variable
                                    copy of ``constraints/environment.tcl``
``scripts/check_views.py liberty``  ``in_data[5]`` removed from the bus              exit 1, LEF pin missing, bus holds 63 of 64 members
``scripts/check_views.py liberty``  ``in_ready`` given as an input                   exit 1, OUTPUT in the LEF, input in the Liberty
``scripts/check_views.py gds``      ``u_twiddle``'s macro instance removed           exit 1, 0 instances in the GDS, 1 in the DEF
``scripts/check_views.py gds``      one shape removed from the 2-kbyte macro's cell  exit 1, differs from the kit's layout in 1 cell
``make integration-tables``         power report without its load line at            exit 2, no load line at tt_025C_1v80, nothing written
                                    tt_025C_1v80
``make integration-tables``         clock report without clk_acq in monitor mode     exit 2, no clk_acq figure in monitor mode at ff_n40C_1v95
                                    at ff_n40C_1v95
==================================  ===============================================  ==========================================================

Two of the SDC faults changed no slack at all and were caught only by
comparing the timer's own SDC of the two sessions, which was added for
that reason.

Findings and limits
-------------------

- The flow's GDS merge reads the two SRAM layouts into one library, and
  the ten cells that both share hold each of their shapes twice (2,230
  shapes in all). The geometry is the kit's. A shape removed from one of
  those cells leaves the check passing, because its copy remains; the count
  in the check's note falls by one. The merge itself (``flow/gds.py``) is
  unchanged here.
- The written SDC is right at its own corner only. With the parasitics read
  after the SDC, as ``flow/finish.tcl`` and the former ``flow/views.tcl``
  do, the reference register can differ (on 9_final, ``storage[130]``
  against ``storage[187]`` of ``u_input.u_fifo``), so the written SDC equals
  the project's SDC as read with the parasitics first.
- The slacks come from the flow's parasitics. Sign-off extracts its own, so
  its slacks differ (hold in full mode: 0.119 ns here at ff_n40C_1v95,
  0.105 ns in signoff-7).
- The Liberty views model full mode only. Their arc values were not compared
  with flat timing of the netlist, and the model writer leaves out the
  exceptions with ``-to``.
- The abstract's obstruction on met2 and met3 covers the signal pin shapes.
  No chip router was run against the abstract.
- The clock report has no shift mode. Its path is
  ``build/pnr/reports/<stage>.clocks.rpt`` and can be given to
  ``make integration-tables`` as ``INTEGRATION_CLOCK_REPORT``.
