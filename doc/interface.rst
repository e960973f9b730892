Tiree-GWI interface
===================

Tiree-GWI is seen from outside through two valid/ready streams on clk_acq,
four clock inputs, a rate select, two resets and the scan pins. Everything
that the block does is requested by packets on the input stream, and every
result leaves as an image on the output stream.

Ports
-----

=================  =====  ======  =========  ==================================================
Port               Dir    Width   Clock      Function
=================  =====  ======  =========  ==================================================
``clk_hi``         in     1                  full-mode source, 82.5 MHz
``clk_lo``         in     1                  monitor-mode source, 25 MHz
``clk_acq``        in     1                  stream clock, 40 MHz
``scan_clk``       in     1                  scan shift clock, 20 MHz
``rate_sel``       in     1       async      1 selects clk_hi, 0 selects clk_lo
``rst_core_n``     in     1       async      core reset, active low
``rst_acq_n``      in     1       async      stream-side reset, active low
``in_valid``       in     1       clk_acq    input beat valid
``in_ready``       out    1       clk_acq    input beat accepted when both are high
``in_data``        in     64      clk_acq    input beat
``in_last``        in     1       clk_acq    last beat of a packet
``out_valid``      out    1       clk_acq    output beat valid
``out_ready``      in     1       clk_acq    output beat taken when both are high
``out_data``       out    32      clk_acq    output beat
``out_last``       out    1       clk_acq    last beat of an image (the status beat)
``test_mode``      in     1       static     1 in every test mode, 0 in operation
``scan_en``        in     1       scan_clk   1 shifts the scan chains
``scan_in``        in     8       scan_clk   chain inputs
``scan_out``       out    8       scan_clk   chain outputs
=================  =====  ======  =========  ==================================================

A beat is transferred at a rising edge of clk_acq at which valid and ready
are both high. ``in_valid`` may fall, and ``in_data`` and ``in_last`` may
change, before a beat is taken. Only a transfer counts. ``in_valid``, ``in_data``, ``in_last``, ``in_ready``,
``out_valid``, ``out_data`` and ``out_last`` are registered at the pins.
``out_ready`` is not: it enables the output registers in the same cycle, so
that a beat is never repeated or lost whatever the receiver does. A valid
beat on the output is held, with its data, until it is taken. In operation
``test_mode`` and ``scan_en`` are low.

Word formats
------------

A sample is a signed 16-bit two's complement integer. A complex word in a
buffer memory holds the imaginary part in bits 31:16 and the real part in
bits 15:0.

Packets
-------

Every packet starts with a header beat and ends with the beat on which
``in_last`` is high. The header type is ``in_data[63:56]``.

=====  ============  ==============  ================================================
Type   Packet        Beats in all    Header fields
=====  ============  ==============  ================================================
0x00   null          1               none
0x01   trace         129             ``[8]`` first of frame, ``[7:4]`` rx, ``[3:0]`` tx
0x02   register      1               ``[47:40]`` register address, ``[31:0]`` value
0x03   table load    1 + N           ``[1:0]`` table (see below)
=====  ============  ==============  ================================================

Header bits that are not listed are ignored. A trace carries 512 samples in
128 data beats: sample ``4b + i`` of the trace is ``in_data[16i+15:16i]`` of
data beat ``b`` (``i`` from 0 to 3). A table load always writes a whole table
from word 0. Data beat ``b`` carries word ``2b`` in ``in_data[31:0]`` and word
``2b+1`` in ``in_data[63:32]``.

========  =================  =====  =========
Table     Memory             N      Words
========  =================  =====  =========
0         dispersion         256    512
1         path length        216    432
2         twiddle            128    256
========  =================  =====  =========

Table code 3 is not a table, and such a packet is treated as an unknown type.

Packet errors
^^^^^^^^^^^^^

A packet whose ``in_last`` is not on the beat that its header type implies
is dropped. When ``in_last`` comes early, the packet ends at that beat. When
it is missing on the expected last beat, the parser discards every beat up
to and including the next beat with ``in_last``. A header of an unknown type
(0x04 to 0xFF, or a table load of table 3) is handled the same way: the
packet is discarded through its ``in_last``. Each such packet adds one to the
error count. A dropped packet has no effect at all: a register is not
written, a table keeps every old word, and a trace does not enter a frame.

Start-up after a reset
^^^^^^^^^^^^^^^^^^^^^^

After either reset, and at power-on, the parser discards every beat up to
and including the first beat with ``in_last``, without counting it as an
error. The controller therefore sends one null packet after each reset,
before its first real packet. This rule exists because a reset can cut a
packet, and the rest of that packet must never be read as a header.

