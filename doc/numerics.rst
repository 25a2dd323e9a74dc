Numerics
========

Every unit of the data path is defined by integer arithmetic, and the Python reference model in
``model/rxfe_model`` carries out exactly that arithmetic, one module per unit. The RTL must agree
with the model bit for bit at every unit boundary. This chapter gives the formats, the arithmetic
of each unit, the default step of the LMS loop, and how far the fixed-point receiver departs from a
floating-point one.

Formats and conventions
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Quantity
     - Width
     - Format
   * - Samples x, filter output y, derotator output z, FFT data, tones
     - 16 + 16
     - Q1.15 complex
   * - Filter coefficients w\ :sub:`k`, IQ seed
     - 18 + 18
     - Q1.17 complex
   * - CFO step
     - 24
     - signed, unit 2\ :sup:`-24` turn per sample
   * - Derotator phase phi
     - 24
     - unsigned, unit 2\ :sup:`-24` turn
   * - CORDIC angles
     - 18
     - unit 2\ :sup:`-18` turn
   * - FFT twiddles
     - 18
     - 2\ :sup:`16` = 1.0
   * - Reciprocal mantissas Gr, Gi
     - 18
     - signed integer, value Gr / 2\ :sup:`f`
   * - Reciprocal shift f
     - 5
     - 3 to 24 in use
   * - Block exponent E
     - 3
     - 0 to 6
   * - Fit coefficients A, B
     - 18
     - signed, unit 2\ :sup:`-12`

Two operators are used throughout. ``rnd(v, s) = (v + 2^(s-1)) >> s`` for s >= 1, with an
arithmetic shift, and ``rnd(v, 0) = v``. This rounds half up. ``satN(v)`` clamps v to
[-2\ :sup:`N-1`, 2\ :sup:`N-1` - 1]. Every other operation is exact, so the widths of sums and
products inside a unit follow from their operands. A complex value is written (re, im).

The packet sample index is n (n = 0 is the ``smp_start`` sample), and the data-path index is
d = n - 160, so d = 0 is the first sample of the L-LTF. The FFT windows start 4 samples inside
their guard intervals: d = 28 (LTF1), d = 92 (LTF2) and d = 172 + 80m for symbol m.

Preamble estimator
------------------

The estimator forms exact integer sums over the raw samples, in two windows: the L-STF
(n = 32..159, lag 16) and the second L-LTF period (n = 256..319, lag 64).

* C16, C64 = sums of x[n] conj(x[n-16]) and x[n] conj(x[n-64]) over their windows
* B16, B64 = sums of x[n] x[n-16] and x[n] x[n-64] over the same windows (no conjugate)
* PI, PQ, CIQ = sums of I\ :sup:`2`, Q\ :sup:`2` and I Q over n = 256..319, and the same
  three sums over n = 32..159 for the L-STF set

CORDIC vectoring turns a sum (a, b) into its angle. The smallest s >= 0 with
max(\|a >> s\|, \|b >> s\|) < 2\ :sup:`16` is found, and x = (a >> s) << 2, y = (b >> s) << 2.
If x < 0, both are negated and theta starts at 2\ :sup:`17`, otherwise at 0. Sixteen iterations
i = 0..15 follow. When y >= 0, (x, y) becomes (x + (y >> i), y - (x >> i)) and theta grows by
AT[i], otherwise (x - (y >> i), y + (x >> i)) and theta falls by AT[i]. Both new values use the
old x and y. The table is AT[i] = floor(atan(2\ :sup:`-i`) 2\ :sup:`18` / 2 pi + 0.5), and the
result is theta wrapped to 18 signed bits. A zero sum gives theta = 0.

The CFO step combines the unambiguous lag-16 angle with the precise lag-64 one:

.. code-block:: text

   t16 = vector(C16),  t64 = vector(C64)
   m    = (4 t16 - t64 + 2^17) >> 18
   step = t64 + m 2^18, wrapped to 24 signed bits

The IQ seed separates image and signal by the carrier rotation between the repeats of a
training field. Within a window the signal part of x[n] equals r times that of x[n-64] (or
x[n-16]), and the image part equals conj(r) times it, so x[n] - r x[n-lag] holds only the image
on any channel. For a set (C, B, PI, PQ, CIQ) of one window, with P = PI + PQ and
A = (PI - PQ, 2 CIQ), the tap is

