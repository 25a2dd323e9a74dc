area-eq-01: equalizer area
==========================

The start utilization of 60.21% (``signoff/pending``, run closure-01) needs area out of the RTL,
and the equalizer held 1,758 of the design's 6,546 registers. Most of them kept values that an
SRAM word or another register already held, or that the schedule needed for one cycle only. Each
step below removed such registers without changing a phase length, the FFT accesses or any port:

1. Reciprocal. The prepare stage writes ``Hs`` to the channel store, the divide stage reads it
   back, and the finish multiplies take the quotient straight from the divider. The three copies
   of the word, its parts, the norm and the quotient copy are gone.
2. Fill. Each item reads its source word from the store once for each multiplier cycle, so the
   four kept raw words, the source hold and the slope hold are gone.
3. Fit. The taps are written straight from the round stage, on odd items, with the zero writes
   moved to the other odd items.
4. Holds. The tone goes to the reorder unit from the round stage, the peak is taken from the word
   (16 bits wide), ``raw_word`` holds the COPY half difference, and the imaginary cycle of a tone
   swaps the operand registers.
5. Divider. Three times the divisor is formed inside the loop.
6. Sequencer. The item count and the last step are decoded from the phase.
7. Rounding fix. A new unit-bench packet (below) showed that the finish rounded a norm of 1 wrong.

Figures
-------

Standalone synthesis of ``rxfe_equalizer`` (period 8333 ps, slow corner, register polarity kept) and
whole-design synthesis (``make synth``), after each commit, in the table below (the first and last log lines are in ``tools/log-excerpts.rst``).

.. list-table:: After each step
   :header-rows: 1

   * - Step
     - Equalizer (um2)
     - Equalizer registers
     - Timing estimate spare, equalizer
     - Whole design (um2)
     - u_equalizer registers kept
     - Timing estimate spare, whole
   * - Before
     - 189,342
     - 1,744
     - 0.22 ns
     - 1,170,231
     - 1,758
     - 0.13 ns
   * - 1. Reciprocal
     - 170,511
     - 1,488
     - 0.16 ns
     - 1,152,410
     - 1,502
     - 0.12 ns
   * - 2. Fill
     - 154,728
     - 1,294
     - 0.15 ns
     - 1,141,163
     - 1,306
     - 0.19 ns
   * - 3. Fit
     - 152,031
     - 1,257
     - 0.18 ns
     - 1,136,906
     - 1,269
     - 0.25 ns
   * - 4. Holds
     - 143,489
     - 1,142
     - 0.05 ns
     - 1,128,842
     - 1,145
     - 0.16 ns
   * - 5. Divider
     - 141,265
     - 1,108
     - 0.22 ns
     - 1,124,426
     - 1,111
     - 0.20 ns
   * - 6. Sequencer
     - 140,291
     - 1,098
     - 0.14 ns
     - 1,124,971
     - 1,098
     - 0.23 ns
   * - 7. Rounding fix
     - 140,172
     - 1,098
     - 0.16 ns
     - 1,124,640
     - 1,098
     - 0.27 ns

The other modules keep their registers (u_preamble 1,422, u_fft 946, u_iq_filter 672, u_cmd 414,
u_reorder 390, u_derotator 376, u_delay 354). The whole design is 45,591 um2 and 660 registers
smaller. In the equalizer the flops went from 85,456 to 53,797 um2, the AOI22 gates from 19,137
to 13,832 um2 and the inverters from 9,121 to 6,227 um2. In the whole design the AOI22 count went
from 7,852 to 7,531 and the inverters from 7,237 to 6,856. Every removed register becomes a scan
flop at placement (63.5 um2 against 49.0), so the saving at the start of placement is estimated at
about 55,000 um2. This is an estimate. No placement was run.

The whole-design area of step 6 rose by 544 um2 with 13 registers fewer. The other modules were
drawn anew, and the same RTL of the equalizer gave 140,291 um2 on its own.

Bench and unit bench
--------------------

After every step ``signoff run signoff/rxfe.toml --only lock,design,bench`` passed the ten runs
bit-exact with ``bench_symbol_cycles=409.42`` and ``bench_image_rejection_db=50.9``, and the unit
bench (``tests/unit/back/run.py``) passed every mode. The phase lengths of the first estimate
stayed RAW 138, FILL 142, INVERSE 448, COPY 24, FIT 144, FORWARD 243 and RECIP 661, and the tone
latencies 411 and 427 cycles after the last sample. At the end, coverage gave 98.56% of lines and
97.59% of branches (98.6% and 97.4% before), and the mutants 26 of 30 and 16 of 20, with the same
survivors as run mutants-02 under new numbers.

The unit bench has a new packet, legacy_null, whose L-LTF windows are zero at the FFT input, so
that every smoothed tone is 0 and the reciprocal takes the zero-norm case. Its expected results
come from a repeat of the model's back end in ``tests/unit/back/vectors.py``, which must equal the
model on every other packet first. The original RTL failed it::

    ERROR estimate 15 word 129: got 000c0002 expected 000dffff

A norm of 1 has 31 leading zeros, and the 5-bit sum ``z + 1`` wrapped to 0, so 16 bits were
dropped where the model drops none. Step 7 widens the sum. The locked cases never reach a norm
of 1. A fault that drops the zero-Hs case is in the unit bench's fault list and is caught.

Timing
------

Synthesis's timing estimate stayed met after every step. The equalizer's own spare time moved
between 0.05 and 0.22 ns from build to build, with the latest path on the multipliers or the FIT
accumulators, which no step changed. Before repair, the normalizing shift of step 1 kept more than
2 ns of slack, and over three seeds the divider loop of step 5 moved by 0.16 ns on average.

Not checked: placement, the slow-corner setup margin of the layout (+0.836 ns at closure-01), the
start utilization itself, the rtl check and the other sign-off checks. Readback during FILL or
RECIP, and a store readback after a restart inside RECIP, are not reached by any test.