Configuration registers
-----------------------

========  =================  ======  =======  ============================================
Address   Register           Bits    Reset    Function
========  =================  ======  =======  ============================================
0x00      PAIRS_PER_FRAME    7:0     136      a frame ends once it holds at least this many pairs; 0 sets no count limit
0x01      FWD_SCALE          8:0     0x1FF    bit s halves the outputs of forward FFT stage s
0x02      INV_SCALE          8:0     0x000    bit s halves the outputs of inverse FFT stage s
========  =================  ======  =======  ============================================

PAIRS_PER_FRAME = 0 sets no count limit from release 1.5 on (a write whose
bits 7:0 are all 0, 0x100 included), so that the
controller can sum several captures of one ring position into one image.
Up to release 1.4 a value of 0 acts as 1, and a frame ends after its first
pair.

Value bits above a register's width are ignored, and a write to any other
address changes no register, but ends the open frame like any register
write. The registers are reset by
``rst_core_n`` and cannot be read back. The three tables are held in SRAM,
are not reset, and hold unknown values until loaded. The twiddle table must
be loaded before the first trace, and the dispersion and path-length tables
before the first frame whose image is used.

Table contents
^^^^^^^^^^^^^^

Twiddle word k (0 to 255): real part ``round(32767 cos(2 pi k / 512))``,
imaginary part ``round(-32767 sin(2 pi k / 512))``, in the complex word
format. Other values are accepted and used as given.

Dispersion word k (0 to 511), for output bin k of the warp:

=======  ========  ============================================
Bits     Field     Meaning
=======  ========  ============================================
8:0      source    source bin s
15:9     fraction  f, in units of 1/128
31:16    gain      g, unsigned, in units of 1/16384
=======  ========  ============================================

Path-length table: the one-way length from ring element e to pixel (column
c, row z) is entry ``d * 96 + z``, where ``d = min(|c - e|, 16 - |c - e|)``
(0 to 8). Entry n is the low half (bits 15:0) of word ``n / 2`` when n is
even and the high half when n is odd. An entry is an unsigned length in
samples with 9 integer and 7 fraction bits.

Frames and images
-----------------

A frame starts with an accepted trace whose first-of-frame bit is set. Each
accepted trace of the frame is one transmit-receive pair. The frame ends
when:

- the number of pairs in it reaches PAIRS_PER_FRAME (compared as at least,
  and never when PAIRS_PER_FRAME is 0),
- a configuration packet (register write or table load) is applied, or
- another trace with the first-of-frame bit arrives, which starts the next
  frame.

A trace without the first-of-frame bit that arrives while no frame is open
is discarded and adds one to the error count. So does every trace after a
reset or after a dropped trace, until the next first-of-frame trace. A null
packet changes nothing.

When a frame ends, its image is sent once the last pair of the frame has
been summed. An image is 1,537 beats: 1,536 pixel beats, then a status
beat with ``out_last`` high.

=============  ==================================================================
Beat           ``out_data``
=============  ==================================================================
0 to 1535      accumulator of pixel p, sign-extended from 24 to 32 bits
1536           ``[31:16]`` error count, ``[15]`` SATURATED, ``[14:0]`` pairs summed in this frame
=============  ==================================================================

Pixel p is column ``c = p mod 16`` and row ``z = p / 16`` (row 0 to 95),
so pixels are sent row by row. The error count is the number of dropped
packets and discarded traces since the previous image's frame ended,
saturating at 65,535. Errors are counted in packet order: the count is
taken and cleared by the packet that ends the frame, and errors of later
packets belong to the next frame even when they arrive before the image
is sent. A frame that lost a trace still sends its image, and the status
beat shows the loss. A configuration packet that is dropped for its length
does not end the frame. The pairs summed field counts up to 255 and then
holds at 255, so bits 14 to 8 are 0. Only a frame with no count limit can
hold more than 255 pairs, and its field reads 255 however many it held.

With no count limit a frame stays open while the controller sends nothing,
and its image is sent only when a configuration packet (a write of 0
serves) or the next first-of-frame trace ends it. Every pair of such a frame
adds to the same accumulators, so a long frame reaches the 24-bit limits
sooner, and SATURATED reports each clamp as for any frame.

