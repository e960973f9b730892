Tiree-GWI specification
=======================

Tiree-GWI is the imaging engine of a guided-wave pipe and plate screening
instrument. It takes full-matrix-capture traces from the acquisition
controller one transmit-receive pair at a time, compensates each trace for
dispersion in the wavenumber domain, and adds it by delay-and-sum into a
16 x 96 unrolled-wall image, which is streamed back to the controller at the
end of each frame. It is one flat level, ``tiree_gwi``, in sky130
(sky130_fd_sc_hd cells and ten OpenRAM SRAM macros), closed in the modes
full, monitor and shift on one layout. What is seen at the ports is given in
the interface document (Tiree-GWI interface); this document gives the
arithmetic, the structure and the physical plan.

Data flow
---------

A full capture is 136 pairs (tx <= rx over 16 ring elements, by
reciprocity). A frame may hold any tx and rx, in any order and repeated. A
trace is 512 real samples. Every pair passes through the
units below in order.

=================  ===============  ==============================================================  ===================
Unit               Instance         Work per pair                                                   clk_core cycles
=================  ===============  ==============================================================  ===================
Stream input       ``u_input``      clock-crossing FIFO, parser, registers, table loader; writes    512
                                    the trace into a free forward buffer in bit-reversed order
Forward FFT        ``u_fft_fwd``    512-point radix-2 decimation in time, in place                  4,608 plus latency
Wavenumber warp    ``u_warp``       one output bin per cycle, from the dispersion table             512 plus latency
Inverse FFT        ``u_fft_inv``    the same engine with conjugate twiddles                         4,608 plus latency
Delay-and-sum      ``u_das``        one pixel per cycle, read-modify-write of the accumulator       1,536 plus latency
Image output       ``u_output``     reads 1,536 accumulators and sends them with a status beat      1,537 clk_acq beats
Sequencer          ``u_sequencer``  buffer ownership, frame tracking, unit starts, clock-gate
                                    enables
Clocks and resets  ``u_clocks``     clk_core multiplexer, test clock multiplexers, reset
                                    synchronizers and flush requests
=================  ===============  ==============================================================  ===================

The forward and inverse engines run at the same time on different pairs,
so the pair interval in steady state is one FFT pass: 9 stages of 256
butterflies at one butterfly every two cycles, 4,608 cycles, plus the
pipeline latency of about 12 cycles, which is well inside the 4,800-cycle
budget (652,800 cycles for a 136-pair frame). No stall is needed between
stages, because an address that stage s+1 reads was written by stage s at
least 128 butterflies earlier, which is far more than the pipeline depth.

The warp of pair k runs once the forward transform of pair k ends, while the
forward engine starts pair k+1 on the other forward buffer. The input fills
the freed forward buffer after the warp, in 512 cycles, which leaves more
than 3,700 cycles before the forward engine needs it. The delay-and-sum of
pair k reads one inverse buffer while the inverse engine works on pair k+1
in the other.

The parameter ``FFT_ENGINES`` (default 2) sets the number of FFT engines.
With 1, ``u_fft_fwd`` performs both transforms in turn and a pair takes about
9,800 cycles.

Buffer ownership
^^^^^^^^^^^^^^^^

Each of the four trace buffers belongs to one unit at a time, and the
sequencer passes it on in this order:

- forward buffer: free, filled by the input, forward FFT, warp read, free;
- inverse buffer: free, warp write, inverse FFT, delay-and-sum read, free.

Buffers are used in turn (0, 1, 0, ...), so pairs stay in order through
the whole pipeline. Each pair carries tx, rx and its first-of-frame bit
with its buffer. A configuration packet is applied only when all four
buffers are free; a table load then uses forward buffer 0 to stage its
data.

Memories
--------

Every macro is 1RW+1R. An access is requested in one cycle and its data is
captured in a register at the macro's dout pins at the next rising edge, so
read data is available to the logic two cycles after the address
(the macro samples the address at the first edge and gives data after the
falling edge).

=====================  ======================================  ==========================================  ==========================================
Instance               Macro                                   Port 0 (RW)                                 Port 1 (R)
=====================  ======================================  ==========================================  ==========================================
``u_fwd_buf0``, ``1``  sky130_sram_2kbyte_1rw1r_32x512_8        input writes, FFT writes, warp reads s+1    FFT reads, warp reads s, staged copy
``u_disp_table``       sky130_sram_2kbyte_1rw1r_32x512_8        table load                                  warp reads
``u_inv_buf0``, ``1``  sky130_sram_2kbyte_1rw1r_32x512_8        warp writes, FFT writes, DAS reads i         FFT reads, DAS reads i+1
``u_path_table``       sky130_sram_2kbyte_1rw1r_32x512_8        table load, DAS reads (tx)                  DAS reads (rx)
``u_image0`` to ``2``  sky130_sram_2kbyte_1rw1r_32x512_8        DAS writes                                  DAS reads, image readout
``u_twiddle``          sky130_sram_1kbyte_1rw1r_32x256_8        table load, forward FFT reads               inverse FFT reads
=====================  ======================================  ==========================================  ==========================================

A unit never reads an address on one port in the cycle in which the other
port writes it. Pixel p is word ``p mod 512`` of image memory ``p / 512``.
An accumulator word holds its 24-bit value sign-extended to 32 bits. Each
macro's two clock pins are gated with the enables of their ports.

Arithmetic
----------

All values are two's complement. ``>>>`` is an arithmetic shift right,
``sat16`` clamps to -32,768 and 32,767, ``sat24`` to -8,388,608 and
8,388,607, and ``bitrev9`` reverses the nine bits of an index.

Input
^^^^^

