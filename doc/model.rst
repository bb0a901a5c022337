Model and reference
===================

The Python package ``gmunden`` under ``model/`` holds three things that the
verification of the image is built on. The bit-exact model computes every
word of a frame from the ADC codes, exactly as :doc:`datapath` and the frame
format in :doc:`interface` define them. The reference runs the same chain in
double precision. The phantom generator makes the ADC codes. The package
needs Python 3.11 and NumPy, nothing else, and a whole 128 x 512 frame
through the model takes about one second.

Bit-exact model
---------------

You call the model from a testbench checker or a unit test with the ADC
codes of one capture (64 elements by 512 samples, 12-bit two's complement),
the frame settings and the fire phase ``p``. Settings are a ``Settings``
object whose fields follow the F registers: ``pitch`` (the ``PITCH`` value),
``delay_offset``, ``window``, ``out_shift``, ``mask`` (64 bits, element 0 in
bit 0), ``offsets`` and ``gains`` (64 each) and ``raw``.
``Settings.from_registers`` builds them from register values keyed by byte
address, and ``register_writes`` gives the writes that program them.

========================================  ===================================================
Function (``gmunden`` or its modules)     Result
========================================  ===================================================
``frame_payload(adc, settings, n_s, p)``  ``uint32[16384]``, image or raw-trace payload
``frame_header(fields)``                  ``uint32[8]`` with the XOR checksum
``frame_words(adc, settings, n_s, p)``    header and payload of a frame, with the offset,
                                          phase, ``n_s`` and saturation count filled in
``parse_header(words)``                   header fields, or ``ValueError`` on a bad checksum
``packet_words(type, body, seq, sent)``   upstream packet; ``sent`` cuts it and pads it
``frame_packet``, ``response_packet``     the two packet kinds of the bridge
``split_packet(words)``                   type, body, sequence, padded and abort flags
``command_words(rw, addr, data)``         the two downstream words of a register command
``delays(pitch, O)``                      ``D[128 lines, 64 elements, 512 depths]``
``flight_times(pitch)``                   ``d`` of the same shape, without the offset
``run_chain(adc, settings, p)``           every stage below, as one record
========================================  ===================================================

Every step has its own function in ``gmunden.bitexact`` so that a unit test
of one RTL block can call it alone: ``condition``, ``banked_samples``,
``bank_words``, ``lateral_terms``, ``read_addresses``, ``interpolate``,
``pixel_sums`` (S, Q, N), ``window_sums`` (SA, SB), ``coherence_factor``,
``weighted`` (y), ``quadrature`` (qs), ``magnitude``, ``decimate``,
``output_pixels`` (``unsaturated_pixels`` before the clip at 65535),
``image_payload`` and ``raw_payload``. Integers stay in
``int64``, which holds the widest term (SB below 2**38, ``a * RECIP`` below
2**33). The S, Q and N sums read the 36-bit bank words at the clamped address
as the engine does, rather than indexing the samples directly.

One point of the model goes beyond the text of :doc:`datapath`. A raw-trace
payload is read from the banks, so a masked element reads as zero there too.

Reference
---------

The reference in ``gmunden.reference`` takes the same ADC codes and settings
and differs from the model only where quantization enters.

=======================  ==================================  ==================================
Step                     Model                               Reference
=======================  ==================================  ==================================
Conditioning             rounded, clipped to 12 bits         ``(x - o) * g / 16384``, unclipped
Geometry                 ``PITCH`` register, rounded ``A``   pitch in mm, exact ``hypot``
Delay                    eighths, ``round(8p/6)`` phase      exact, phase ``p/6`` sample
Interpolation            eighths, rounded to 12 bits         linear at the exact position
CF                       normalized, 1024-entry ROM          ``SA / SB`` (0 where SB is 0)
Weighting                ``y`` rounded to the LSB of ``S``   ``CF * S / 2``, unrounded
Envelope                 15-tap Hilbert FIR, rounded root    FFT analytic signal, 2048 points
Decimation and output    [1 2 1], one rounding, saturation   [1 2 1], divided by 2**OUT_SHIFT
=======================  ==================================  ==================================

Both chains use the same range rule (sample position from 0 up to, not
including, 512, with ``c[512] = 0``), the same mask and the same window with
zeros outside the line. Their output pixels share one unit, ``CF * S / 2`` at
``OUT_SHIFT`` 0, so the images can be compared pixel for pixel. The model's
``y`` carries one bit more and its output stage takes it out.

The reference also provides ``hilbert_fir_envelope``, the model's 15-tap FIR
in double precision. Only the background table uses it, to separate the
envelope method from the model's rounding.

Phantoms
--------

A phantom is a set of point sources in the image plane. Each source gives
every element a pulse at the one-way time of flight with 1/r spreading. The
elements are omnidirectional, element ``e`` sits at lateral ``e * pitch``
and line ``l`` at ``l * pitch / 2``. The pulse is a 4 MHz sine under a
Gaussian window with 70 % fractional bandwidth at -6 dB (sigma 2.68
samples), odd about its arrival time. It has the bipolar N shape of a small
absorber seen through the array band and no DC. A disk is filled with
sources of equal strength at random positions, 100 per mm², so its image
shows speckle inside a bright rim. A disk with ``inner_radius_mm`` is a ring,
filled only between its two radii. The signal is scaled so that its largest
sample reaches the ``peak_code`` of the definition, Gaussian noise of
``noise_lsb`` is added with the definition's seed, and the sum is rounded
and clipped to 12 bits. Nothing but noise comes before the fire.

The standard definitions are in ``tests/cases/phantoms/``.

================  ================================================================
Definition        Content
================  ================================================================
``points``        13 points: 5 under line 64 (6 to 36 mm), 4 under line 6 and 4
                  under line 121 (8 to 34 mm), all at different depths, 4 LSB noise
``disk``          disk of 2.5 mm radius under line 64 at 20 mm, 4 LSB noise
``low_contrast``  disk of 2.5 mm radius under line 64 at 20 mm with strength 2
                  (+6 dB), inside a ring of strength 1 out to 6 mm, 4 LSB noise
``bottom``        32 points at 4.3 mm under every fourth line and three strong
                  points at 37 and 38 mm, 4 LSB noise
================  ================================================================

The low-contrast phantom has a ``peak_code`` of 48, so its speckle is about
11 LSB RMS at an element, about three times the noise. Its background then
lies a few output LSB above zero, where the pixel's roundings matter, and its
CR of about -7 dB follows the background mean closely.

You write the samples for the top-level testbench into a build folder::

    python3 model/phantom.py tests/cases/phantoms/points.json --pitch-mm 0.300 \
        --out build/model/phantoms/points_0300

====================  ===================================================================
File                  Content
====================  ===================================================================
``samples.bin``       int16 little-endian, ``[6 phases][64 elements][640 samples]``;
                      sample ``k`` of phase slice ``f`` is taken ``k - 16 + f/6`` samples
                      after the fire
``phantom.json``      the definition, pitch, ``PITCH`` value, scale and layout
====================  ===================================================================

``phantom.capture(codes, p, advance)`` takes the 512 samples that an ideal
front end delivers for fire phase ``p``. Captured sample ``j`` is taken
``j + advance - p/6`` samples after the fire, which is what a
``DELAY_OFFSET`` of ``-8 * advance`` expects (``advance`` 4 for the reset
value). Phase slice ``(6 - p) mod 6`` holds those sample times. If your
front-end model has its own latency, shift ``advance`` and ``DELAY_OFFSET``
together. ``model/frame.py`` writes the expected frame of a phantom folder
for one phase as uint32 little-endian words::

    python3 model/frame.py build/model/phantoms/points_0300 --phase 3 \
        --pulse-index 12 --out build/model/frames/points_0300_p3.bin

Metrics
-------

Row ``r`` of the output image lies at depth ``2r`` samples (0.154 mm a row)
and line ``l`` at ``l * pitch / 2``.

The lateral FWHM of a point is measured on the output pixels. The brightest
pixel within 4 lines and 6 rows of the point's nominal position sets the
row. Along that row, the profile is followed from the peak to each side
until it drops to half the peak, and each crossing is interpolated linearly
between lines. A profile that reaches the image edge first gives no width,
which counts as a miss.

The contrast ratio and the contrast-to-noise ratio follow the thesis
Hardware Innovations for Ultrasound Systems, section 4.8.1, Imaging Quality
Assessment, equation 4.3, on the linear output pixels::

    CR     = (mean_out - mean_in) / (mean_out + mean_in)
    CNR_dB = 20 log10( |mean_in - mean_out| / sqrt((var_in + var_out) / 2) )

CR is compared in dB as ``20 log10 |CR|``. The inside region holds the pixels
within 0.7 of the disk radius from its centre, and the background region the
pixels from 1.3 to 2.0 radii, both clipped to the image. The rim between them
belongs to neither. Note that an absorbing disk is brighter than its
background, so CR is negative and close to -1, where its dB value moves
little. The low-contrast disk has a CR near -7 dB, where a change of the
background mean shows.

The background of a disk phantom is its CR background region. That of a
point phantom holds every pixel at least 2 mm from each of its points. The
report gives the mean and standard deviation of the model, the reference and
the reference with the model's FIR envelope over that region, but sets no
limit on them.

Bars
----

``python3 model/report.py --out build/model`` writes the standard phantoms
into ``build/model/phantoms/``, runs every check below on the model and the
reference, prints a table and lists each miss. It exits with status 1 if any
check misses.

========================  ===========================================  ==================
Check                     Frames                                       Limit
========================  ===========================================  ==================
FWHM of every point       ``points`` at 0.300 and 0.190 mm, phase 2    5 % of reference
Disk CR and CNR           ``disk`` at 0.300 and 0.190 mm, phase 5      0.3 dB
Low-contrast CR and CNR   ``low_contrast`` at 0.300 and 0.190 mm,      0.3 dB
                          phase 5
DR-1 delays               every ``d`` of a frame at 0.190, 0.300 and   1/16 + 1/256
                          0.3031 mm against exact geometry, where      sample
                          the flight is at least one sample
DR-3 bottom rows          ``bottom`` at 0.300 mm, ``DELAY_OFFSET``     5 % of the
                          -8 and advance 1 (index -1 at depth 0,       bottom-row peak
                          up to 566 on the outer lines), last 32 rows
========================  ===========================================  ==================

``OUT_SHIFT`` is the smallest value that keeps the model image below
saturation (0 for every standard frame).

Results
-------

The run of ``python3 model/report.py --out build/model`` at commit
``52dcc61`` passed all 38 checks. The worst case of each group is shown.

========================  ============  ===========  ==========  ============  ========
Check                     Pitch (mm)    Model        Reference   Difference    Result
========================  ============  ===========  ==========  ============  ========
FWHM, line 121, 8 mm      0.300         0.2339 mm    0.2290 mm   +2.17 %       pass
FWHM, line 121, 8 mm      0.190         0.2899 mm    0.2843 mm   +1.99 %       pass
Disk CR                   0.300         -0.077 dB    -0.240 dB   +0.162 dB     pass
Disk CNR                  0.300         1.274 dB     1.312 dB    -0.038 dB     pass
Disk CR                   0.190         -0.068 dB    -0.200 dB   +0.132 dB     pass
Disk CNR                  0.190         2.200 dB     2.269 dB    -0.069 dB     pass
Low-contrast CR           0.300         -7.347 dB    -7.254 dB   -0.093 dB     pass
Low-contrast CNR          0.300         -4.671 dB    -4.589 dB   -0.082 dB     pass
Low-contrast CR           0.190         -6.528 dB    -6.498 dB   -0.030 dB     pass
Low-contrast CNR          0.190         -3.513 dB    -3.496 dB   -0.017 dB     pass
DR-1                      0.190         0.0627       -           -             pass
DR-1                      0.300         0.0625       -           -             pass
DR-1                      0.3031        0.0629       -           -             pass
DR-3                      0.300         1.08 %       -           -             pass
========================  ============  ===========  ==========  ============  ========

The backgrounds of the same run are below, mean and standard deviation in
output LSB. The column "before" is the model at commit ``bd09959``, whose
``y`` kept the LSB of ``S/2``, whose root was floored and whose [1 2 1]
filter rounded before the output shift.

==============  =====  ============  ============  ============  =============
Phantom         Pitch  Model before  Model         Reference     FIR in double
==============  =====  ============  ============  ============  =============
points          0.300  2.73 (7.30)   2.84 (7.36)   3.54 (8.28)   2.82 (7.34)
disk            0.300  1.56 (2.11)   1.69 (2.16)   5.31 (8.72)   1.65 (2.14)
low_contrast    0.300  3.21 (4.55)   3.40 (4.58)   3.37 (4.57)   3.35 (4.58)
points          0.190  0.63 (1.79)   0.69 (1.84)   1.58 (2.66)   0.68 (1.78)
disk            0.190  2.74 (3.77)   2.89 (3.82)   8.54 (12.05)  2.86 (3.84)
low_contrast    0.190  5.65 (8.37)   5.84 (8.39)   5.82 (8.43)   5.79 (8.44)
bottom          0.300  1.01 (2.55)   1.13 (2.61)   2.65 (4.31)   1.11 (2.58)
==============  =====  ============  ============  ============  =============

The model now agrees with the reference run through its own FIR within 0.05
LSB on every phantom. Before, it was 0.05 to 0.14 LSB low, and the
low-contrast CR differed from the reference by +0.182 and +0.099 dB.

Where the background holds only noise (``points``, ``disk``, ``bottom``),
the reference is still two to three times brighter. This gap comes from the
envelope method and not from the model's word widths. The reference's
analytic signal uses a Hilbert kernel as long as the line, whose ``1/k``
tails carry the energy of a bright structure tens of samples into the quiet
region around it, while the 15-tap FIR reaches seven samples. At 0.300 mm
the disk's reference background falls from 5.31 to 1.71 when ``y`` within
1.3 radii of the disk centre is zeroed before the envelope, and an ideal
Hilbert kernel cut at lags 7, 15, 31, 63 and 127 gives 1.93, 3.52, 6.17,
6.48 and 5.29. These two figures come from a one-off script and are not
part of the report. Where the background is speckle of its own
(``low_contrast``), both envelopes agree. The CR bars of the bright disk
still pass because their CR stays close to -1, so you should read the
noise-only backgrounds in the table rather than from a bar.

Tests
-----

Run the tests with ``python3 -m pytest tests/model`` (about 90 s). They
compare every stage with a separate scalar version of the chain in
``tests/model/scalar.py``, a slow loop over elements and depths written from
:doc:`datapath`, on whole lines 0, 1, 63 and 127 with masked elements,
clipped samples, reads past both ends of the trace and fire phases 2 and 4.
They also check the header words and checksum against hand-built values, the
packet padding and abort trailer, the phantom timing, spreading and rings,
the metric formulas and background regions, the rounding of the magnitude
and the output, DR-1, DR-3, the bars and the scripts.

Every check of the bars and the review is also run on a bad input that it
must reject: a pitch held in whole eighths for DR-1, reads that wrap at
word 511 for DR-3, a laterally blurred image for FWHM, a raised floor for CR
and a stretched image for CNR. The low-contrast CR bar is run on a model
whose output stage truncates instead of rounding. It misses by +0.652 dB at
0.300 mm and +0.374 dB at 0.190 mm, while the bright disk's CR bar passes on
the same frames (+0.183 and +0.143 dB). The RTL is not compared here, and
the model has been checked only against the scalar chain and the reference,
never against hardware.
