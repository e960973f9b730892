place-rtl-1
===========

The first placement of the synthesized RTL (13,034 cells, 3,507 registers)
stopped at the floorplan:

::

   floorplan: cells 188035 um2, macros 2751559 um2, die 3184.58 x 2124.32 um, core 3164.34 x 2102.56 um
   Error: floorplan.tcl, 74 floorplan: trunk channel of 61.9 um is narrower than a channel

The cell area is about 0.19 mm2, against the 0.5 mm2 that the
specification estimates, so the 45% core is only 3,164 um wide. Row 3 needs
the stream band, four macros (2,732.4 um), three channels and the east
margin in that width. With 80 um channels and a 60 um east margin only
61.9 um was left for the trunk channel, which must be the widest.

The fix keeps the utilization and narrows the margins that had room to
spare. Channels went to 64 um, still above the 60 um minimum, and the east
margin to 50 um, which leaves 40 um of rows beside the east macros. The
trunk channel then came out at 103.9 um. The die was also made exactly 3:2
(3,184.58 x 2,124.32 um), where the first version had kept the core at 3:2
and added equal margins, for a die aspect of 1.493. Run place-rtl-2
passed with these settings.

=================  =============  =============
Setting            place-rtl-1    place-rtl-2
=================  =============  =============
channel            80 um          64 um
east margin        60 um          50 um
trunk channel      61.9 um        103.9 um
result             stopped        placed, WNS +0.194 ns
=================  =============  =============