.. code-block:: text

   w = -j (conj(C) A - P B) / (2 Im(C) P)

to first order in the imbalance. It carries a relative error of about \|Q/S\|\ :sup:`2` on a
channel with echoes, where Q and S are the sums of u\ :sup:`2` and \|u\|\ :sup:`2` of the signal
part over the window, and terms of second order in the image, so it is not exact. In integers,
a set is taken as follows:

.. code-block:: text

   s = smallest s >= 0 with v >> s in -32768..32767 for every v of P, Cr, Ci, Ar, Ai, Br, Bi
   p, cr, ci, ar, ai, br, bi = those values >> s       (arithmetic shift)
   valid when p != 0, ci != 0 and 4 |ci| >= p
   D  = |ci| p
   Nr = clamp(cr ar + ci ai - p br, -D, D)
   Ni = clamp(cr ai - ci ar - p bi, -D, D)
   X  = (-sign(ci) Ni, sign(ci) Nr)

The clamp bounds the seed to \|w\| <= 1/2 per part. The L-LTF set is used when it is valid,
else the L-STF set, else the powers of the L-LTF with X = (PI - PQ, 2 CIQ) and D = P. The lag-64
set fails within about 12.6 kHz of multiples of 156.25 kHz, and the lag-16 set within about
50 kHz of multiples of 625 kHz, so the powers are used only near 0 and near the ends of the
CFO range. Both parts are divided the same way, and the seed is (0, 0) when D = 0:

.. code-block:: text

   q = floor(((X + 2 D) 2^17 + D) / (2 D))              round half up of X 2^16 / D, plus 2^17
   seed = (sat18(2^17 - q_re), sat18(2^17 - q_im))

Because \|X\| <= D, q lies in 65536..196608 and the saturation never acts. With the powers this
is the same seed as -(PI - PQ) / (2 P) and -CIQ / P, rounded.

Image-rejection filter
----------------------

The filter adds ``IQ_TAPS`` (K) taps on the conjugate of the input. The history x[d-k] is zero
for d - k < 0, and at d = 0 the coefficients are w\ :sub:`0` = seed and w\ :sub:`k` = 0 for
k >= 1.

.. code-block:: text

   yr = sat16(rnd(xr[d] 2^17 + sum_k (wr_k xr[d-k] + wi_k xi[d-k]), 17))
   yi = sat16(rnd(xi[d] 2^17 + sum_k (wi_k xr[d-k] - wr_k xi[d-k]), 17))

Sample d is filtered with the coefficients that hold the updates from samples 0 to d - 2. The
update from sample d - 1 is still in the loop, and the update from sample d is applied before
sample d + 2 is filtered. The model keeps this one-sample lag, and the RTL must keep it too.

The update from sample d uses y[d-k] = 0 for d - k < 0:

.. code-block:: text

   e_0 = ((yr + yi) sat16(yr - yi), 2 yr yi)
   e_k = (yr yr_k - yi yi_k, yr yi_k + yi yr_k)       k >= 1, (yr_k, yi_k) = y[d-k]
   w_k = sat18(w_k - rnd(e_k, 13 + s))               per component

Mode 1 always uses s = ``track_shift``, and modes 2 and 3 hold the coefficients. Mode 0 adapts
s per block of L = max(``train_len``, 3) samples, and uses ``track_shift`` when ``train_len`` is 0:

.. code-block:: text

   s starts at max(track_shift - 3, train_shift), and so does the target t
   g = sums of (Re e_0 >> 12) and (Im e_0 >> 12) over the samples of the block
   at the end of each block but the first:
     both signs of g as in the block before:  t = max(t - 1, train_shift)
     otherwise:                               t = min(t + 1, track_shift)
   the sample three after the block's last sample takes s = t

The sign of each sum of g is its sign bit, so a sum of 0 counts as positive. Sample d belongs
to block floor(d / L). The decision of the block that ends at sample e takes effect for the
update from sample e + 3 and later. With y normalized to full scale, the step is
2\ :sup:`-s` on the product y[d] y[d-k]. A systematic error keeps the signs and so gets a larger
step, and a noise-dominated gradient flips them and gets a smaller one.

