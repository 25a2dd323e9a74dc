Preamble estimator
==================

``rxfe_preamble`` forms the CFO step and the IQ seed of a packet from its preamble. Over the
L-STF and over the second L-LTF period it sums the lag products with and without the conjugate
and the I and Q powers and cross term. It turns both conjugate sums into angles by CORDIC
vectoring, and forms the seed from the pair sums of a field whose carrier rotation separates
image and signal, or from the powers. The arithmetic is given in the numerics chapter. All its state runs on the
gated clock ``gclk``.

Inputs
------

The delay line presents each written sample in phase 0 of its slot and the two lag samples in
phases 3 and 4, as the delay-line note describes. ``est_start`` comes with sample 0 and clears the
sums and every step below. ``est_valid`` comes for samples 0 to 329 only, the lag-16 data for
samples 32 to 159 and the lag-64 data for samples 256 to 319.

Sums
----

Two 16x16 multipliers serve the sums. One squares the sample in the three cycles after
``est_valid`` (I^2, Q^2, IQ) for samples 32 to 159 and 256 to 319. The other takes a copy of the
sample together with its lag partner, because the next sample arrives before the four products
are done, and forms ar*br, ai*bi, ai*br and ar*bi in the four cycles after the lag data. Each
product is added in the next cycle, to the conjugate sum C and to the pair sum B with the other
signs (B = (ar br - ai bi, ai br + ar bi)). I^2 is added to P and to PI - PQ, and Q^2 is added to
P and subtracted from PI - PQ, so the seed reads both terms without an adder.

Both windows use the same seven sums. The L-STF window fills them first, and they are cleared
when the seed steps on the L-STF set end, long before sample 256 (see Seed).

.. list-table::
   :header-rows: 1

   * - Sum
     - Samples
     - Bits
   * - C, B (real, imaginary)
     - 32 to 159, then 256 to 319
     - 40 signed
   * - P = PI + PQ
     - 32 to 159, then 256 to 319
     - 39
   * - PI - PQ, CIQ
     - 32 to 159, then 256 to 319
     - 39 signed

Angles
------

One vectoring CORDIC serves both angles. It takes C16 into its own registers once the last lag-16
product of sample 159 has been added, and C64 once the last lag-64 product of sample 319 has been
added. It scales the pair by eight bits a cycle while that still leaves it too large, then by one
bit, until both parts lie in -65535 to 65535. It then folds the pair into the right half plane and runs 16
iterations, one a cycle, with a barrel shift and a 21-bit add each. A sum of zero gives the angle
zero. The CFO step, ``t64 + 2^18 * ((4 * t16 - t64 + 2^17) >> 18)``, is formed from the two stored
angles when the estimates are released. It lies within -2^19 - 2^17 to 2^19 + 2^17 - 1, so its
register holds 21 bits and ``cfo_step`` is the sign extension.

Seed
----

The seed steps run twice in a packet. The first run takes the L-STF set once the last lag-16
product of sample 159 has been added, in parallel with the first angle. It keeps the quotients
and a flag when the set separates image and signal, and when it ends, either way, the sums are
cleared for the L-LTF window. The steps need at most 50 cycles, and the lag multiplier is free
until sample 256, at least 582 cycles later. The second run takes the L-LTF set once the last
lag-64 product of sample 319 has been added, in parallel with the second angle. When that set
fails the test, the kept L-STF quotients are used if the flag is set, and otherwise the powers.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - Work
   * - Scale
     - The shift s that brings all seven values of the set (P, Cr, Ci, PI - PQ, 2 CIQ, Br, Bi)
       into 16 signed bits, from the OR of their magnitudes
   * - Products
     - One product a cycle on the lag multiplier, whose operand registers take the values
       shifted by s through two 40-to-16 shifters: Ci P first, then Cr Ar, Ci Ai, P Br, Cr Ai,
       Ci Ar and P Bi, each added to the divisor, real or imaginary sum one cycle later. The
       lag multiplier's own operand select is not changed. In the second cycle the test of the
       set (Ci and P non-zero, 4 \|Ci\| >= P) is made on the operand registers, and a failing
       set ends the run at once.
   * - Clamp
     - The divisor D = \|Ci P\| and one sum clamped to -D..D give the dividend, which is
       loaded into the remainder, or the powers give PI - PQ, 2 CIQ and P
   * - Prepare
     - One three-input add forms X + 2D + (D >> 17) in 41 bits, which are bits 57 to 17 of the
       numerator (X + 2D) 2^17 + D. Its upper 40 bits go to the remainder and bit 0 is kept for
       the first step.
   * - Divide
     - 18 restoring steps with one 41-bit subtractor. Steps 1 to 17 shift in D[16:0], which are
       the numerator's low bits. The quotient bits shift into the part's quotient register.