Sample n of a trace (0 to 511) is written as the word
``{16'h0000, sample}`` at address ``bitrev9(n)`` of the forward buffer.

FFT
^^^

The engine is radix-2 decimation in time, in place, with bit-reversed input
and natural-order output. Stage s (0 to 8) has butterflies i = 0 to 255,
issued in that order. With ``h = 2^s`` and ``j = i mod h``:

- addresses ``a = (i / h) * 2h + j`` and ``b = a + h``;
- twiddle ``W = T[j * 2^(8-s)]``, conjugated (imaginary part negated) in
  the inverse engine;
- ``A = X[a]``, ``B = X[b]``.

The butterfly, on 16-bit parts with ``sc`` the stage's scale bit:

::

   pr = B.re * W.re - B.im * W.im
   pi = B.re * W.im + B.im * W.re
   tr = (pr + 2^14) >>> 15
   ti = (pi + 2^14) >>> 15
   xr = A.re + tr      yr = A.re - tr
   xi = A.im + ti      yi = A.im - ti
   if sc: each of xr, xi, yr, yi becomes (v + 1) >>> 1
   X[a] = (sat16(xr), sat16(xi))
   X[b] = (sat16(yr), sat16(yi))

The forward engine uses FWD_SCALE and the inverse engine INV_SCALE. With
the reset values the forward transform is scaled by 1/512 and cannot
overflow, and the inverse is unscaled, so a unit gain returns the input
apart from rounding. The round-half-up steps leave a bias of about half a
unit in every forward bin, which returns as about +256 at sample 0, with
a short tail over the next 15 samples and about 13 units RMS elsewhere.
With the path-length table of the tables document (Tiree-GWI tables) the
delay-and-sum never reads below sample 62, so the images do not see
it.

Warp
^^^^

For output bin k (0 to 511), with dispersion word D[k] giving s, f and g:

::

   P = X[s]            Q = X[(s + 1) mod 512]
   ur = (128 - f) * P.re + f * Q.re
   ui = (128 - f) * P.im + f * Q.im
   vr = (ur + 64) >>> 7
   vi = (ui + 64) >>> 7
   Y[bitrev9(k)] = (sat16((vr * g + 2^13) >>> 14), sat16((vi * g + 2^13) >>> 14))

X is the forward buffer after the forward FFT and Y the inverse buffer.
The output is bit-reversed so that the inverse FFT gives natural order.

Delay-and-sum
^^^^^^^^^^^^^

y is the inverse buffer after the inverse FFT. For pixel p (0 to 1535),
with c = p mod 16 and z = p / 16:

::

   dt = min(|c - tx|, 16 - |c - tx|)      dr = min(|c - rx|, 16 - |c - rx|)
   L  = P[dt * 96 + z] + P[dr * 96 + z]   (17 bits, 7 fraction bits)
   i  = L >> 7                             f = L mod 128
   if i >= 511:  v = 0, out of range
   else:         v = ((128 - f) * y[i].re + f * y[i+1].re + 64) >>> 7
   w  = 2 if tx != rx else 1
   first pair:   acc[p] = w * v            (zero when out of range)
   other pairs:  if in range:  t = acc[p] + w * v        (25 bits)
                               acc[p] = sat24(t)
                               clamped when t < -2^23 or t > 2^23 - 1

v lies within 16 bits, because it interpolates between two 16-bit values.
A later pair writes no pixel that is out of range for it, and a first pair
never clamps, since its contribution is at most 65,536 in size.

Saturation flag
^^^^^^^^^^^^^^^

From release 1.2 the status beat carries SATURATED in bit 15 (Tiree-GWI
interface, Frames and images). The delay-and-sum raises ``clamp`` for one
cycle with each accumulator write whose sum ``t`` was clamped, qualified
exactly as the write enable is. A first pair takes the stored value as 0
without reading it, so its ``t`` is its own contribution and never clamps,
even over an image that the readout has not yet sent. The sequencer holds one flag,
``frame_saturated``, which ``clamp`` sets. When the readout of the oldest
closed frame starts (``output_go``), the flag is taken into the status word
with that frame's error and pair counts, and cleared in the same cycle.

This gives every clamp to the frame of its pair, whatever ended the frame.
Pairs are summed in order. A frame's readout starts only once its last pair
has been summed, and the next frame's first pair starts its delay-and-sum
only after that readout has started, so at ``output_go`` the flag holds
the clamps of exactly the pairs of the frame being read out. ``clamp`` is
high in the cycle of its write, so the last clamp of a pair comes ahead of
the pair's ``done`` and of the count that makes the frame ready.

``clamp`` is a register of the delay-and-sum behind the unit's gate
``u_cg_das``, and ``frame_saturated`` is one of the sequencer's flags on the
ungated clk_core, like the other flags of the sequencer that stay clocked at
idle (see Clock gates). The status bit itself is taken by the existing
gates ``u_sequencer.u_cg_status`` and ``u_output.u_readout.u_cg_status``.

``rst_core_n`` clears the flag with the frame. ``rst_acq_n`` leaves it, because
the open frame and the pairs in flight continue. A readout that
``rst_acq_n`` cuts short has already taken and cleared the flag, and its
image has no status beat. Releases 1.0 and 1.1 hold bit 15 of the status
word at 0.

Reference model
^^^^^^^^^^^^^^^

``model/tiree_model.py`` computes all of the above bit for bit, for a whole
frame, and writes the bench's stimulus and expected images.

Clocks
------

============  ===========  =============================  =====================  =============================================
Clock         Source pin   Period                         Setup / hold margin    Domain
============  ===========  =============================  =====================  =============================================
clk_hi        clk_hi       12.12 ns                       0.364 / 0.05 ns        the multiplexer's full side
clk_lo        clk_lo       40 ns                          1.2 / 0.05 ns          the multiplexer's monitor side
clk_core      multiplexer  12.12 ns full, 40 ns monitor   as its source          everything but the acquisition side
clk_acq       clk_acq      25 ns                          0.75 / 0.05 ns         stream pins and the FIFOs' acquisition side
scan_clk      scan_clk     50 ns                          1.5 / 0.05 ns          every scan register in shift
============  ===========  =============================  =====================  =============================================

All sources are asynchronous to each other.

clk_core multiplexer
^^^^^^^^^^^^^^^^^^^^

clk_core is the OR of clk_hi and clk_lo, each gated by its own enable
register, and of scan_clk gated by ``test_mode``. Each enable register loads
on the falling edge of its clock, so in operation it changes only while that
clock is low, and a plain NAND gate passes whole phases without a latch. The gates
are three NAND cells, ``u_gate_hi`` and ``u_gate_lo`` (nand3b, with
``test_mode`` on the inverted input) and ``u_gate_test`` (nand2), and a
nand3 ``u_select`` combines them into clk_core. The clock pins drive the two
gates with no buffer between, so that only two stages stand between the pins
and the root of the clk_core tree.

The right to drive clk_core is a token that is held by
exactly one side. Each side has, in its own clock domain:

- a two-register synchronizer for ``rate_sel``;
- a two-register synchronizer for the other side's token bit;
- a token bit, which it toggles to pass the token on;
- an enable register, set while it holds the token and ``rate_sel`` selects
  it.

The monitor side holds the token when the two token bits are equal, the
full side when they differ. A side that holds the token but is no longer
selected first clears its enable; at the next rising edge of its clock,
with its gate already shut, it toggles its token bit. The other side sees
the new token bit through its synchronizer and then, if selected, opens its
gate. If it is not selected, because ``rate_sel`` has turned back, it passes
the token straight back. So the two gates are never open together, and a
reversal of ``rate_sel`` at any time gives no short phase. After
``rst_core_n`` the monitor side holds the token, and its gate is open
while the reset is held, so clk_core runs from clk_lo during reset.

A reset clears the full side's token and synchronizers at once, so its
enable falls at the next falling edge of clk_hi and the phase in progress
ends whole. The monitor side's enable is set at the next falling edge of
clk_lo, so in full mode the first clk_lo phase starts at least 20 ns after
the assertion and at least 7.9 ns after the last clk_hi phase ends. Two
falling edges of clk_lo after the assertion, a register of the monitor side
also clears the full side's enable asynchronously. A running clk_hi has
cleared it by then, so this clear matters only for a clk_hi that is stopped
high, for example at power-on, and it ends that long phase.

A change from full to monitor takes two clk_hi cycles to see ``rate_sel``,
one to shut the gate and pass the token, two clk_lo cycles to see the
token and half a clk_lo cycle to open the gate. A synchronizer can take one
more cycle of its clock when its input changes close to the clock edge, so
either direction takes at most about 160 ns, within 200 ns (5 clk_lo
periods). The last phase before the change and the first after it are
whole phases of their sources, so at the source edges no phase of clk_core
is shorter than 6.06 ns. The two NAND stages lengthen the high phase at the
root of the tree by about 0.17 ns at the slow corner. clk_core has no
half-cycle paths, and the enable's gating check is a half-cycle check
against clk_hi, which is assumed to have a 50% duty cycle. ``rate_sel`` must be held for 200 ns after a change, and clk_hi must
run from before ``rate_sel`` rises until 200 ns after it falls, because the
full side cannot pass the token on without its clock.

The multiplexer's registers make the functional clock, so they are on no
scan chain, and their reset synchronizers ignore ``test_mode``. In test both
functional gates are shut whatever those registers hold. ``test_mode`` shuts
both functional gates and opens the scan_clk gate, and a test multiplexer
does the same for clk_acq. ``test_mode`` is static in operation and must be
free of glitches. It may change only while scan_clk is low, and either with
clk_hi and clk_lo stopped low or with the loss of the core's state and
memory contents accepted, because a change can cut or start a phase of the
functional clock. Both resets must be asserted before ``test_mode`` falls
and held for 400 ns after it.

Clock gates
^^^^^^^^^^^

Each unit (input datapath, forward FFT, inverse FFT, warp, delay-and-sum,
image output, configuration registers) has a sky130_fd_sc_hd__sdlclkp gate at
the top of its subtree, with ``scan_en`` on its test enable. One more gate
of the same kind, ``u_cg_memory``, clocks the ten memory wrappers. It is
open while any unit that uses a memory is clocked and for one cycle after,
which covers the capture of the last read and the idle clock after the last
write. Each of these enables comes straight from a register in the
sequencer, on the ungated clock, with no logic after it. The gate sits at
the root of the tree while that register sees the full insertion delay, so
the enable path has about 12.12 - 3.5 - 0.364 - 0.6 = 7.7 ns of budget.
Every enable register is set while the core is held in reset, so that each
register behind a gate sees clock edges with its reset asserted, whatever
state it powered up in.

A register group that loads only on an event has a gate of its own, enabled
by that event, and holds its value without a multiplexer. These enables are
combinational, and each gate is placed among its registers.

================================  =================================================  ==========================================
Registers                         Gate                                               Enabled by
================================  =================================================  ==========================================
memory read capture, per port     ``u_cg_capture0``, ``u_cg_capture1`` in a wrapper  a read request of the previous cycle
FIFO word i, both FIFOs           ``u_fifo.g_word[i].u_cg_word``                     a write to word i
input beat registers              ``u_input.u_cg_pins``                              ``in_valid``
input head beat                   ``u_input.u_cg_head``                              a FIFO read that returns a beat
output port registers             ``u_output.u_cg_port``                             a clear, or a beat taken from the FIFO
status beat of the readout        ``u_output.u_readout.u_cg_status``                 a readout start
error and pair counts             ``u_sequencer.u_cg_count``                         an accepted trace, an error or a close
pending frame closes              ``u_sequencer.u_cg_close``                         a close or a readout start
pair fields of the buffers        ``u_sequencer.u_cg_fwd_pair``, ``u_cg_inv_pair``   an accepted trace, a warp start
pair fields of the delay-and-sum  ``u_sequencer.u_cg_das_pair``                      a delay-and-sum start
status of the next image          ``u_sequencer.u_cg_status``                        a readout start
================================  =================================================  ==========================================

With the clocks running in full mode and no traffic, the standard cells must
take at most 15 % of the power that they take under sustained load, at the
typical corner. At idle every gate above is shut, and only these registers
are clocked:

- the registers of the multiplexer and of the reset and flush
  synchronizers;
- the FIFO pointers and their synchronizers, and the ``core_up`` level
  with its synchronizer;
- the stream valid and ready registers and ``out_valid``;
- the parser's state, its handshake flags and the head-valid flag;
- the phase of the image readout;
- the sequencer's buffer states, pointers, flags, small counters and gate
  enables;
- the owner selects of the memory multiplexers.

The ungated clk_core tree must therefore reach only these registers and the
clock pins of the gates. ``u_cg_memory`` and the unit gates are placed near
the root of the tree, so that their branches across the die are silent at
idle.

Release 1.1 adds targets of its own beside the specification's limits,
because the instrument runs on battery. They are measured as the power
report measures, on the routed layout after the ECO round, in full mode, and
with the clock report of the same run.

=============================================  ============================  ================================
Figure                                         Release 1.1 target            Specification's limit
=============================================  ============================  ================================
Standard-cell power under load, typical        at most 24.0 mW
Standard-cell power at idle, typical           at most 3.0 mW
Idle / load, typical                                                         at most 15 %
clk_core insertion at ss, full and monitor     at most 3.35 ns               at most 3.5 ns
clk_core skew, each functional mode, corner                                  at most 0.6 ns
=============================================  ============================  ================================

The 0.15 ns between the insertion target and the limit is kept for the
spread that placement alone gives between layouts of one flow. The
project's own power and clock checks keep the specification's limits.

A gate whose branches need more than four buffer chains is copied beside
itself at the root. A clk_core gate inside a unit with more than eight
registers is copied once for each group of its registers and placed among
them. Every copy takes the same enable and ``scan_en``, so the copies of one
gate open and close in the same cycle and the unit behaves as if it had one
gate.

Resets
------

There are two reset pins, ``rst_core_n`` and ``rst_acq_n``. Each domain is
reset asynchronously and released through a two-register synchronizer on
its own clock. A reset of one domain reaches the other as a synchronized
flush request, never as an asynchronous clear. The registers that drive
ports are not reset asynchronously; they are cleared by the synchronized
reset, so they change only on clk_acq edges.

Minimum reset length
^^^^^^^^^^^^^^^^^^^^

Each reset must be held for 400 ns. The longest chain that a reset must
clear is the flush request into clk_core in monitor mode during a rate
change: up to 200 ns with no clk_core edge, then three clk_core cycles of
40 ns for the synchronizer and the flush register, 320 ns in all. The
flush into clk_acq takes three clk_acq cycles, 75 ns. The FIFO pointers of
the reset side are cleared at once, and those of the other side within the
same windows. 400 ns covers all of these with 80 ns to spare.

``test_mode`` holds every internal reset released during test.

Floorplan
---------

The die is a 3:2 rectangle (wider than tall) sized to 45% utilization,
where utilization is standard cells and taps plus macros over the core area.
The nine 2-kbyte macros are 683.1 x 416.5 um and the twiddle macro
479.8 x 397.5 um, 2.75 mm2 in all.

The floorplan script derives the outline from the synthesized netlist. It
sums the cell area, with every flop counted at the size of its scan
equivalent, and the macro area. Taps take one 0.46 um site in every 28 um of
row, a share t of 1.64% of the row area that the macros do not take, so the
core area is (cells + macros x (1 - t)) / (0.45 - t). The core is then cut
to a 3:2 rectangle on the site and row grid, and 10 um margins give the die.
For 186,928 um2 of cells and 2,751,559 um2 of macros this gives a core of
3163.88 x 2099.84 um and a die of 3184.12 x 2121.60 um (6.76 mm2). Buffers,
the clock tree and repair come on top of the synthesized cells, so the
routed layout's utilization ends a little above 45%. The die area is
bounded at 6,815,000 um2, the die that 45% gives on a 3:2 rectangle with
the same margins for the routed cell area of run signoff-7 (264,412 um2)
and the macros.

::

    north edge
    +--------+------------------------------------------------------------+
    |        |  north band: second DAS reads, image readout                |
    |        |  [image0 N]  [image1 N]  [image2 N]  [path_table N]   row 3 |
    | stream |  band B: inverse FFT (west), delay-and-sum (east)           |
    | band   |  [twiddle N]    (logic)   [inv_buf0 N] [inv_buf1 N]   row 2 |
    |        |  band A: forward FFT (west), warp (east)                    |
    |        |  [fwd_buf0 FS] [fwd_buf1 FS] (trunk) [disp_table N]  row 1 |
    |        |  south band: forward read capture, clock and reset roots    |
    +--------+----------------------------+-------------------------------+
                    clock, control and test pins at the south middle

Data flows west to east through rows 1 and 2 and returns east to west
through row 3 to the stream band. Each macro is oriented so that the port
used by its main engine faces that engine's band. Vertical channels of at
least 60 um separate the macros. Stream pins are on the west edge (input in
the lower half, output in the upper half); clock, control and test pins at
the middle of the south edge. Signals route on met1 to met4; the grid is
met1 rails with met4 and met5 straps, met5 crossing the macros' met4 rings,
and the block's supply pins are its met5 straps.

Timing budgets
--------------

At ss, 1.60 V, 100 C a full adder or a mux4 takes about 1.2 ns. With 0.364 ns
of uncertainty, 5% derate and about 0.6 ns of register overhead, a stage at
12.12 ns holds about 8 full-adder delays, so every 16 x 16 multiplier is
pipelined over at least two stages. SRAM read data is valid about 6.7 ns
after the rising edge (the falling edge plus the derated access), which
leaves about 4.9 ns to the capture register at the dout pins. Address and
write data need about 0.11 ns of setup, so a registered address can cross
the die in one cycle.

Release 1.3: the 100 MHz grade
------------------------------

Release 1.3 is a faster grade of release 1.2 for instruments that must
screen longer pipe runs on one battery charge. clk_hi, and clk_core in full
mode, run at 100 MHz. Monitor mode, clk_acq, scan_clk and the function,
SATURATED included, are those of release 1.2, and every expected image of
the bench is unchanged. The grade is a drop-in replacement for release 1.2
at the chip level: the ports, pin shapes and pin order, the outline, the
supply pins and the clk_acq arrival at the stream registers are the same,
so the chip floorplan and the chip's clk_acq tree take either grade. The
level is named ``tiree_gwi_100``.

============  ===========  =============================  =====================
Clock         Source pin   Period                         Setup / hold margin
============  ===========  =============================  =====================
clk_hi        clk_hi       10.0 ns                        0.300 / 0.05 ns
clk_lo        clk_lo       40 ns                          1.2 / 0.05 ns
clk_core      multiplexer  10.0 ns full, 40 ns monitor    as its source
clk_acq       clk_acq      25 ns                          0.75 / 0.05 ns
scan_clk      scan_clk     50 ns                          1.5 / 0.05 ns
============  ===========  =============================  =====================

Every other limit of this specification holds for the grade as written,
restated where it follows the period:

=================================================  ==============================  ==============================
Figure                                             Release 1.2                     Release 1.3
=================================================  ==============================  ==============================
Narrowest clk_core phase in a rate change          6.06 ns                         5.0 ns (a clk_hi phase)
Rate change, both ways under traffic               at most 200 ns                  at most 200 ns
Pair interval                                      at most 4,800 clk_core cycles   at most 4,800 clk_core cycles
clk_core insertion / skew, each functional mode    at most 3.5 / 0.6 ns            at most 3.5 / 0.6 ns
clk_acq insertion / skew                           at most 3.0 / 0.5 ns            at most 3.0 / 0.5 ns
Mean clk_acq arrival at the stream registers       2.575 / 1.418 / 0.952 ns        within 50 ps of release 1.2
(ss / tt / ff)                                                                     at each corner
Idle / load standard-cell power, full mode         at most 15 %                    at most 15 %, at 100 MHz
SRAM power in the static drop                      5 mW per active macro           6.1 mW per active macro
Outline                                            3,184.58 x 2,124.32 um          the same outline
=================================================  ==============================  ==============================

Pipeline at 100 MHz
^^^^^^^^^^^^^^^^^^^

A stage at 10.0 ns holds about 6.5 full-adder delays at the slow corner,
against 8 at 12.12 ns. The grade adds registers where a stage of release
1.2 held more, and moves each unit's schedule by the added latency, so
that every memory write has the same address and value as before:

- The complex multiplier of each FFT engine takes a register after the
  third level of its carry-save tree, so its product leaves one cycle later
  (the real part five cycles after the operands load, the imaginary part
  six). The butterfly adds the scale bit's rounding term to the top
  operand one cycle ahead of the product, so its lower sums carry at most
  one, and gives the same sums bit for bit. A butterfly now writes X[a]
  11 cycles and X[b] 12 cycles after it reads A. The passes of a transform
  run back to back, so a transform takes one cycle more (4,620 cycles from
  start to done). Stage s+1 reads an address at least 246 cycles after
  stage s wrote it (stage 7 to 8), against 247 before.
- The warp keeps its latency. Each lane forms (128 - f) x P + f x Q in one
  Booth carry-save tree instead of a subtraction and a multiplication,
  splits the rounding addition in halves that a select joins, and decodes
  the gain multiplier's digits into registers a stage ahead. The read of
  bin s+1 goes out one cycle earlier and its data is captured in a
  register of its own, so the select between the two forward buffers
  drives only that register. Every inverse-buffer write keeps its cycle,
  address and value.
- The delay-and-sum splits its path-length sum, its read-data difference,
  its interpolation and its 25-bit accumulate step into parts of at most
  eight bits joined a cycle later, and captures the samples in registers
  straight after the select between the two inverse buffers. Its writes,
  ``clamp`` and ``done`` come three cycles later than before, together, so
  that ``clamp`` is still qualified exactly as its write. A pixel is read
  four cycles before it is written, as before, and the next pair starts
  only after ``done``.
- Every hand-over between units (a unit's ``done``, the release of a
  buffer to its next owner, and the hold of each unit gate after its last
  write) is taken from the unit's last write, so that no unit writes a
  buffer after passing it on.

The added latency lengthens the drain of each transform by a few cycles,
and the pair interval stays well within 4,800 cycles. At 100 MHz the image
readout of 1,537 beats, paced by clk_acq, takes about 3,842 clk_core
cycles, more than the delay-and-sum leaves idle in one pair interval. The
first pair of a frame therefore trails the readout as in release 1.2 (its
writes follow the readout address at one pixel a cycle, against the
readout's 0.4). Its delay-and-sum must end before the warp of the pair two
places later writes the same inverse buffer, about 4,110 cycles after it
starts, so a frame boundary has about 260 cycles to spare at 100 MHz, and
the pipeline does not stall there.

Output FIFO word gates
^^^^^^^^^^^^^^^^^^^^^^

A word gate of the output FIFO sits about 1 ns into the clk_core tree, while
the register that drives its enable sees the full insertion delay, so the
enable path has about 2 ns less than a register-to-register path. In the
grade every word gate's enable comes from a register of its own
(``u_output.u_fifo.word_enable``), placed beside the gate, with no logic
after it. A write request loads that register and advances the write
pointer on one edge, and the word, held in a staging register meanwhile, is
written on the next. The Gray pointer that crosses into clk_acq is taken
from the write pointer on that second edge, so it moves with the word and
never covers a word that has not been written. The write side also sees
the synchronized read pointer one cycle later than before, which can only
overstate the FIFO's fill. In full mode the readout still sends one beat
every clk_acq cycle. In monitor mode, where clk_core is slower than
clk_acq, the eight-word FIFO waits longer for each free word. On the
bench's monitor case with ``out_ready`` held high, an image takes 3,351
clk_acq cycles from the edge that takes its first beat to the edge that
takes its status beat, both counted, against 2,731 in release 1.2 (``make
g100-monitor-readout``).

Reset distribution
^^^^^^^^^^^^^^^^^^

The core reset has one synchronizer, ``u_clocks.u_core_reset``. Its output
clears twelve release registers, one for each unit (sequencer, input,
forward FFT, inverse FFT, warp, delay-and-sum and output), one for the
buffer owner selects, one for the memory wrappers of each macro row, and
one for the flush synchronizer. Each release register has its input tied
high and loads it on the first clk_core edge after the synchronizer
releases, and each unit's registers are reset from the release register of
their group. Every register of the clk_core domain therefore leaves reset
on the third clk_core edge after ``rst_core_n`` rises, one edge later than
in release 1.2, and no reset net spans the die (the largest group has 81
reset pins). Assertion is as immediate as before, because the synchronizer
and the release registers are cleared asynchronously. ``test_mode`` holds
every release register's output released, as it holds the synchronizer.

The release registers run on the ungated clk_core, so they are clocked at
idle. ``rst_acq_n`` keeps its one synchronizer with 40 reset pins, which at
25 ns needs no release stage, and its latency is unchanged. The flush
request from either reset into the other domain is unchanged, so the
longest chain that a reset must clear is still 320 ns and the minimum reset
length of 400 ns holds. ``in_ready`` rises again at most 232 ns after the
later reset is released in the bench runs at 10.0 ns (183 ns in release
1.2), within the bound of 8 clk_acq plus 8 clk_core cycles that the
interface gives.

Floorplan of the grade
^^^^^^^^^^^^^^^^^^^^^^

The die is given, 3,184.58 x 2,124.32 um, instead of being derived from
the cell area, and the macro rows, channels, grid and clock structure are
those of release 1.1. Every signal pin is placed at the shape and position
that it has in the routed layout of release 1.2, read from a table that is
generated from that layout, because the pin placer's slots follow the
netlist. Utilization is what the grade's cells give in that outline, and
is reported against 45% within the floorplan check's tolerance of 2
points.

The chip balances its clk_acq tree to the mean arrival of clk_acq at the
block's stream registers. In release 1.3 the grade's clk_acq tree was built
alone, from clock inverters only, and the ECO round then put a buffer at its
root if it was early and resized cells of the tree until its mean arrival
at ss and ff was within 10 ps of its aim. Release 1.4 replaces that tree by
a structure of its own (Release 1.4: the ECO-ready grade).


Release 1.4: the ECO-ready grade
--------------------------------

The 100 MHz grade is the part that the instrument builds in volume, so its
layout must take later functional fixes in the metal layers alone. Release
1.4 rebuilds the level ``tiree_gwi_100`` with a pool of spare cells and
with a clk_acq tree whose arrival follows from its structure. The RTL, the
function, the bench, the limits, the outline and the pins are those of
release 1.3, and every limit of release 1.3 holds unchanged.

Metal-only ECO
^^^^^^^^^^^^^^

A later fix of this layout changes met1 to met4 and the vias between them
(mcon excepted). Diffusion, poly, li1 and mcon stay as they are, and so does
every cell in its place, fill included. The fix therefore uses the spare
cells of the pool, repairs an antenna by a jump to a higher layer, since a
diode is a new cell, and stitches a used spare flop into the nearest scan
chain of its clock tree in metal.

Spare pool
^^^^^^^^^^

The pool is sized for a fix of the size of release 1.2's ECO, which took 24
cone cells, 2 registers and 6 repair buffers. A group holds 14 cells:

==================  =====  ======================================================
Cell                Count  Use
==================  =====  ======================================================
inv_2               2      inversion, and with the NAND and NOR gates any AND or OR
nand2_1             2      two-input logic
nor2_1              2      two-input logic
a21oi_1             1      and-or term in one stage
o21ai_1             1      or-and term in one stage
xnor2_1             1      compare and parity (with an inverter, xor)
mux2_1              1      select
buf_8               1      a long wire or a high fanout
dlygate4sd3_1       1      shift hold on a stitched scan input
sdfrtp_1            1      a new register, with or without its reset
conb_1              1      the group's tie cell
==================  =====  ======================================================

Both registers of release 1.2's ECO were scan flops with an asynchronous
reset (sdfrtp_1). The commonest register of the netlist, sdfxtp_1, has no
reset, and an sdfrtp_1 with its reset tied inactive serves in its place,
so the group's flop is an sdfrtp_1.

The core is cut into bins of 250 x 250 um from its lower-left corner. Every
bin that holds logic cells (tap, fill and decap cells and the macros are
not counted) gets one group, placed at a free spot near the centroid of the
bin's logic cells, pulled toward the bin's middle so that the bin's
farthest cell stays in reach. Bins of 300 um, the plan's first size, left
cells that the clock tree and routing repair added at bin edges up to
303 um from a spare. Every logic cell must lie within 300 um (Manhattan) of a
spare of each type, and the pool check measures it. A fix of the size of
release 1.2's ECO draws on two or three neighbouring groups. Every spare is
named ``spare_<bin>_<cell>`` (for example ``spare_x3y2_flop``).

Every spare input is tied through its group's conb_1: every data input,
the flop's scan enable and scan input low, and the flop's reset high, so
that the flop holds its reset released. Each spare output has an mcon and a
short met1 stub drawn in the base layout, on a net of its own, because the
router draws nothing for a net of one pin, and the first spare that a fix
used would otherwise need a new mcon. The inputs reach met1 through their
tie nets. The combinational spares and the tie cells are kept from repair
and buffer removal from the moment they are placed. The spare flops are
kept from the clock tree stage on, because the tree builder cannot take a
kept flop as a sink.

Each spare flop is a sink of the gated clk_core subtree of the unit that
owns most logic cells of its bin, or of the clk_acq tree in a bin whose
cell centroid lies in the stream band, so that an unused spare flop draws no clock power while its
unit is idle, and a register added by a fix finds its clock at hand. No
spare flop is on the ungated clk_core or on a scan chain. A fix that needs
a register on the ungated clk_core, or on another unit's gate, reconnects a
spare flop's clock pin in metal to the nearest tap of that tree. The spares
drive nothing, so they change no output of the design and no compared point
of its equivalence. The floorplan gate counts the spare flops and requires
them off the chains.

clk_acq tree by structure
^^^^^^^^^^^^^^^^^^^^^^^^^

The clk_acq sinks are the stream port registers, the clk_acq sides of both
FIFOs and the input FIFO's word gates. They are held in two placement
regions of the stream band along the west edge, one at the ``in_*`` pins
for the input side and one at the ``out_*`` pins for the output side. Each
region spans the band from the core's west edge to the first macro
column's halo, is centred on its pins, and is as tall as its cells need at
half density, or as its pins span if that is taller. Global placement then
cannot pull the FIFOs' clk_acq sides toward the core logic that reads them.

The clk_acq test multiplexer is fixed on the first row at the clk_acq pin,
because global placement had moved it by tens of microns between netlists
and its wires with it. The tree is built in this order from the
multiplexer:

- A root delay of two clkinv_8 beside the multiplexer.
- A trunk of four clkinv_16, the first beside the multiplexer and the
  others at equal spacing, west along the multiplexer's row to the spine
  and north up the band to the middle of the input region.
- The spine, driven by the last trunk inverter, which reaches every word
  gate and every tap of both regions.
- The taps, one clkdlybuf4s15_1 for each group of at most 16 registers
  that no gate drives, taken from south to north in each region and placed
  on the spine level with the group's middle register. The delay cell stands
  for the gate that the other registers sit behind.
- Local trees under each gate and each tap, made by the tree builder from
  clkbuf_16 alone, with clusters of at most 16 sinks. The root buffer of a
  gate's local tree stands beside its gate, so that the gate drives no long
  wire; placed by the builder in the middle of the leaves, it left one gate
  on a routed net of 376 um and moved the clk_acq skew by 0.12 ns between
  two routes of one placement (run g100-core-1).

A spare flop on clk_acq outside both regions joins the tap group of the
nearest region. The trunk, spine and tap nets are clock nets, which the
router keeps on met3 and met4, and every cell and net of the tree is kept
from repair after it is built. The
structure's cells and spacing are fixed, so the tree's arrival does not
follow the placement of the core. The stage delays at ss, tt and ff,
derived from the sign-off's parasitics and derates in the floorplan
document, put the mean arrival within 50 ps of release 1.2's (2.575 / 1.418
/ 0.952 ns by the sign-off) without a trim. The mean is taken over every
clk_acq register clock pin, of the arrival midway between the early and the
late one, as the sign-off's clock figures and the own clock report give it.
The ECO round no longer trims the tree. clk_acq insertion (3.0 ns) and
skew (0.5 ns) hold as before.

The structure is shown to hold on two netlists whose global placements
differ: the grade's RTL and the release 1.2 RTL, each taken through the
grade's flow to the trial route of the clock tree stage, must have mean
arrivals within 30 ps of each other at each corner.


Release 1.5: frames without a count limit
-----------------------------------------

The instrument averages repeated full-matrix captures of one ring position
to raise the signal-to-noise ratio of weak wall echoes. Up to release 1.4 a
frame holds at most PAIRS_PER_FRAME pairs, at most 255, so two 136-pair
captures cannot be summed into one image. In release 1.5 a PAIRS_PER_FRAME
of 0 means that the count sets no limit. The change is made as a metal-only
ECO on the signed-off layout of release 1.4, and the result is the level
``tiree_gwi_100_eco2``.

Function
^^^^^^^^

With PAIRS_PER_FRAME at 0, that is after a write whose bits 7:0 are all 0
(bits above the register's width are ignored, so a write of 0x100 counts
too), a frame ends only when a configuration packet is
applied or a trace with the first-of-frame bit is accepted, or with
``rst_core_n``. Up to release 1.4 a value of 0 acted as 1, and a frame
closed after its first pair. A nonzero value behaves exactly as before.

The pairs field of the status beat (bits 14:0) counts the frame's pairs up
to 255 and then holds at 255, so bits 14 to 8 stay 0. With a nonzero limit
the count closes the frame before it can pass 255, so the field is
unchanged there.

Nothing else changes: the reset value of PAIRS_PER_FRAME (136), the error
count, SATURATED, the packets, the ordering rules, the resets, the clocks
and the timing at the ports. A stream that never writes a value with
bits 7:0 at 0 to PAIRS_PER_FRAME gets every image and status beat of
release 1.4. A frame
of N captures holds N times as many contributions per pixel, so its
accumulators reach the 24-bit limits sooner, and SATURATED reports every
clamp as specified. A write of 0 is a configuration packet like any other:
it waits until no pair is in flight, ends the open frame and then applies,
so the next frame starts under the new value. An open frame with no limit
stays open while the controller sends nothing. To have its image sent, the
controller ends it with a configuration packet (a write of 0 serves) or
starts the next frame.

In the sequencer the close of a frame by its count becomes
``pairs_per_frame != 0 && pair_count >= pairs_per_frame``, and the pair
count's increment holds at 255. The counts of accepted and summed pairs in
flight are four bits wide and wrap, which is safe because at most a few
pairs are ever in the pipeline, whatever the frame's length.

The grade's RTL, reference model, bench and cases take the change as
patches of their own in ``eco/``, which make applies to a copy of the
grade's source. Each level lists its patches by name, and a missing patch
stops the copy.

Metal-only ECO
^^^^^^^^^^^^^^

The start is the final routed database of release 1.4 (the grade's stage
``10_eco``), rebuilt by make from that release's RTL, scripts and settings,
which stay as they are. The ECO stage stops unless the start's DEF and GDS
hash to the values recorded for release 1.4, so that the fix is made on the
released masks and not on a rebuild that drifted. The GDS hash is taken
with the stream's date records cleared, since the GDS writer stamps each
file with its time.

No cell is added, removed, resized or moved, fill included. li1, mcon,
via4 and met5 stay identical: met4 and met5 carry the grid, and li1 and
mcon belong to the base layers here. Every pin that the fix connects
already reaches met1 in the base, a spare output through its stub, a spare
input through its tie wiring and a pin of the design through its routed
net. The stage keeps the pin landings of every net that it touches (the
li1 shape, the mcon and the met1 pad over it) as they are, and reroutes on
met1 to met4 only, the signal layers of the block.

The router rips up neighbours and clock trunks of a routed block, and fixed
wiring does not stop it. The new connections are therefore routed in a
scratch session from the DEF, in which every other net, the clock nets
included, is held as special wiring, and their wiring is spliced into the
patched DEF. Every net that the stage does not touch keeps its wiring
exactly. The scratch session also keeps the new wiring three tracks away
from every clock wire on its layer, so that no clock net gains coupling from
it, and the clock report must equal that of release 1.4.

The patch is found by logic rather than copied by cone, because a group of
14 spares cannot hold a cone. The stage simulates the routed netlist and
the synthesized netlist of the patched RTL with the same random register
and input values, finds in the routed netlist the nets whose function the
change alters (the count compare that closes a frame, and the count's
increment) by their signatures, and inserts the smallest logic that makes
every register's next state equal to the patched netlist's. Synthesis maps
that logic to the spare types alone (inv_2, nand2_1, nor2_1, a21oi_1,
o21ai_1, xnor2_1, mux2_1 and buf_8). The incrementer's carry into bit 7
is used where it exists as a net. The patch adds no register, so the scan
chains and the clock tree do not change.

Each new gate takes the free spare of its type nearest to its pins, with
the mapping budgeted against the free spares of the nearest groups by type.
A _1 spare drives about 50 fF at ss, some 300 um of wire, at over 1 ns, so
a hop is at most about 300 um unless it goes through a buf_8 spare. Before
any wiring is made, a dry run on the start reports the groups and types
used, each hop's length and the new paths' slack, slew and capacitance at
ss with 5% OCV. The used spares' inputs are cut from their tie nets, and
their outputs' stub nets join the new nets. Antennas are repaired by layer
jumpers only, since a diode is a new cell. No repair that adds, resizes or
moves a cell runs, so a timing or electrical miss is fixed by the choice of
spares and their wiring, or stays listed.

PAIRS_PER_FRAME changes only when a configuration packet is applied, which
waits until no pair is in flight and ends the frame, and the next frame
opens at least a trace fill (512 clk_core cycles) later. A multicycle
exception on paths from that register is therefore sound, but it is used
only if the dry run shows that the new paths need it, with its reason in
the constraints, a bench assertion of that rule, and a note in the
integration notes, since the hand-off constraints then differ from release
1.4's.

Targets of release 1.5
^^^^^^^^^^^^^^^^^^^^^^

The limits are those of the grade, with the same [frozen] table kinds for a
metal-only change and the ECO's own goals:

==========================================  ====================================================
Figure                                      Target
==========================================  ====================================================
limits of ``tiree_gwi_100``                 unchanged, in the level's own limits file
frozen from the grade's ``10_eco``          ports, pins, pin order, outline, placement, base layers, clock tree
frozen layers                               li1, mcon, via4, met5
cells added, removed, resized, moved        0
nets rerouted                               the stage's own count of touched nets
clock report                                equal to release 1.4 in every figure, clk_core and clk_acq
==========================================  ====================================================

The routed netlist is proved equal to the synthesized patched RTL and to
the patched RTL itself. Used spares become logic of the design, and unused
spares still drive nothing. Every own check of the grade runs on the ECO
layout. The pool check lists the used spares, holds the unused ones to
every rule, and reports without failing the farthest logic cell from a free
spare of each type, which grows around the sequencer and is the figure for
the next fix.

The new and changed paths are reported in every mode and corner. The
bench's new cases are: a frame with no limit of more than 255 pairs ended
by a first-of-frame trace, whose pairs field holds at 255; a frame with no
limit ended by a register write; a write of 0 and then of 255 in
mid-stream followed by a 255-pair frame, in which the count reaches 255 and
the close acts on the same pair, and then at once by a short frame; a frame
that starts while a frame without a limit holds the count at 255, so that
its first pair loads the count from 255; limits of 32, 64 and 128, which
each set one bit that the zero test must see; a write of 0x100, which sets
no limit; and ``rst_core_n`` in a long frame, followed by a frame that
closes at 136 under the reset value. They join existing runs, since the bench allows
twelve runs and the grade has twelve, and every case of the base and the
grade keeps its expected output.

Release 1.6: configuration packets against ``rst_acq_n``
--------------------------------------------------------

A configuration packet takes effect when its register is written or its
table copy ends, and a packet that takes effect ends the open frame. The
parser reports a packet to the sequencer with ``cfg_done``, one cycle after
a register write or in the cycle that a copy ends. Up to release 1.5 the
parser also raised ``cfg_done`` for a packet that a flush drops, and the
sequencer therefore ignored every ``cfg_done`` that came while the flush of
``rst_acq_n`` was high. A register write whose flush arrives in the cycle
after the write, or a table copy that ends while ``rst_acq_n`` is held,
then changed the configuration and left the frame open. That frame ended
only when a first-of-frame trace, a later configuration packet or the count
ended it, with the errors of later packets in its status beat, and its
later pairs were computed under the new configuration. Release 1.6 mends both in the level ``tiree_gwi_100_eco2``,
together with the change of release 1.5, as a metal-only ECO on the same
layout of release 1.4.

Function
^^^^^^^^

The parser raises ``cfg_done`` for a register write and for a completed
table copy, and, with ``err_inc``, for a table load dropped for its length.
A flush withdraws a packet that has not taken effect without ``cfg_done``.
The sequencer ends the open frame on every ``cfg_done`` without
``err_inc``, whatever the flush. After ``rst_acq_n`` a configuration packet
has therefore either been applied and ended its frame, or been lost with
the FIFO, and then the frame is still open with the old configuration.
Under the flush ``beat_valid`` is low, so a register write is never made in
a cycle in which the flush is high, and a table copy runs to its end
through the flush as before. Nothing else changes, and a stream without
``rst_acq_n`` gets every image and status beat of release 1.5.

Metal-only ECO
^^^^^^^^^^^^^^

Each half of the mend is one input of an existing cell. In the routed
netlist of release 1.4 the report of a dropped packet enters the
next-state gate of ``cfg_done`` (an o2111ai) through its input B1, and the
inverted flush enters the gate that ends a frame on ``cfg_done`` (an a31oi,
whose other AND inputs carry ``cfg_done`` and the inverted ``err_inc``)
through its input A3. Each of these inputs is moved onto the net of
another input of the same AND, which then drops out of the function: B1
of the o2111ai joins C1, and A3 of the a31oi joins A1. Neither needs a
spare or a tie cell. The nand2_1 that drove B1 (``u_input._1026_``) then
drives nothing, and stays in place with its inputs connected. Its output
net keeps its landing and 0.5 um of its start wire as a met1 stub, since
the landing's pad alone is under met1's minimum area; the stub is an
obstruction of the scratch session, so no new wiring comes near it.

The derivation looks for such joins before it maps any logic to spares. It
tries every input of every cell in the fan-in of the differing registers
on the net of each other input of that cell, keeps the join that mends the
most patterns and breaks none, and repeats until no join helps. A join whose
fan-out reaches a scan input of a register is not taken, since the
comparison holds the scan enable off. The change
of release 1.5 then derives as before, on the same 17 spares, and the
stage, its frozen layers and its clock keep-out are those of release 1.5.
The stage reroutes 36 nets: the 32 of release 1.5 and the two nets that
each join takes a pin from and gives it to.

Targets of release 1.6
^^^^^^^^^^^^^^^^^^^^^^

The limits and the [frozen] table are those of release 1.5, and so are the
ECO's goals, with 36 nets rerouted. The clock report must equal that of
release 1.4 in every figure.

The bench's new cases each run in full mode with PAIRS_PER_FRAME at 0 and
one-pair frames: a register write whose flush reaches the core in its
``cfg_done`` cycle, a path-length load whose copy ends while ``rst_acq_n``
is held, and four configuration packets lost to a flush (a write and a
partial load waiting behind a pair in flight, a partial load in its data,
and a write in its apply cycle), which must leave the frame open under the
old configuration. Each reset of the first and last kind is timed in
clk_hi cycles from the clk_acq edge that writes the last beat into the
input FIFO, since every latency from there to the parser, and from
``rst_acq_n`` to the flush, is a fixed number of clk_core cycles in full
mode. The internal checks hold every register write and completed copy to
the end of its open frame, under a flush or not, and count the ends made
under a flush, so that a run that misses its window shows.