Derotator
---------

The phase starts at phi[0] = 0 and advances by the CFO step modulo 2\ :sup:`24` after every
sample. Sample d is rotated by a = rnd((-phi[d]) mod 2\ :sup:`24`, 6) mod 2\ :sup:`18`. The top
two bits q = a >> 16 select a quarter turn of the input, (yr, yi), (-yi, yr), (-yr, -yi) or
(yi, -yr), without saturation, and the residual r = a & 0xFFFF drives sixteen CORDIC rotations
from x = x0 << 2, y = y0 << 2, z = r. When z >= 0, (x, y) becomes (x - (y >> i), y + (x >> i))
and z falls by AT[i], otherwise (x + (y >> i), y - (x >> i)) and z grows by AT[i]. The output
is (sat16(rnd(x KC, 19)), sat16(rnd(y KC, 19))) with KC = 79595, the inverse CORDIC gain in
Q1.17. The result is z[d] = y[d] exp(-j 2 pi phi[d] / 2\ :sup:`24`) within 3 LSB.

FFT
---

The engine is a 64-point radix-2 decimation-in-time FFT in place. Window sample j is written to
point address bitrev6(j). Pass p = 0..5 (half = 2\ :sup:`p`) runs one butterfly for every block
start s, a multiple of 2\ :sup:`p+1`, and every j < half, on a = X[s+j] and b = X[s+j+half] with
twiddle index t = j (32 >> p):

.. code-block:: text

   p = b c                                         full-precision complex product
   X[s+j]      = (sat16(rnd(ar 2^16 + pr, 17)), sat16(rnd(ai 2^16 + pi, 17)))
   X[s+j+half] = (sat16(rnd(ar 2^16 - pr, 17)), sat16(rnd(ai 2^16 - pi, 17)))

The twiddle c is (WR[t], WI[t]) forward and (WR[t], -WI[t]) inverse, with
WR[t] = floor(65536 cos(2 pi t / 64) + 0.5) and WI[t] = floor(-65536 sin(2 pi t / 64) + 0.5).
After six passes, address k holds bin k, which is (1/64) sum x[j] W\ :sup:`jk`. Address a of set s
lives in bank parity(a) at row 32 s + (a >> 1). The model gives these as ``bank_of`` and
``bank_row`` in ``rxfe_model.fft``.

Channel estimate
----------------

The raw legacy estimate is Hraw(k) = L(k) rnd(X1(k) + X2(k), 1) per component for the 52 used
tones, where X1 and X2 are the two L-LTF windows and the sign change saturates to 16 bits. The HT
estimate is Hraw(k) = HT-LTF(k) X(k) for k = +-1..+-28 from the HT-LTF window (seq 4).

The smoothed estimate is the 16-tap channel that best fits the raw estimate. Because every window
starts 4 samples early, a flat channel reads H S(k) with S(m) = exp(-j pi m / 8) = W\ :sup:`4m`,
which is taken from the twiddle table with W\ :sup:`t+32` = -W\ :sup:`t`, and taps 0 to 15 of
the estimate cover the channel from 4 samples ahead to 11 samples late. The fit minimizes

.. code-block:: text

   sum over used k  |Hraw(k) - Hfit(k)|^2  +  2^-6 sum over the other k  |F(k) - Hfit(k)|^2

over the 16 taps of Hfit, where F is the slope fill below. With a weight of 1 on the fill this is
the plain cut of the filled spectrum at tap 15, which leaves an error on the outer tones whenever
the channel is not flat, because the fill continues only the slope and not the channel's ripple.
With the weight of 2\ :sup:`-6` the fill only settles the directions that the used tones leave
open. The solution is h = M t, where t holds taps 0 to 15 of the inverse FFT of the raw estimate
with the fill weighted by 2\ :sup:`-6`, and M = 64 (Gu + 2\ :sup:`-6` Ge)\ :sup:`-1` with the Gram
matrices Gu and Ge of taps 0 to 15 over the used and the other bins. M is real, symmetric and
symmetric about its centre, its eigenvalues lie between 1 and 57.6 (legacy) or 20.8 (HT), and one
M serves each edge tone e (26 legacy, 28 HT).

