tone-evm-02: weighted least-squares fit of 16 taps
==================================================

Replacing one stage of the model at a time by its floating-point form located the two-path
error in the fill. With the true channel in the empty bins the cut at tap 15 costs nothing (with
the IQ seed forced to 0, -51.9 dB in both formats), while float smoothing with the slope fill
keeps the error (-24.2 dB legacy, -17.4 dB HT-mixed). The fill continues only the slope, so the
spectrum jumps where the two edge fills meet at bin 32 (0.71 of \|H\| legacy, 0.67 HT), and the cut
spreads the jump over about four bins. HT-mixed is worse because tone 28 is 4 bins from the jump
and tone 26 is 6. Rounding in the half-scaled transforms costs 0.5 dB on the two-path channel but
sets the flat figure (-32.3 dB against -54.7 dB with float smoothing), because the old block
exponent acted after the inverse transform, whose taps were about 570 LSB at -18 dBFS. The
reciprocal costs nothing measurable. These stage-by-stage runs were made outside the repository.

The change fits 16 taps to the used tones by least squares, with the slope fill kept as a prior
of weight 2^-6, and applies the fit matrix folded about its centre on the shared multipliers
(phases COPY and FIT replace PEAK and SCALE). The block exponent is split into a bin exponent
ahead of the inverse transform and a tap exponent on the fit's output. The estimate takes 1800
cycles instead of 1791. The plan was reviewed before the RTL changed, and the five findings are
rows T1 to T5 of the design review.

``make check-tones-all`` (worst tone, tone in parentheses):

.. list-table::
   :header-rows: 1

   * - Packet
     - Flat, before
     - Flat, after
     - Two-path, before
     - Two-path, after
   * - legacy
     - -32.3 dB (-1)
     - -44.6 dB (-1)
     - -23.7 dB (-24)
     - -27.4 dB (-7)
   * - HT-mixed
     - -40.5 dB (-16)
     - -45.2 dB (-12)
     - -17.4 dB (-28)
     - -29.8 dB (-6)

.. code-block:: text

   tone_check: legacy flat     52 tones, worst tone -1 at -44.6 dB (limit -30.0 dB): pass
   tone_check: legacy two-path 52 tones, worst tone -7 at -27.4 dB (limit -25.0 dB): pass
   tone_check: ht     flat     56 tones, worst tone -12 at -45.2 dB (limit -30.0 dB): pass
   tone_check: ht     two-path 56 tones, worst tone -6 at -29.8 dB (limit -25.0 dB): pass
   tone_check: PASS, worst tone at -27.4 dB

``make check-tones-selftest`` still sees the constant fill fail (legacy flat -23.0 dB, HT-mixed
flat -29.7 dB). The HT-mixed margin of that self-test is only 0.3 dB, and the legacy row carries
it.

The two-path figures are now limited by the IQ seed that the echo biases on the L-LTF, not by the
smoothing: with the seed forced to 0 they are -31.4 and -36.6 dB, and a perfect channel estimate
with the preamble's seed gives -28.2 and -31.6 dB (runs outside the repository). The back-end unit
bench is bit-exact in all six modes with three new packets (a weak one and two with a carrier that
saturates the fit), and ``make ci-bench`` passes its bench on the regenerated cases.

``make ci-bench`` on the regenerated cases: design 14 of 14, bench 13 of 13, coverage 3 of 3,
mutants 2 of 2 (``SIGNOFF PARTIAL`` for the checks it leaves out, lock not applicable). Of the
eight surviving mutants one lies in the changed file: ``rxfe_equalizer.sv:605``, the FIT branch
that sets ``transform_set`` at the forward request. It is equivalent, because ``transform_set``
already holds the same set from the inverse request, and no test can kill it.

Synthesis alone (``make synth CPUS=2,3 THREADS=2``), against the same script on commit 94b7f83:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells
     - 46,780
     - 49,585
   * - Registers
     - 5,682
     - 5,955
   * - Area, macros included (um2)
     - 1,030,491
     - 1,068,040
   * - Clock margin by synthesis's layout estimate
     - 0.16 ns
     - 0.20 ns
   * - Worst ideal slack into the equalizer, before repair
     - -1.222 ns (``product0[33]``)
     - -1.094 ns (``product0[32]``)

The worst ideal path into the new logic ends at ``fold_re[35]`` with -0.402 ns before repair. Its
first 2.8 ns are an inverter chain that fans the select ``mul_fold[2][0]`` out to 72 bits, which
repair buffers, and the rest is the 36-bit subtraction. ``paths.txt`` itself lists only the 20
worst endpoints, all at the reorder buffer's BIST data input (-5.02 ns before repair, as before),
so the equalizer's endpoints come from the same script with a report of every endpoint, run
outside the repository. By the physical chapter's sizing the added area moves the utilization at
the start of placement on the frozen core from 53.00% to about 54.9%. No placement was run.

Not checked here: the top-level testbench has no soft restart during COPY or FIT (design review
T3), the layout of the changed netlist, and runs.csv has no row for this run.
