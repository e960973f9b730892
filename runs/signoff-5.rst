signoff-5
=========

``make signoff`` on commit bd7c86b, the first with the clock gates of
power-rtl-3, ended **SIGNOFF FAIL** with 28 checks passed. The rtl check
could not read the RTL::

    ERROR rtl          0 of 1 items passed
      error run: read_slang: these cells are in no Liberty file and no
      [[macro]]: $mem_v2

The FIFO words, each on its own gated clock, were an unpacked array, which
the reader takes as a memory with eight write clocks. They are now a packed
array of the same registers (b6a14ae), and the rtl check passed on this
run's final netlist with the changed RTL.

Own checks on this layout: the idle-to-load ratio is 10.7 % at the typical
corner (11.5 % at ss), within 15 %; clk_core insertion at ss is 4.170 ns,
with 0.347 ns skew, against 3.5 and 0.6 ns; clk_acq 2.562 and 0.142 ns. The
reset, rate-change and scan shift checks passed. The mutation check
caught 86.7 % of all mutants and 70.0 % in control logic, just at the
bars of 85 and 70 %. Four survivors are new with the clock gates.
