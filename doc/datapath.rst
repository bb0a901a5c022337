Pixel chain arithmetic
======================

This chapter defines every word width and rounding step from the front-end
sample to the 16-bit output pixel. The bit-exact model in ``model/`` and the
RTL both follow it, and a frame computed by either must match the other bit
for bit. Integer division by a power of two is written ``>>>`` and always
means an arithmetic shift (floor). ``isqrt(x)`` is the floor of the square
root of a non-negative integer.

Sizes
-----

===================  =====================================================
Quantity             Value
===================  =====================================================
Elements             64, element ``e`` = 0..63 (channel number equals element)
Samples per trace    512, index ``j`` = 0..511, 20 MS/s
Lines                128, line ``l`` = 0..127
Depth points         512, depth ``z`` = 0..511, one sample apart
Output rows          256, row ``r`` = 0..255
Delay unit           one eighth of a sample
===================  =====================================================

Conditioning
------------

A raw sample ``x`` is a 12-bit two's complement ADC code. Each channel has an
offset ``o`` (12-bit signed) and a gain ``g`` (16-bit unsigned, UQ2.14, so
16384 is unity). The conditioned sample is::

    c = sat12(((x - o) * g + 8192) >>> 14)

where ``sat12`` clips to -2048..2047. A clipped sample of an unmasked
channel counts toward the frame's saturation count. A channel whose bit is
set in the element mask is written as zero in the trace bank, whatever its
input, so it also reads as zero in a raw-trace payload.

Trace bank words
----------------

Every element has one 512-word bank per buffer. Word ``n`` holds three
consecutive conditioned samples::

    word[n][11:0]  = c[n]
    word[n][23:12] = c[n+1]
    word[n][35:24] = c[n+2]

with ``c[512] = c[513] = 0``. Word ``n`` is written when sample ``n+2``
arrives, and words 510 and 511 are written with their padding when the
capture of sample 511 completes.

Geometry and delays
-------------------

The pitch register ``P`` is the element pitch in samples as an unsigned
UQ3.16 number (19 bits). It folds in the speed of sound: a 0.300 mm pitch at
1540 m/s and 20 MS/s is 3.8961 samples, or ``P = 255335``. Line ``l`` lies
at ``l/2`` pitches from the centre of element 0, so the signed lateral
distance from element ``e`` to line ``l`` in eighths of a sample is
``(l - 2e) * P / 2**14``. The squared distance is rounded once::

    m    = (l - 2*e) * P                     (27-bit signed, exact)
    A    = (m*m + 2**27) >>> 28              (at most 24 bits)

The depth term is exact, ``Z = 64 * z*z``, and the radicand is
``R = A + Z`` (at most 25 bits). The one-way time of flight in eighths is
``R``'s square root rounded to nearest::

    d = isqrt(R)
    if R > d*d + d:  d = d + 1               (at most 13 bits)

No tie can occur because ``R`` is an integer. The delay index adds the
frame offset ``O`` (signed, in eighths, see below)::

    D = d + O                                (14-bit signed)
    j = D >>> 3                              (sample index, may be < 0 or > 511)
    f = D & 7                                (fraction in eighths)

The error of ``d`` against the exact time of flight is at most 1/16 + 1/256
sample wherever the time of flight is at least one sample, because the only
roundings are that of ``A`` (half a unit, which moves the root by at most
1/32 eighth there) and the final one. Shorter flights occur only where
``A = 0``, which is exact.

Frame offset
------------

The left side latches the sample counter ``n_f`` of the word it is receiving
and the ``sclk_l`` cycle ``p`` (0..5) within that word on the same edge at
which the fire request reaches it. Both sides capture 512 words starting at
counter ``n_s = n_f + 4`` (mod 256). The frame offset is::

    O = DELAY_OFFSET + phase_eighths[p]
    phase_eighths = [0, 1, 3, 4, 5, 7]       (round(8p/6))

``DELAY_OFFSET`` is a signed 12-bit register that defaults to -32, the
four-word start advance, and absorbs the front end's own latency.

Interpolation
-------------

The two pixels of a cycle are at depths ``z0 = 2k`` and ``z1 = 2k+1`` of one
line. For each element the bank is read once, at::

    a = clamp(j0, 0, 511)

