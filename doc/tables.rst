Tiree-GWI tables and test traces
================================

The dispersion, path-length and twiddle tables that the testbench loads are
computed by the reference model from a small set of physical parameters,
and so are the synthetic traces. The model stands for a 6-inch steel pipe,
schedule 10S, with a ring of 16 transducers around it, screened with the
lowest flexural mode. Every derived value quoted here is printed by the
summary run, ``python3 model/tiree_model.py``, which evaluates the default
parameters.

Parameters
----------

=========================  ========================  ===========  ==============================================
Key                        Quantity                  Default      Used in
=========================  ========================  ===========  ==============================================
``sample_rate_khz``        sample rate fs            400 kHz      all tables and traces
``centre_frequency_khz``   centre frequency fc       50 kHz       wavenumber grid, traces
``thickness_mm``           wall thickness h          3.4 mm       plate mode, mid-wall circumference
``youngs_modulus_gpa``     Young's modulus E         200 GPa      plate mode
``poisson_ratio``          Poisson's ratio nu        0.29         plate mode
``density_kg_m3``          density rho               7850 kg/m3   plate mode
``outer_diameter_mm``      pipe outer diameter       168.3 mm     column pitch
``axial_start_mm``         axial distance of row 0   100 mm       path lengths, traces
``axial_pitch_mm``         row pitch                 8 mm         path lengths, traces
``dispersion``             table form                ``plate``    ``plate``, or ``identity`` for a pass-through
``gain_scale``             factor on every gain      1.0          dispersion table
``band_pass_khz``          end of the flat band      110 kHz      dispersion table
``band_stop_khz``          first frequency at zero   150 kHz      dispersion table
=========================  ========================  ===========  ==============================================

The trace parameters are listed under Synthetic traces.

Plate mode
----------

The wavelength at the centre frequency (25.5 mm) is small against the
pipe's 84 mm radius, so the wall is treated as a flat plate and the mode as
the flexural mode of Kirchhoff plate theory:

::

   D = E h^3 / (12 (1 - nu^2))                   715.2 N m
   k = alpha sqrt(omega),  alpha = (rho h / D)^(1/4)   0.4395 s^0.5/m
   phase velocity  cp = omega / k = sqrt(omega) / alpha
   group velocity  cg = d(omega)/dk = 2 cp

At 50 kHz the phase velocity is 1,275.3 m/s and the group velocity
2,550.5 m/s. The frequency-thickness product is 0.17 MHz mm at the centre
and 0.51 MHz mm at the top of the band. The thin-plate relation loses
accuracy toward the top of the band, where it overstates the phase
velocity. This does not matter for a test stimulus, because the traces and
the tables use the same relation.

Wavenumber grid
---------------

A 512-point transform at fs = 400 kHz has bins of 781.25 Hz, so the centre
frequency falls on bin 64. The warp resamples the spectrum onto wavenumbers
``k_q = q dk``, with the grid step chosen so that the centre bin maps onto
itself:

::

   dk = d(omega) / cp(fc)        d(omega) = 2 pi fs / 512

After the inverse transform, output sample i then stands for a propagation
distance ``i dx`` with ``dx = cp(fc) / fs = 3.188 mm``. A compensated echo
from a path of length L peaks at sample ``L / dx`` whatever its frequency
content, so the path-length table is expressed in these compensated
samples.

Dispersion table
----------------

For output bin q (1 to 255, positive wavenumbers) the source is the
frequency at which the mode has wavenumber ``k_q``, in bins:

::

   p(q) = omega(k_q) / d(omega) = q^2 / 64

With these parameters p is an exact multiple of 1/64, so the source bin
``s = floor(p)`` and the fraction ``f = 128 (p - s)`` are exact. Output bin
``512 - q`` takes the mirror position ``512 - p(q)``, which keeps the
warped spectrum of a real trace conjugate-symmetric. Bins 0 and 256 have
zero gain.

The gain is the Jacobian ``d(omega)/dk`` of the resampling, normalised to
1 at the centre, times a raised-cosine taper of the source frequency:

::

   g(q) = cg(omega(k_q)) / cg(fc) * taper = (q / 64) * taper
   taper = 1 up to 110 kHz, cos^2 down to 0 at 150 kHz

The gain code is ``round(16384 g)``, limited to 65,535, and a word whose
gain code is zero is written as zero. Positive bins 1 to 110 (and their
mirrors 402 to 511) carry gain, and the largest gain is 1.486, at bin 96.
Output bins above 110 are empty, which band-limits the compensated trace.

