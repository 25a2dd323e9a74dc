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
signs (B = (ar br - ai bi, ai br + ar bi)).

.. list-table::
   :header-rows: 1

   * - Sum
     - Samples
     - Bits
   * - C16, B16 (real, imaginary)
     - 32 to 159
     - 40 signed
   * - C64, B64 (real, imaginary)
     - 256 to 319
     - 40 signed
   * - PI, PQ of each window
     - 32 to 159, 256 to 319
     - 39
   * - CIQ of each window
     - 32 to 159, 256 to 319
     - 39 signed

Angles
------

One vectoring CORDIC serves both angles. It starts on C16 once the last lag-16 product of sample
159 has been added, which leaves the whole L-LTF for it, and on C64 once the last lag-64 product of
sample 319 has been added. It scales
the pair by eight bits a cycle while that still leaves it too large, then by one bit, until both
parts lie in -65535 to 65535. It then folds the pair into the right half plane and runs 16
iterations, one a cycle, with a barrel shift and a 21-bit add each. A sum of zero gives the angle
zero. The CFO step, ``t64 + 2^18 * ((4 * t16 - t64 + 2^17) >> 18)``, is formed from the two stored
angles when the estimates are released.

Seed
----

The seed steps start once the last lag-64 product of sample 319 has been added, in parallel with
the second angle, and try the L-LTF set, then the L-STF set, then the powers.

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
       set hands over to the next one at once.
   * - Clamp
     - The divisor D = \|Ci P\| and both sums clamped to -D..D give the dividends, or the
       powers give PI - PQ, 2 CIQ and P
   * - Divide
     - Both parts at once, each by its own 41-bit restoring subtractor: the numerator
       (X + 2D) 2^17 + D is formed in two cycles (one wide add each), then 18 steps give the
       quotient q, and the seed is 2^17 - q, or zero when D = 0

Because \|X\| <= D, every quotient lies in 65536..196608 and the seed always fits 18 bits.

Release
-------

The estimates are ready at most 46 cycles after sample 319 arrives (figure from the run of ``tests/unit/front/run.py`` on 18 packets). They are released when they are ready and sample 329
has arrived: ``cfo_step``, ``seed_re`` and ``seed_im`` change at that edge, and ``est_done`` is high
for one cycle. A packet that ends before sample 329 is ABORTED by the delay line, and this rule
keeps its estimates out of the outputs, which hold the previous packet's values. The soft restart
clears the sums and steps but leaves the released estimates, which the CFO and SEED registers show.

Clock gating
------------

``clock_enable`` is computed on ``clk`` and is 1 in every cycle in which a register of the unit
must change: while an input strobe (``est_start``, ``est_valid``, a lag strobe) is present, while
products, angles or quotients are being formed, in the cycle that releases the estimates, in the
cycle after it (to clear ``est_done``), and during the soft restart. Between packets it is 0.
``busy`` is 1 while products, angles or quotients are being formed, which includes every seed
step.

Checks
------

Assertions check that the second angle never starts while the first still runs, that both
dividends lie within -D..D and that every quotient lies in its bounds. ``tests/unit/front/run.py``
compares the step and seed with the model for 18 packets: six generated legacy preambles with
offsets of -300 to 310 kHz and IQ imbalance (L-LTF set, L-STF set and powers, with both signs of
Ci), a preamble whose image is 0.7 times the signal, a noisy L-LTF whose image sums need the
clamp, two preambles whose scaled power is zero although the unscaled test passes, all-zero
samples, constant full-scale samples in four directions, full-scale noise, alternating extremes,
a preamble with power only in the L-STF (so C64 and the powers are zero), and a one-LSB tone.
The bench gates ``gclk`` with a latch model of the clock gate, so a missing enable shows as a
wrong result. It also checks that a packet of 329 samples and a packet cut by a soft restart
release nothing, that a packet after a soft restart inside the seed steps is estimated
correctly, and that the clock stays off while the unit is idle.