Pixel ``i`` (0 or 1) of that element is in range when ``0 <= j_i <= 511``.
For a pixel in range, ``j_i - a`` is 0 or 1 and selects the pair of samples
``(u, v) = (c[j_i], c[j_i + 1])`` from the word. The interpolated sample is::

    s = (u * (8 - f_i) + v * f_i + 4) >>> 3     (12-bit signed)

An element contributes to a pixel when the pixel is in range and the
element is not masked. For each pixel::

    S = sum of s       over contributing elements   (18-bit signed)
    Q = sum of s*s     over contributing elements   (29-bit unsigned)
    N = number of contributing elements             (7 bits)

Coherence window and normalization
----------------------------------

With ``h = (W - 1) / 2`` for the window length ``W`` (odd, 1 to 15) and the
per-pixel terms ``a(z) = S(z)**2`` and ``b(z) = N(z) * Q(z)`` (35 bits each),
the window sums of a line are::

    SA(z) = sum over w = -h..h of a(z + w)
    SB(z) = sum over w = -h..h of b(z + w)

where terms outside depth 0..511 of the same line are zero. ``SA <= SB``
always holds, by the Cauchy-Schwarz inequality. The coherence factor is a
Q1.15 number (32768 is one)::

    if SB == 0:  CF = 0
    else:
        lz = number of leading zeros of SB as a 40-bit word
        An = SA << lz ;  Bn = SB << lz
        a  = An >> 24                         (16 bits)
        bi = (Bn >> 29) & 1023                (10-bit ROM index)
        CF = min(32768, (a * RECIP[bi] + 32768) >> 16)

    RECIP[bi] = floor(2**26 / (1024 + bi) + 1/2)     (17 bits, one EBR)

The weighted pixel keeps the LSB of ``S``, one bit finer than the output
pixel's unit of ``S/2``::

    y = (CF * S + 16384) >>> 15               (18-bit signed)

Because ``S`` lies in -131072..131008 and ``CF`` is at most one, ``y`` lies
in the same range.

Envelope
--------

The envelope follows depth within one line, again with zeros outside depth
0..511. The quadrature signal comes from a 15-tap Hilbert FIR whose odd taps
are the ideal ``2/(pi k)`` under a 17-point Hamming window,
``0.54 + 0.46 cos(pi k / 8)``, in Q16. The magnitude is rounded to nearest::

    H = {1: 40261, 3: 9958, 5: 3037, 7: 686}
    q(z)  = sum over k in (1, 3, 5, 7) of H[k] * (y(z - k) - y(z + k))
    qs(z) = (q(z) + 32768) >>> 16             (19-bit signed, |qs| < 2**18)
    R(z)  = y(z)**2 + qs(z)**2                (36 bits)
    m(z)  = isqrt(R(z))
    if R(z) > m(z)**2 + m(z):  m(z) = m(z) + 1    (18 bits unsigned)

Decimation and output
---------------------

Row ``r`` of a line is a [1 2 1] low-pass sample of the magnitude at depth
``2r``, with ``m(-1) = 0``. The sum is kept whole::

    e(r) = m(2r - 1) + 2*m(2r) + m(2r + 1)    (20 bits)

The output pixel divides by 8, which removes the filter's gain of four and
the extra bit of ``y``, applies the shift register ``OUT_SHIFT`` (0..15) with
one rounding, and saturates::

    p(r) = min(65535, (e(r) + 2**(OUT_SHIFT + 2)) >> (OUT_SHIFT + 3))

At ``OUT_SHIFT`` 0 one pixel LSB is one unit of ``S/2``. After ``y`` only
``qs``, the magnitude and this step are rounded, each to nearest, so a
background a few LSB high keeps its mean.

Payload layout
--------------

An image payload is 16,384 words, line-major. Word ``l*128 + k`` holds row
``2k`` in bits 15:0 and row ``2k+1`` in bits 31:16 of line ``l``.

A raw-trace payload is also 16,384 words, element-major. Word ``e*256 + k``
holds conditioned samples ``2k`` (bits 15:0) and ``2k+1`` (bits 31:16) of
element ``e``, each sign-extended to 16 bits.