======  ==========  ========  =========  ===========
Bin k   Position    s         f          g code
======  ==========  ========  =========  ===========
1       1/64        0         2          256
32      16          16        0          8,192
64      64          64        0          16,384
100     156.25      156       32         20,266
110     189.0625    189       8          228
448     448         448       0          16,384
511     511.984     511       126        256
======  ==========  ========  =========  ===========

The ``identity`` setting writes ``s = k``, ``f = 0`` and ``g = 16384`` in
every word, which passes the spectrum through unchanged.

Path-length table
-----------------

The pipe wall is unrolled at mid-wall, where the circumference is
``pi (168.3 - 3.4) mm = 518.0 mm``, so the 16 columns are 32.38 mm apart.
The transducer ring lies at axial position 0, with element e at column e,
and row z is at ``100 mm + 8 z mm`` from the ring, so the image covers 100
to 860 mm. On a cylinder the shortest path between two points is a straight
line in the unrolled wall, taken the shorter way round:

::

   l(d, z) = sqrt((32.38 mm * d)^2 + (100 mm + 8 mm * z)^2) / dx

Entry ``d * 96 + z`` is ``round(128 l)``. One-way lengths run from 31.37
to 281.72 samples. A two-way length reaches the out-of-range limit of 511
samples at a path of 1.629 m, so the far rows drop out, first for the
pairs whose elements are far from the pixel's column. Over all 136 pairs
of a frame, 8.3 % of the pixel paths are out of range.

Twiddle table
-------------

Word k (0 to 255) holds ``round(32767 cos(2 pi k / 512))`` in its real
part and ``round(-32767 sin(2 pi k / 512))`` in its imaginary part. None of
these products lies on a rounding tie.

Synthetic traces
----------------

A trace is built in the frequency domain. Each echo of path length L adds
``a exp(-i k(omega) L)`` to every bin, under a Gaussian spectrum centred on
fc. The echoes of a pair are:

- the direct arrival along the ring, over the shorter arc from the
  transmitting to the receiving element,
- one echo from each point reflector, over the straight paths from the
  transmitting element to the reflector and back to the receiving element.

There is no attenuation or beam spreading. The trace is the real part of the
inverse transform, scaled so that a reflector echo of amplitude 1 peaks
near ``amplitude`` counts after the warp of the default table. It is then
multiplied by ``gain_boost``, rounded, given seeded uniform noise and
clamped to 16 bits. A trace that would be all zero gets a 1 in sample 0.
The noise of each trace is seeded from the seed, the pair and the trace's
index in the case, so a case is reproducible.

=================  =========================================================  =============
Key                Meaning                                                    Default
=================  =========================================================  =============
``seed``           seeds the reflectors and the noise (the scenario's seed)   1
``trace``          ``echoes``, or ``random`` for uniform samples within       ``echoes``
                   plus or minus ``amplitude * gain_boost``
``reflectors``     a count of seeded reflectors, or a list of                 3
                   ``[column, row, amplitude]`` in pixel units
``amplitude``      compensated peak of a unit echo, in counts                 4000
``direct``         amplitude of the direct arrival (0 leaves it out)          0.5
``bandwidth_khz``  standard deviation of the Gaussian spectrum                12.5 kHz
``noise``          peak of the uniform noise, in counts                       8
``gain_boost``     factor on the trace before quantisation                    1.0
=================  =========================================================  =============

Seeded reflectors lie anywhere in the 16 columns and between rows 8 and
72. The summary run sums one frame of the 136 distinct pairs with the
defaults. Its two brightest pixels, (3, 24) and (6, 66), lie next to the
reflectors at (3.2, 23.9) and (6.4, 67.7), and every pixel stays between
-323,617 and 336,596, well inside the 24-bit accumulator.

Saturation
^^^^^^^^^^

Because v lies within 16 bits, one pair adds at most 65,534 to an
accumulator, and 128 pairs at that value reach only 8,388,352. A full frame
of the 136 distinct pairs therefore never saturates, and sat24 can be
reached only by a frame of 129 or more pairs that repeat a pair with
``tx`` not equal to ``rx``. With ``gain_boost`` at 16 and one reflector on
a pixel centre (``[[4, 40, 1.0]]``), the compensated trace clips at 32,767
over the reflector's pixel, and 130 repetitions of pair (0, 8) hold that
pixel at 8,388,607, as the model's self-test checks.