One divider serves both parts. The imaginary part comes first, because its sum (the real image
sum) is complete after the fourth product, while the last three are still being added. Clamp,
prepare and divide then run again for the real part. The seed is 2^17 - q of each part, or zero
when D = 0, and is formed at the release. Because \|X\| <= D, every quotient lies in
65536..196608 and the seed always fits 18 bits.

Release
-------

With the L-LTF set, the estimates are ready 59 cycles after sample 319 arrives: the last operands
are loaded in cycle 18, the imaginary part is divided in cycles 19 to 38 and the real part in
cycles 39 to 58 (figure from the run of ``tests/unit/front/run.py`` on 18 packets, run area-est-01).
Sample 329 arrives 60 cycles after sample 319 at the earliest, so the margin is two cycles.
The estimates are released when they are ready and sample 329 has arrived: ``cfo_step``,
``seed_re`` and ``seed_im`` change at that edge, one cycle after sample 329, and ``est_done`` is
high for one cycle after it. The delay line takes ``est_done`` in the read phase of the same slot,
so the release must not move. A packet that ends before sample 329 is ABORTED by the delay line,
and this rule keeps its estimates out of the outputs, which hold the previous packet's values.
The soft restart clears the sums and steps but leaves the released estimates, which the CFO and
SEED registers show.

Clock gating
------------

``clock_enable`` is computed on ``clk`` and is 1 in every cycle in which a register of the unit
must change: while an input strobe (``est_start``, ``est_valid``, a lag strobe) is present, while
products, angles or quotients are being formed, in the cycle that releases the estimates, in the
cycle after it (to clear ``est_done``), and during the soft restart. Between packets it is 0.
``busy`` is 1 while products, angles or quotients are being formed, which includes every seed
step of both runs, in the cycle that releases the estimates and in the cycle of ``est_done``.

Checks
------

Assertions check that the second angle never starts while the first still runs, that no lag
product or power is summed while the seed steps on the L-STF set run, that each dividend lies
within -D..D, that each quotient lies in its bounds, that a kept L-STF or L-LTF result never has
D = 0, and that the estimates are ready in the cycle after sample 329. ``tests/unit/front/run.py``
compares the step and seed with the model for 18 packets: six generated legacy preambles with
offsets of -300 to 310 kHz and IQ imbalance (L-LTF set, L-STF set and powers, with both signs of
Ci), a preamble whose image is 0.7 times the signal, a noisy L-LTF whose image sums need the
clamp, two preambles whose scaled power is zero although the unscaled test passes, all-zero
samples, constant full-scale samples in four directions, full-scale noise, alternating extremes,
a preamble with power only in the L-STF (so C64 and the powers are zero), and a one-LSB tone.
The bench gates ``gclk`` with a latch model of the clock gate, so a missing enable shows as a
wrong result. It also checks that a packet of 329 samples and a packet cut by a soft restart
release nothing, that a packet after a soft restart inside the seed steps is estimated
correctly, and that the clock stays off while the unit is idle. It also starts a new packet
at sample 162 and gives a soft restart after sample 162, both inside the seed steps on the
L-STF set, and checks that the full packet after each is estimated correctly. Every release
must come exactly two cycles after sample 329 (``est_done``), and a fault that sets
``est_done`` at every start must fail that check.