The block exponent E is found in two steps. The bin exponent E1 is the largest value in 0..6 with
(P << E1) <= 16383, where P is the largest \|hr\| or \|hi\| of Hraw over the used tones. E1 = 6
when P = 0 and E1 = 0 when P > 16383. The fill uses
rot(h, m, s) = (sat16(rnd(hr cr - hi ci, s)), sat16(rnd(hr ci + hi cr, s))) with c = S(m):

.. list-table::
   :header-rows: 1

   * - Bins
     - Value
   * - -e..e but 0
     - rot(Hraw(k), 0, 16 - E1), which is Hraw(k) 2\ :sup:`E1`
   * - k > e
     - rot(Hraw(e), k - e, 22 - E1)
   * - k < -e
     - rot(Hraw(-e), k + e, 22 - E1)
   * - 0
     - (sat16(rnd(P1r + P2r, 23 - E1)), sat16(rnd(P1i + P2i, 23 - E1))) with the unrounded products
       P1 = Hraw(-1) S(1) and P2 = Hraw(1) S(-1)

The inverse FFT of the filled bins gives t. The tap exponent E2 is the largest value in
0..6 - E1 with (T << E2) <= 16383, where T is the largest \|tr\| or \|ti\| over taps 0 to 15,
and E2 = 6 - E1 when T = 0. E = E1 + E2, and EXPONENT reads E.

The fit is applied folded about the centre. For j = 0..7 the pair sums and differences are
s(j) = rnd(t(j) + t(15-j), 1) and d(j) = rnd(t(j) - t(15-j), 1) per component, which always fit
16 bits. With the symmetric 8x8 halves A(i, j) = M(i, j) + M(i, 15-j) and
B(i, j) = M(i, j) - M(i, 15-j), rounded to 18-bit integers in units of 2\ :sup:`-12`
(``FIT_TABLE`` in ``rxfe_model.equalizer``, whose ``fit_table`` derives them), each pair of taps is

.. code-block:: text

   p = sum over j of A(i, j) s(j),   q = sum over j of B(i, j) d(j)        exact, per component
   h(i)      = sat16(rnd(p + q, 12 - E2))
   h(15 - i) = sat16(rnd(p - q, 12 - E2))                                   i = 0..7

The largest entry is 68,152, and the sums stay below 2\ :sup:`35` for any 16-bit taps. Taps 16
to 63 are 0, and the forward FFT gives Hs(k), which is about H(k) 2\ :sup:`E-6`. No fitted tap
saturates in the tone check, the comparison below or the unit bench's packets while P <= 16383.
With a larger P (E1 = 0) the inverse transform and the fit can saturate, for example with a
strong carrier on a used tone during the training field, and the unit bench has two such
packets. For a flat channel \|Hs\| is about 290 from -6 to -18 dBFS and halves for every 6 dB
below, because E stops at 6. This precision and the rounding of the two transforms set the
model's distance from the floating-point receiver at low levels.

Reciprocal
----------

The target is G(k) = conj(Hs) 2\ :sup:`8+E` / \|Hs\|\ :sup:`2`, so that a tone X = H d comes out
as Z = 16384 d. G is stored as 18-bit mantissas (Gr, Gi) and a shift f, and G = (Gr + j Gi) /
2\ :sup:`f`. One tone takes one restoring division of 17 steps:

.. code-block:: text

   n = hr^2 + hi^2                                   if n == 0: hr = 1, hi = 0, n = 1
   z = leading zeros of n in 32 bits                 0 .. 31
   q = floor((2^48 - 1) / (n << z))                  17 quotient steps, q in [2^16, 2^17)
   t = 16 - ((z + 1) >> 1)
   Gr = sat18(rnd(hr q, t)),  Gi = sat18(rnd(-hi q, t))
   f = 24 - E - (z >> 1)                             3 .. 24

The division starts with the remainder 2\ :sup:`31` - 1, which is below the divisor, and each of
the 17 steps doubles the remainder, adds 1, and subtracts the divisor when it fits, which sets
that quotient bit. A radix-4 divider can produce the same quotient. Because the normalized
divisor lies in [2\ :sup:`31`, 2\ :sup:`32`), \|hr q\| and \|hi q\| stay below
2\ :sup:`t+17`, so the mantissas use 17 to 18 bits and saturate only when rounding reaches
+2\ :sup:`17`. Over 200,000 random estimates the relative error of G stayed below 2.5e-5.