SATURATED is 1 when at least one accumulator write made for a pair of this
frame was clamped, and 0 otherwise. A write is clamped when the 25-bit sum
of the stored accumulator and the pair's contribution lies below -8,388,608
or above 8,388,607, so that the limit is stored instead of the sum (see
Pair arithmetic). A sum of exactly -8,388,608 or 8,388,607 is not clamped.
Only writes that are made count. A pixel that is out of range for a later
pair is not written and never sets the flag, and the first pair of a frame
writes its own contribution over the old image, so it is never clamped. A
pixel that was clamped at one pair and brought back inside the range by
later pairs still sets the flag, because its value is not the true sum.

The flag belongs to the frame of the pair that made the write, whatever ends
the frame. A frame can end with pairs still in flight (its count reached
PAIRS_PER_FRAME, or a first-of-frame trace arrived before its last pair was
summed) or with every pair summed (a configuration packet, which waits for
all pairs, or a first-of-frame trace that came late). In every case the
flag is complete when the frame's last pair has been summed, and no pair of
the next frame changes it. Releases 1.0 and 1.1 send 0 in bit 15.

Pair arithmetic
^^^^^^^^^^^^^^^

The result of each pair is defined bit for bit in the specification (FFT,
warp, inverse FFT and delay-and-sum), and the reference model computes it.
A pair with ``tx`` not equal to ``rx`` is added twice, for the reciprocal
pair that is not sent. The first pair of a frame writes every pixel, with
zero where its path is out of range, so no pixel keeps the previous frame's
sum. Each accumulator saturates at -8,388,608 and 8,388,607. A later pair
adds its contribution once, doubled where ``tx`` is not equal to ``rx``, so
such a pair clamps only when the doubled contribution takes the sum out of
range.

Throughput
^^^^^^^^^^

With two FFT engines and no stall at either stream, one pair is taken
every 4,800 clk_core cycles or fewer. The input accepts one sample per
clk_core cycle, so ``in_ready`` is low for part of every trace.

Ordering where requests meet
----------------------------

============================================  ==================================================================
Requests                                      Outcome
============================================  ==================================================================
configuration packet against pairs in flight  the packet waits at the parser until every accepted pair has been summed, then applies; it ends the open frame
table load against the table's readers        no pair is in flight while a table is written, so every pair uses one set of tables
table load cut short or with a wrong length   the table keeps every old word (the load is staged and copied only after a correct ``in_last``)
first pair of a frame against image readout   the first pair's writes trail the readout address, so the old image is read before it is overwritten
two images                                    sent in frame order, each complete, never interleaved
register write against a frame                an applied register write ends the frame, so a frame uses one configuration
write of 0 to PAIRS_PER_FRAME in mid-frame    any value with bits 7:0 at 0 waits until every accepted pair has been summed, ends the open frame with its own count, and applies; the next frame has no count limit
write of a nonzero PAIRS_PER_FRAME after 0    as any register write: it ends the open frame without a limit, whose field reads at most 255, and the next frame closes at the new value
pair count of a frame without a limit         the count holds at 255 from the 255th pair on; the frame still ends only by a first-of-frame trace, a configuration packet or ``rst_core_n``
long frame against SATURATED                  every clamp of any pair of the frame sets the flag, as for a short frame; the flag and the count are taken together when the readout starts
clamped write against the end of its frame    the clamp counts in the frame of its pair, even when the next frame has begun; that frame's status beat is sent only after its last pair is summed
configuration packet against ``rst_acq_n``    a register write already made, or a table load whose ``in_last`` the core has taken, takes effect and ends the open frame (from release 1.6; see Resets); any other is lost, and the frame stays open with the old configuration
``rst_core_n`` alone                          see Resets below
``rst_acq_n`` alone                           see Resets below
rate change against traffic                   no beat is lost or repeated; processing pauses during the hand-over
============================================  ==================================================================

Resets
------

Both resets are asynchronous, active low, and must be held low for at
least 400 ns (10 clk_lo periods). A reset may be asserted again at any time
after its release, and each assertion is held for 400 ns. Within 3 rising edges of clk_acq after
either reset is asserted, ``in_ready`` and ``out_valid`` are low. They
change only on clk_acq edges, and stay low while either reset is held.
Beats accepted on the input in that window are discarded.

============  ==========================================================================================
Reset         Effect
============  ==========================================================================================
rst_core_n    Resets the core: registers to their reset values, all pairs in flight and the open frame
              are lost, a readout in progress stops, the error count and SATURATED clear. Both clock-crossing FIFOs
              are emptied. The tables and the image memories keep their contents. clk_core restarts
              from clk_lo and then follows ``rate_sel``.
