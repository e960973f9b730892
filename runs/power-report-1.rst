power-report-1
==============

This run makes the figures of the Tiree-GWI power report, with
``make power-doc POWER_STAGE=10_eco POWER_RUN=power-report-1`` on commit
a62ed25 with a clean work tree, 2 threads on cores 10 and 11. The command
ran both power runs of the testbench again, the analysis and the tables in
3 minutes 39 seconds, and wrote ``doc/power_figures.rst``. At the typical
corner the standard cells take 2.860 mW at idle and 27.356 mW under load,
so idle is 10.5 % of load (10.4541 % in the figures file), within the
15 % limit. The slow corner gives 11.2 %.

The layout is the routed layout after the ECO round (stage 10_eco). It was
not rebuilt in this checkout. Its netlist, DEF and three SPEF files were
copied from a build of commit 876af22 on the same machine. Every source
file that the stage hashes of that build list, from synthesis to the ECO
round, matches this checkout. The commits after 876af22 change only the
power scripts and tests, the power make include and documents. The layout
has 23,788 standard cells and 10 macros, as the layout of signoff-7 has.

::

    idle: bench passed in 3 s, window 45183 to 245183 ns
    workload: bench passed in 2 s, window 105158 to 609333 ns
    idle   ... activity on 100.00 % of 79298 pins, 27 s
    load   ... activity on 100.00 % of 79298 pins, 133 s
    tt_025C_1v80   idle    2.860 mW   2.857 mW   0.000 mW   0.003 mW   0.169 mW
    tt_025C_1v80   load   27.356 mW  17.678 mW   1.763 mW   7.915 mW  16.075 mW
    power ratio: idle is 11.2 % of load at ss_100C_1v60, for information
    power ratio: idle is 10.5 % of load at tt_025C_1v80, within 15.0 %
    power tables: doc/power_figures.rst from .../build/power/power_figures.txt

Changes
-------

``scripts/power_ratio.tcl`` gave only the ratio, the analysis groups and
the power by instance prefix. It now writes every figure that the report
quotes to ``build/power/power_figures.txt``, one line each, and
``scripts/power_tables.py`` writes the report's tables from that file.
Two faults of the timer were met on the way. After a change of activity it
gave power for the first corner reported and zero for every instance at the
next, so the script makes the change again before each corner and checks
the registers' leakage against the first analysis. On an activity file that
leaves out 65 % of the pins the timer was killed by SIGSEGV, which the
script did not see before and now reports. The timer's clock group also
holds the multiplexer's clk_lo gate, whose output full mode holds at zero,
so the clock network is taken as every cell whose outputs carry a clock and
every clock gate. The sum over the instances differs from the report's
total by 0.0013 % at the slow corner under load (38.54248 against
38.54199 mW), so the sums are checked within 0.01 %.

Results
-------

=======================================  ====================  ====================
Figure                                   signoff-7             This run
=======================================  ====================  ====================
Idle / load, standard cells, tt          10.5 %                10.5 %
Idle / load, standard cells, ss                                11.2 %
Standard cells, idle / load, tt                                2.860 / 27.356 mW
Clock network, idle / load, tt                                 2.857 / 17.678 mW
Register clock pins (estimate), tt                             0.595 / 5.289 mW
SRAM macros by their views, tt                                 0.169 / 16.075 mW
VDD, idle / load, tt                                           3.029 / 43.431 mW
Sign-off power check, load               94.739 mW             94.739 mW
Sign-off static IR drop, VDD / VSS       0.04 %                0.040 % / 0.037 %
=======================================  ====================  ====================

signoff-7 printed only the ratio of the power figures of this script. The
sign-off rows of this run come from ``signoff run signoff/tiree_gwi.toml -D
stage=10_eco --only power,ir`` on the same layout, on cores 10 and 11,
which ended SIGNOFF PARTIAL with both checks passed::

    PASS  power        6 of 6 items passed, 118 s
            note: the power of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 229 s
            note: static, with ideal supplies: VDD over its 77 pin shapes on met5; VSS over its 77 pin shapes on met5

Its report gives 66.142 mW for the macros, which is their views' 16.142 mW
and the budget of 5 mW for each of the ten, and 28.597 mW for the standard
cells (clock 12.779, sequential 7.042, combinational 8.777 mW). The
sign-off reads activity of its own simulation, on 79,078 pins, so its
standard-cell figure is 1.24 mW above that of this run. The report's
figure for the static IR check, counted on this run's power, is 93.431 mW.

Checks
------

- ``make power-bad-input`` on commit a62ed25: both thinned copies of the
  idle activity were refused with exit status 2 and no figures file.

  ::

      power ratio: idle: activity on 94.51 % of the pins, under 95.0 %
      power ratio: not measured
      bad input no_das: refused with exit status 2
      power ratio: idle: the analysis was killed by SIGSEGV
      power ratio: idle: activity on 35.02 % of the pins, under 95.0 %
      power ratio: not measured
      bad input no_units: refused with exit status 2

- The analysis run by hand with the idle activity as the load gave
  ``power ratio: idle is 100.0 % of load at tt_025C_1v80, over 15.0 %``
  with exit status 1, and wrote its figures.
- ``scripts/power_tables.py`` exited with status 1 and wrote nothing on a
  figures file without the load's tap line (``power tables: 0 figures for
  ... 'part': 'taps'``), on one with a zero combinational power (``... is
  0.0, not a power``) and on a missing file. ``make power-doc`` without
  ``POWER_RUN`` stopped before the measurement.
- The report was read with docutils 0.19, which gave no warning, and every
  substitution was resolved.

Not run or not checked
----------------------

- The layout was copied, not rebuilt, and the full sign-off was not run.
  The sign-off ran only its power and ir checks.
- Monitor and shift mode, the fast corner and glitch power were not
  measured. The slow corner reuses the typical activity.
- The register clock-pin figure is an estimate and was not compared with a
  figure worked out from the Liberty tables.
- The 186 registers clocked at idle were not checked against the
  specification's list of registers that stay clocked.
- Every macro figure and the rail totals rest on the typical-only SRAM
  views.
- Dynamic IR drop and current density were not checked.
