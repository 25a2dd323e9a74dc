Preamble estimator
==================

``rxfe_preamble`` forms the CFO step and the IQ seed of a packet from its preamble. It sums the
lag-16 correlation over the L-STF, the lag-64 correlation and the I and Q powers and cross term
over the L-LTF, turns both correlations into angles by CORDIC vectoring, and divides the power
terms for the seed. The arithmetic is given in the numerics chapter. All its state runs on the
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
``est_valid`` (I^2, Q^2, IQ) for samples 192 to 319. The other takes a copy of the sample together
with its lag partner, because the next sample arrives before the four products are done, and forms
ar*br, ai*bi, ai*br and ar*bi in the four cycles after the lag data. Each product is added in the
next cycle.

.. list-table::
   :header-rows: 1

   * - Sum
     - Samples
     - Bits
   * - C16 (real, imaginary)
     - 32 to 159
     - 40 signed
   * - C64 (real, imaginary)
     - 256 to 319
     - 40 signed
   * - PI, PQ
     - 192 to 319
     - 39
   * - CIQ
     - 192 to 319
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

The divider runs after sample 319, in parallel with the second angle. Each quotient
``q = floor(N / 2den)`` is found as ``q' = floor((N + 2^17 * 2den) / 2den)``, which keeps the
numerator positive, by 18 restoring steps of one 41-bit subtraction. Since the power terms bound
``q'`` to the range 65536 to 196608, the seed ``-(q' - 2^17)`` always fits 18 bits, and the saturation of the
numerics chapter never acts. Zero power gives the seed zero. The numerators are formed in two
cycles each, so that no cycle holds more than one wide add.

Release
-------

The estimates are ready at most 53 cycles after sample 319 arrives (figure from the run of
``tests/unit/front/run.py`` on 12 packets). They are released when they are ready and sample 329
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
``busy`` is 1 while products, angles or quotients are being formed.

Checks
------

Assertions check that the second angle never starts while the first still runs and that every
quotient lies in its bounds. ``tests/unit/front/run.py`` compares the step and seed with the model
for 12 packets: four generated legacy preambles with offsets of -212 to 310 kHz and IQ imbalance,
all-zero samples, constant full-scale samples in four directions, full-scale noise, alternating
extremes, a preamble with power only in the L-STF (so C64 and the powers are zero), and a one-LSB
tone. The bench gates ``gclk`` with a latch model of the clock gate, so a missing enable shows as a
wrong result. It also checks that a packet of 329 samples and a packet cut by a soft restart
release nothing, and that the clock stays off while the unit is idle.