rst_acq_n     Resets the stream side: both clock-crossing FIFOs are emptied, the packet being received
              is lost, a readout in progress stops and its remaining beats are lost. Pairs whose
              trace the core has taken whole, and the open frame, continue and keep their SATURATED
              flag. The registers keep their values. A register write not yet made, or a table
              load whose ``in_last`` the core has not taken, is lost, so the controller sends it
              again. A table load whose ``in_last`` the core has taken is copied, and a packet ends
              the open frame when it takes effect, as usual.
both          As ``rst_core_n``.
============  ==========================================================================================

A table load whose ``in_last`` has arrived is copied from its staging
buffer to the table in 512 cycles or fewer. ``rst_acq_n`` does not stop the
copy, but ``rst_core_n`` does, and that table is then partly written and
must be loaded again.

A configuration packet takes effect when its register is written or its
table copy ends. From release 1.6 such a packet ends the open frame even
when the flush of ``rst_acq_n`` reaches the core in the cycle after the
register write, or at any time during a table copy, including a copy that
ends while the reset is held. Up to release 1.5 it can leave the frame open
in those cases, until a first-of-frame trace, a later configuration packet
or the count ends it, with the new configuration already in use.

The flush that ``rst_acq_n`` sends into the core arrives up to 3 clk_core
cycles after the reset is asserted, or up to 320 ns in monitor mode during a
rate change. A trace whose last beat the core takes before the flush
arrives is a pair of its frame, and one still in the input FIFO is lost. A
readout that starts in that window is cut, and that image is lost whole
with its status beat and SATURATED flag. The start of a readout is not seen
at the ports. When no beat of the previous image is waiting and
``out_ready`` is high, the image's first beat is on ``out_valid`` within 9
clk_core cycles plus 5 clk_acq cycles of the start of the clk_core cycle in
which its readout starts. Such an image can therefore be lost whole only if
its first beat would have come within that delay plus the flush delay
after ``rst_acq_n`` is asserted. An image whose readout has begun, and
whose first beat waits behind beats of the previous image or is not taken,
is lost whole whenever none of its beats has been transferred before the
reset. A readout begins only when at most 9 beats of the previous image
remain to be transferred: the 8 words of the output FIFO and the port
register. Which of these happens depends on where the reset falls in that
window, so either outcome is correct, and the pairs field of the next
status beat shows which pairs were summed.

After either reset the parser waits for the first ``in_last`` (see Start-up
after a reset), and traces are discarded until the next first-of-frame
trace. An image cut short by a reset has no status beat, and the controller
discards it. ``in_ready`` rises again at most 8 clk_acq cycles plus 8
clk_core cycles after the later reset is released. After ``rst_core_n`` is
released it stays low for at least 100 ns, because it waits until the core
is out of reset (three clk_lo edges, since clk_core restarts from clk_lo)
and that is seen through a synchronizer on clk_acq.

Rate changes
------------

``rate_sel`` is asynchronous. After it changes, clk_core stops for at most
about 150 ns and then runs from the newly selected source; the change is
complete within 200 ns (5 clk_lo periods). No phase of clk_core is shorter
than a clk_hi phase (6.06 ns). ``rate_sel`` must stay stable for 200 ns
after each change; a sooner reversal still gives no short phase, but the
change may take longer. clk_hi must run from before ``rate_sel`` rises
until 200 ns after it falls. Traffic continues across a change at the
new rate.

Test mode
---------

With ``test_mode`` high, scan_clk clocks every register, the internal
resets are held released, and the clock gates are enabled by ``scan_en``.
Eight chains run from ``scan_in[i]`` to ``scan_out[i]``: seven on the
clk_core tree and one on the clk_acq tree. The registers of the clk_core
multiplexer are on no chain. In operation ``scan_out`` carries no meaning.

The 100 MHz grade
-----------------

Release 1.3 (level ``tiree_gwi_100``) has the ports, packets, registers,
images and reset rules above, and every image it sends for a given stream
equals that of release 1.2. Only clk_hi differs: it runs at 100 MHz
(10.0 ns), so clk_core runs at 100 MHz in full mode and its narrowest phase
in a rate change is 5.0 ns. The rate-change rules hold as written: the
change completes within 200 ns, ``rate_sel`` stays stable for 200 ns after
each change, and clk_hi runs from before ``rate_sel`` rises until 200 ns
after it falls. The core leaves reset one clk_core cycle later than in
release 1.2, within the bounds that Resets gives, and in monitor mode an
image takes longer to stream out (3,351 clk_acq cycles instead of 2,731
on the bench's monitor case with ``out_ready`` held high), because the
output FIFO is refilled more slowly.