A zero estimate is replaced by Hs = (1, 0), the smallest non-zero one. It gives the saturated
reciprocal Gr = 131071, Gi = 0, f = 9 - E, a gain of 2\ :sup:`8+E`, so every tone of that bin
saturates unless X is small. No other input needs a special case.

Equalizing and format detection
-------------------------------

Each tone is Z = (sat16(rnd(xr Gr - xi Gi, f)), sat16(rnd(xr Gi + xi Gr, f))). In auto format,
seq 1 is equalized with the legacy reciprocals and the packet is HT-mixed when the sum of \|Zi\|
exceeds twice the sum of \|Zr\| over the 48 legacy data tones (all used tones but -21, -7, 7 and
21). Both sums have 22 bits, and the comparison is exact. Over 336 packets at SNR 10 to 35 dB,
with requirement 7's imbalance and offsets of up to 100 kHz, the ratio of the imaginary to the
real sum lies between 0.007 and 1.32 for legacy packets of every modulation and at 3.09 or above
for HT-mixed packets (``python3 -m model.format_margin``, run format-01). The data of a legacy
symbol can still cross the threshold by chance. Without noise, 5.6e-9 of 64-QAM symbols and
2e-11 of 16-QAM symbols do, and the packet is then taken as HT-mixed. BPSK and QPSK symbols
never do.

Packet handling in the model
----------------------------

The model splits the sample list into packets at every ``smp_start`` and wherever 48 or more
cycles without a sample lie between two samples (a gap field of 49 or more). It makes the following choices where the RTL's timing could matter, and the test
cases stay clear of the boundaries:

* A packet of fewer than 330 samples (320 plus the estimator's longest latency of 10 slots) is
  ABORTED with 0 symbols and leaves the channel store as it was. No case has 320 to 329 samples.
* The data path filters every stored sample of a packet. A symbol whose window ends after the last
  sample is dropped, and the report counts the delivered symbols.
* In auto format a packet that ends before seq 1 is complete reports the legacy format.
* The channel store holds Hraw, Hs and both reciprocal words at the used tones only, and 0 in
  every other bin. An HT estimate replaces the legacy words when seq 4 is complete.

LMS step
--------

The LMS register resets to **0x01000F60**:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - mode
     - 0 (adaptive step)
   * - train_shift
     - 6, the largest step
   * - track_shift
     - 15, the smallest step
   * - train_len
     - 256 samples a block

The step starts at shift 12. A seed from the training-field pairs is usually better than 45 dB,
and shift 12 leaves it nearly in place while the first blocks show whether the gradient still
points one way.

Requirement 7 is judged on full-band traffic. The figure of record takes 4 legacy packets of 55
and 4 HT-mixed packets of 50 data symbols (4640 and 4560 data-path samples), 64-QAM on every
used tone at -12 dBFS (the level and modulation of the workload case), a flat channel without
added noise, 1.5 dB and 6 degrees of imbalance and a 100 kHz offset. After each packet the
coefficients that the COEF registers hold (without the update from the last sample) are rated
as the mean over the used tones of \|image\|\ :sup:`2` / \|direct\|\ :sup:`2` for the injected
imbalance, and the figure is the lowest over the packets. The rows marked "tones" measure the
power on the negative tones against the positive tones with data on tones +1 to +26 only, over
the symbols whose windows start 4,000 samples or more after the end of the L-LTF (seq 50 to 55).
The rows marked "COEF" rate the coefficients after the packet as above, with the one-sided data
of the tones rows unless they say full band. ``python3 -m model.image`` (about 40 s, run
format-01) gives the image below the signal, lowest and mean over the packets:

.. list-table::
   :header-rows: 1

   * - Case
     - Packets
     - Lowest
     - Mean
   * - Full band, figure of record
     - 8
     - 52.6 dB
     - 55.2 dB
   * - Test case ``irr``, tones
     - 1
     - 54.4 dB
     -
   * - One-sided, flat, tones
     - 8
     - 54.3 dB
     - 55.8 dB
   * - One-sided, flat, seed only (LMS held), tones
     - 8
     - 55.1 dB
     - 55.2 dB
   * - One-sided, flat, no correction, tones
     - 8
     - 20.1 dB
     - 20.2 dB
   * - Echo of half amplitude 7 samples later, 100 kHz, tones
     - 8
     - 50.3 dB
     - 50.8 dB
   * - Same echo, seed only
     - 8
     - 50.3 dB
     - 50.5 dB
   * - Same echo, no offset, tones
     - 8
     - 35.3 dB
     - 39.2 dB
   * - Same echo, no offset, seed only
     - 8
     - 16.8 dB
     - 16.8 dB
   * - Same echo, no offset, no correction
     - 8
     - 20.0 dB
     - 20.0 dB
   * - Full band, SNR 30 dB, COEF
     - 8
     - 44.8 dB
     - 51.0 dB
   * - Full band, SNR 25 dB, COEF
     - 8
     - 40.4 dB
     - 46.8 dB
   * - Full band, -6 dBFS, COEF
     - 8
     - 46.0 dB
     - 51.6 dB
   * - Full band, -18 dBFS, COEF
     - 8
     - 54.0 dB
     - 55.2 dB
   * - Full band, 0 / 10 / 50 / 150 / 300 / -250 kHz, COEF
     - 4 each
     - 47.6 / 42.5 / 54.1 / 48.3 / 50.1 / 51.3 dB
     -
   * - Full band, 618 kHz, COEF
     - 4
     - 27.9 dB
     - 29.4 dB
   * - One-sided, SNR 30 dB, -14 / 16 / 170 kHz, COEF
     - 8 each
     - 43.7 / 41.9 / 43.0 dB
     -
   * - One-sided, SNR 25 dB, 100 kHz, COEF
     - 8
     - 41.7 dB
     - 48.6 dB
   * - One-sided, SNR 30 dB, -18 / -6 dBFS, COEF
     - 8 each
     - 46.0 / 47.1 dB
     -
   * - One-sided, 618 kHz, COEF
     - 4
     - 43.8 dB
     - 46.9 dB
   * - Echo, 8 / 0 kHz, COEF
     - 4 each
     - 36.0 / 34.3 dB
     -

The requirement of 40 dB after 4,000 samples holds in every row on a flat channel but one, with
12.6 dB of margin on the figure of record. Full-band data carries its own noise in the gradient:
the pairs of tones k and -k give y\ :sup:`2` a component near DC that no average over 4,600
samples removes. A diagnostic run outside the repository solved E[y\ :sup:`2`] = 0 exactly over
the whole data path of each packet of the figure of record, with no step at all, and reached
37.4 dB at the lowest, so no step schedule on the data alone meets 40 dB. The figure therefore rests on the seed, and the adaptive step keeps the seed
where the gradient is noise and moves away from it where the gradient keeps its direction.

Full-band data at 618 kHz misses (27.9 dB). Near the ends of the CFO range neither training field
separates image and signal, because both rotations are close to a multiple of pi, and the powers
give a seed that the offset biases. Full-band data cannot correct that seed within 4,000
samples. One-sided data at the same offset reaches 43.8 dB.

On the echo channel without offset the seed comes from the powers, which the echo biases (16.8 dB
against 20.0 dB without correction), because the training field is not a circular signal and the
echo changes its I/Q cross terms. The loop then reaches 35.3 dB in the tones rows, which misses
40 dB. With an offset the pair seed is unbiased to first order on the echo (50.3 dB).

Model against floating point
----------------------------

The figures below are from IQ_TAPS = 2. The two tables of this section were made before the pair
seed and the adaptive step, with LMS = 0x0C000A80 (train_shift 8 up to sample 3072, then
track_shift 10) and the seed from the powers over n = 192..319. ``model/float_receiver.py`` still
runs that seed and those steps, so a run of ``python3 -m model.compare`` today sets the present
model against the earlier algorithm in the columns that name the float receiver. The model's
error against the sent symbols with the present seed and step (same command, run iq-lms-03) is
given after the tables.

The floating-point receiver in ``model/float_receiver.py`` runs the same algorithm as the model
on the same quantized samples: the same sums and seed, the LMS with step 2\ :sup:`-s` and the same
one-sample lag, an exact derotator, the numpy FFT scaled by 1/64, the same fill and 16-tap
smoothing, and exact reciprocals. ``python3 -m model.compare`` (about 2 s) gives the EVM over the
data symbols of 3 packets of 10 64-QAM symbols per row, with a 20 kHz offset and no noise beyond
the input quantization. The rows marked default use the LMS reset value, and the rows marked hold
use LMS = 0x2, which keeps the seed for the whole packet. The multipath channel has paths at -1, 0.5, 2.5 and 6 samples (relative
gains 0.36, 1, 0.39 and 0.15).

.. list-table::
   :header-rows: 1

   * - LMS
     - Format
     - Channel
     - dBFS
     - Model against float
     - Model against sent
     - Float against sent
   * - default
     - legacy
     - flat
     - -6
     - -34.9
     - -25.8
     - -26.5
   * - default
     - legacy
     - flat
     - -18
     - -51.5
     - -40.7
     - -41.0
   * - default
     - legacy
     - multipath
     - -6
     - -29.9
     - -18.2
     - -18.8
   * - default
     - legacy
     - multipath
     - -18
     - -51.5
     - -19.3
     - -19.3
   * - default
     - HT-mixed
     - flat
     - -6
     - -37.0
     - -25.1
     - -25.5
   * - default
     - HT-mixed
     - flat
     - -18
     - -51.0
     - -40.6
     - -41.0
   * - default
     - HT-mixed
     - multipath
     - -6
     - -30.5
     - -20.9
     - -21.9
   * - default
     - HT-mixed
     - multipath
     - -18
     - -51.1
     - -20.6
     - -20.6
   * - hold
     - legacy
     - flat
     - -6
     - -36.5
     - -31.1
     - -33.4
   * - hold
     - legacy
     - flat
     - -18
     - -50.9
     - -41.2
     - -41.7
   * - hold
     - legacy
     - multipath
     - -6
     - -30.9
     - -17.8
     - -18.1
   * - hold
     - legacy
     - multipath
     - -18
     - -50.6
     - -22.0
     - -22.0
   * - hold
     - HT-mixed
     - flat
     - -6
     - -39.6
     - -30.7
     - -32.0
   * - hold
     - HT-mixed
     - flat
     - -18
     - -50.0
     - -40.8
     - -41.5
   * - hold
     - HT-mixed
     - multipath
     - -6
     - -30.4
     - -20.9
     - -22.0
   * - hold
     - HT-mixed
     - multipath
     - -18
     - -51.1
     - -20.1
     - -20.1

At -18 dBFS the model is 50 to 52 dB from the floating-point receiver. At -6 dBFS the input clips
on OFDM peaks, and the filter and derotator outputs then saturate where the floating-point
receiver does not (in one flat packet 6 of 1,040 data-path samples, in one multipath packet 20),
which dominates the difference of 30 to 40 dB. These sample counts come from a diagnostic run
of the model outside the repository.

On the multipath channel both receivers are limited near -20 dB by the estimates made on the
training fields, not by the smoothing. A diagnostic run (outside the repository) of the
floating-point receiver with the LMS held, on the same channel at -18 dBFS in legacy packets,
gives -21.2 dB, then -37.5 dB with the exact offset and a zero seed, and -44.9 dB when the
smoothing is left out as well. The seed and the offset estimate are biased by the channel on
the training fields. The rest of the smoothing error comes from the fractional paths, whose
responses reach past the 16 taps.

The band-edge tones of an HT-mixed packet on a flat noiseless channel without offset, with the
default LMS, are given below (EVM against the sent symbols in dB, same command):

.. list-table::
   :header-rows: 1

   * - dBFS
     - -28
     - -27
     - -26
     - 26
     - 27
     - 28
   * - -6, model
     - -25.7
     - -27.6
     - -27.4
     - -27.3
     - -26.8
     - -26.0
   * - -6, float
     - -26.0
     - -27.9
     - -27.6
     - -27.7
     - -27.0
     - -26.3
   * - -18, model
     - -46.6
     - -47.7
     - -48.6
     - -48.6
     - -48.3
     - -48.8
   * - -18, float
     - -49.2
     - -50.4
     - -50.6
     - -51.6
     - -51.3
     - -50.9

Tones 27 and 28, which only the HT-LTF estimate covers, are as good as tone 26. At -6 dBFS all
three are limited by the LMS noise described above.

With the pair seed and the adaptive step, and before the channel fit below, the model's error
against the sent symbols in the default rows was (run iq-lms-03):

.. list-table::
   :header-rows: 1

   * - Format
     - Channel
     - -6 dBFS
     - -18 dBFS
   * - legacy
     - flat
     - -31.0
     - -45.2
   * - legacy
     - multipath
     - -17.9
     - -18.6
   * - HT-mixed
     - flat
     - -29.5
     - -45.6
   * - HT-mixed
     - multipath
     - -19.6
     - -19.0

The band-edge tones 26 to 28 and -26 to -28 of the same HT-mixed packets read -30.3 to -31.8 dB at -6 dBFS
and -44.8 to -55.7 dB at -18 dBFS, so the LMS noise no longer limits them at -6 dBFS.

Per-tone EVM
------------

Every tone must stay within -30 dB EVM on a flat channel and within -25 dB on a two-path channel
(an echo of 0.3 + 0.2j, 3 samples late). ``make check-tones-all`` measures the worst tone at
-18 dBFS with the LMS held and no offset, over 2 packets of 6 64-QAM symbols per format (the data
symbols only). ``make check-tones`` runs the flat channel alone, and ``make
check-tones-selftest`` must see the check fail with a constant edge fill.

.. list-table::
   :header-rows: 1

   * - Format
     - Flat
     - Two-path
   * - legacy
     - -44.5 dB (tone -1)
     - -27.4 dB (tone -7)
   * - HT-mixed
     - -45.2 dB (tone -12)
     - -29.8 dB (tone -6)

On the two-path channel the worst tones are no longer the outer ones. What remains is mostly the
IQ seed, which the echo biases on the L-LTF (see the design review, S2). In a diagnostic run of
the check outside the repository, with the seed forced to 0, the two-path figures are -31.4 dB
(legacy) and -36.6 dB (HT-mixed), and with a perfect channel estimate and the seed of the
preamble they are -28.2 and -31.6 dB.

Reference model and test cases
------------------------------

Run the commands from the top of the repository with Python 3.11 and numpy:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 -m model.cases``
     - Rewrites every test case in ``tests/cases`` (about 2 s). The output is the same on every
       run.
   * - ``python3 -m model.trace [CASE ...]``
     - Writes per-unit traces of the named cases to ``build/model/trace/CASE``, with a README
       that lists the files.
   * - ``python3 -m model.image``
     - Prints the image-rejection figures above (about 40 s).
   * - ``python3 -m model.format_margin``
     - Prints the ratio of the format test's sums by format, modulation, SNR and imbalance, and
       fails on a packet detected wrongly (about 10 s).
   * - ``python3 -m model.compare``
     - Prints the EVM tables above.

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
   * - workload
     - Three HT-mixed packets of 20 64-QAM symbols at -12 dBFS, mild multipath, offsets and small
       imbalance, idle gaps of 120 cycles, format auto
   * - irr
     - One legacy packet of 55 data symbols with energy on tones +1 to +26 only, 1.5 dB, 6
       degrees, 100 kHz, -12 dBFS. The image is measured on seq 50 to 55.
   * - multipath
     - Legacy, paths at -1, 0.5, 2.5 and 6 samples
   * - lowlevel
     - Legacy at -18 dBFS with tone +10 faded by about 30 dB
   * - ht_auto, ht_forced
     - HT-mixed, auto format, and format forced to HT by a CONTROL write
   * - legacy
     - Legacy, 20 64-QAM symbols at -12 dBFS
   * - backtoback
     - A packet ended by ``smp_start`` 30 cycles after its last sample, an HT-mixed packet cut in
       seq 7, a 250-sample ABORTED packet and a clean last packet

Each case's ``meta.txt`` gives the CFO step, seed, block exponents and final coefficients of every
packet. The final coefficients in ``meta.txt`` include the update from the last data-path sample,
which the block never applies: the COEF registers read the coefficients without it, and
``registers.hex`` holds those values.
