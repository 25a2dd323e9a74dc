Design review
=============

The plan was reviewed against the specification before design work began. Each row is a failing
case that the review worked through the plan, the fix that the design carries, and the test or
run that covers it. Bench runs are named by their plusargs, and the model's comparison by its
command.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Smoothing cut the channel estimate. On a flat channel the empty bins spread the IFFT over
       all 64 taps, and zeroing the taps past 15 left a -14 dB error. A path one sample early
       wrapped to tap 63 and was zeroed.
     - serious
     - Empty bins are filled before the IFFT. Every FFT window starts 4 samples inside its guard
       interval, and the 16 kept taps cover the early paths.
     - Model against floating point (numerics chapter), bench run test=multipath.
   * - R2
     - Two half-scaled transforms divided the estimate by 64. A -18 dBFS tone came back as about
       9 LSB, and a 20 dB fade rounded to 0.
     - serious
     - The kept taps are normalized by a block exponent of 0 to 6 bits, which the reciprocal's
       scale takes back.
     - Model EVM at -6 and -18 dBFS, bench run test=multipath (lowlevel case with a faded tone).
   * - R3
     - HT-mixed packets were trained on the 52-tone legacy LTF, so tones 27 and 28 came out
       wrong while the bench agreed with the model.
     - serious
     - The format is detected by the QBPSK test on the symbol after L-SIG or forced by
       configuration, and the estimate is formed again from the HT-LTF. The new reciprocals
       are written after HT-SIG2 has been equalized.
     - Bench run test=ht (auto and forced), model EVM in HT-mixed.
   * - R4
     - The delay-line backlog never drained. A pause for smoothing and every demapper stall
       added backlog for the rest of the packet.
     - serious
     - Delay-line reads never pause for smoothing. Transformed symbols are parked in free FFT
       sets. The stall allowance is a total per packet, 1920 cycles.
     - Budget derivation in the specification, bench run test=stalls.
   * - R5
     - The FFT channel was too narrow for the butterfly once the halos were taken off.
     - serious
     - The channel is 280 um wide, about 52% utilized before repair.
     - Runs place-02 (channel 40.5% utilized) and route-01 (no global-route overflow).
   * - R6
     - ``smp_start`` one cycle after BIST acceptance wrote a sample next to a BIST enable edge.
     - minor
     - ``smp_start`` is ignored from acceptance until two cycles after BIST enable falls, and
       the wrappers hold the memory enables low around every BIST enable change.
     - Bench run test=bist.
   * - R7
     - Readback of the channel store after a packet saw no clock edge once the equalizer clock
       was gated.
     - minor
     - The SRAM wrappers, their port registers and the readback path stay on the ungated clock.
     - Bench run test=commands.
   * - R8
     - The delay-line read takes 6.45 to 6.69 ns at the slow corner, which leaves about 0.8 ns
       for wire and skew.
     - minor
     - The read flops sit at the halo edge under the pins, and the macro's clock arrives no
       later than theirs.
     - Run place-02 (delay-line read +0.974 ns at placement) and the clock-tree check of run
       rtl-pairing-01 (the macro clocked 77 ps ahead of its read flops at the slow corner).
   * - R9
     - Choosing IQ_TAPS after sizing the core moved utilization by about 1.9 points a tap.
     - minor
     - IQ_TAPS is chosen from trial synthesis first, then the core is sized.
     - Trial synthesis record in runs/, the floorplan check in CI.
   * - R10
     - Port budgets left out setup, clock-to-output and OCV.
     - minor
     - One derivation for every port group, with the port-register skew allowance.
     - Sign-off timing of every port group in func.
   * - C1
     - The LMS loop closes in 12 cycles on the shared multipliers only with a two-product
       complex square and update products issued in filter order.
     - condition
     - Both are in the filter's schedule.
     - Assertion in the filter on the update landing before its tap is read, bench run
       test=irr, mutants.
   * - C2
     - One butterfly per cycle needs the bank map by the XOR of all six address bits.
     - condition
     - The bank is the parity of the point address.
     - Port-conflict assertion in the FFT, every bench run, mutants.

Second review
-------------

A second review of the plan brought four more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - On a flat noiseless channel the window's 4-sample advance turns the estimate by 22.5
       degrees a tone, so filling the edge bins with the edge value is wrong by up to 1.8 times
       the tone, and smoothing leaves tone 26 25% low and 25 degrees off.
     - serious
     - The fill continues the slope: edge bins get the edge value rotated by 22.5 degrees a
       bin, and DC gets the mean of its neighbours rotated back. This equals removing the
       slope, filling, keeping taps -4 to 11 and restoring the slope.
     - ``make check-tones``: every tone of legacy and HT-mixed packets on a flat channel at
       -18 dBFS within -30 dB EVM (worst -32.3 dB). The plan's constant fill gives -4.5 dB there
       and fails it. On a two-path channel the outer tones still miss -25 dB (worst -17.4 dB),
       which stays open.
   * - S2
     - Multipath biases the time-domain IQ seed. A half-amplitude echo 7 samples late can make
       the seed worse than no correction.
     - serious
     - Partly. The seed now comes from the repeat of the training fields (rows L1 to L7), which
       removes the echo's bias wherever a carrier offset separates the image: 50.5 dB on the echo
       at 100 kHz. Without an offset the seed from the powers remains, and the adaptive step
       brings the echo case from 27.0 dB to 35.4 dB after 4,000 samples (run iq-lms-03). A seed
       solved jointly with the channel is not built, and the case stays open.
     - ``python3 -m model.image`` (echo rows).
   * - S3
     - Nothing defined the end of a packet, so the last symbols could be lost or the block never
       went idle.
     - serious
     - A packet ends after 48 idle cycles or at a new ``smp_start``. The data path then drains,
       drops a cut symbol and goes idle.
     - Bench runs test=backtoback and test=workload.
   * - S4
     - Estimate readback during the BIST returned test patterns as estimates.
     - serious
     - ``bist_start`` is refused while a READ_STORE is in progress, READ_STORE answers
       BIST_BUSY during the BIST and INVALID after it until a packet writes new estimates.
     - Bench run test=bist.

Review of the channel fit
-------------------------

The two-path channel missed the per-tone limit at the outer tones, and the smoothing was changed
to a weighted least-squares fit of 16 taps (numerics chapter, section Channel estimate). A review
of that plan against the specification brought five cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A block exponent taken from the raw bins alone left Hs one to two bits short, so the
       forward transform's rounding showed. A flat channel lost about 4 dB on the worst tone, and
       a tone faded by 20 dB on a strong two-path channel fell to -26 dB.
     - serious
     - The exponent is split. E1 from the raw bins scales the inverse transform's input, E2 from
       the kept taps scales the fit's output, and E = E1 + E2 keeps its meaning.
     - ``make check-tones-all`` (flat -44.6 and -45.2 dB), the unit bench's packet legacy_weak
       and its fault "tap exponent not limited".
   * - T2
     - No bin exponent existed for a raw component above 16383, which a strong carrier during the
       training field reaches. The claims that the bins and the fitted taps never saturate then
       fail.
     - serious
     - E1 is 0 above 16383. The inverse transform and the fit saturate then, and the numerics
       chapter says so.
     - The unit bench's packets legacy_carrier (E = 0 + 4) and ht_carrier (five fitted tap parts
       saturated), bit-exact.
   * - T3
     - A soft restart between COPY and RECIP leaves the folded taps in store words 64 to 79, and
       no restart of the top-level testbench falls in COPY or FIT.
     - minor
     - Documented in the equalizer chapter. The estimate moved by 9 cycles, so the restart at 760
       samples still falls in RECIP. A restart point in FIT is still to be added to test=restart.
     - The unit bench's mode restart. The top-level point in FIT is open.
   * - T4
     - At one term a cycle, the imaginary sum of a tap pair is overwritten by the next pair's
       first product before the single round stage can take it.
     - minor
     - A one-cycle hold for that sum. The two difference sums are idle for 8 cycles after each
       pair and need none.
     - The unit bench, bit-exact in all six modes.
   * - T5
     - A longer estimate moves figures of the budget and FFT chapters that the plan did not list.
     - minor
     - The fit is folded about the centre (128 terms), so the estimate grows by 9 cycles only.
       The budget and FFT chapters carry the new figures, and the measured sets rise from 6 to 7
       with the demapper ready, the derived worst case.
     - The unit bench's figures (estimate 1800 cycles, sets 7, hold 0 slots).

Review of the seed and the LMS step
-----------------------------------

With data on every used tone the image after 4,000 samples missed requirement 7, and the IQ seed
and the LMS step were changed (numerics chapter, sections Preamble estimator and Image-rejection
filter). A review of that plan against the specification brought seven cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - With the pair seed, a step that shrinks on a fixed schedule (shift 10 from sample 0 up to
       14 by doubling) left the loop nearly frozen, so noise in the seed stayed. At SNR 30 dB the
       one-sided image fell to 35.4 dB at -14 kHz, and at -18 dBFS the updates rounded to zero.
     - serious
     - The step adapts per block of ``train_len`` samples from the signs of the summed tap-0
       gradient between shifts 6 and 15, so it stays large while the error keeps its direction.
     - ``python3 -m model.image``: one-sided rows at SNR 25 and 30 dB and at -18 and -6 dBFS,
       41.7 dB lowest. Unit test of the filter, adaptive-step packets.
   * - L2
     - Where no training field separates the image (near 0 and near the ends of the CFO range),
       the power seed is biased by the offset or the echo, and a frozen loop kept it: 28.4 dB
       one-sided at 622 kHz, 18.3 dB on the echo at 0 Hz.
     - serious
     - The adaptive step also serves these seeds: one-sided 618 kHz 43.8 dB, echo 0 and 8 kHz 34.3
       and 36.0 dB. Full-band data at 618 kHz stays at 28.0 dB (32.9 dB before the change), because
       full-band data cannot correct a biased seed in 4,000 samples; it is listed as a miss.
     - ``python3 -m model.image`` (618 kHz and echo rows).
   * - L3
     - The pair seed was called exact on any channel. On an echo its relative error is about
       \|Q/S\|\ :sup:`2` of the signal in the window, which gave 36 to 41 dB seeds at some offsets.
     - minor
     - The numerics chapter states the error. A correction by (1 - \|B\|\ :sup:`2` /
       \|C\|\ :sup:`2`) is not built, and the echo item stays open with its figures.
     - ``python3 -m model.image`` (echo rows).
   * - L4
     - The set was chosen on unscaled sums but divided with scaled ones. A preamble with one
       full-scale L-LTF sample against a one-LSB partner passed the test with a scaled power of
       zero and divided by zero.
     - serious
     - One test on the scaled values (Ci and P non-zero, 4 \|Ci\| >= P) right after the first
       product, and a failing set hands over to the next. One shift rule: every value shifted
       fits 16 signed bits.
     - Unit test of the estimator, two preambles with zero scaled power, and the clamp
       assertion.
   * - L5
     - The shift rule at its edges: ``train_len`` = 0 stepped away from ``track_shift``,
       ``train_shift`` above ``track_shift`` kept a step that the model does not, and a 4-bit
       increment could wrap 15 to 0.
     - serious
     - The adaptive rule bounds the shift by comparison before it adds or subtracts, and mode 0
       with ``train_len`` = 0 keeps ``track_shift``.
     - Unit test of the filter: ``train_len`` 0, 9 above 4, 15 and 15, blocks of 3 with gaps.
   * - L6
     - The full-band figure was shown at -12 dBFS only, while the unnormalized step gives four
       times the coefficient noise at -6 dBFS.
     - minor
     - Full-band rows at -6 and -18 dBFS: 46.0 and 54.0 dB.
     - ``python3 -m model.image``.
   * - L7
     - The documents and the tests did not follow the change: the estimator's windows, cycle
       count and divider, the LMS reset that the testbench holds, the model comparison's
       floating-point receiver, and no test of a restart inside the seed steps.
     - minor
     - The preamble, filter, numerics and interface chapters are updated. The testbench's LMS
       reset value (0x01000F60 now) and the floating-point receiver are left to their owners.
     - Unit test of the estimator, restart inside the seed steps.

Review of the area recovery
---------------------------

After the changes that followed the freeze, the block started placement at 60.21% of its frozen
core against the specification's 53%. Sharing the tie cells and synthesizing for area brought it
to 58.17% (run area-01), and the rest came out of the estimator, the equalizer and the data path
(runs area-est-01, area-eq-01 and area-dp-01). Each unit's plan was reviewed against the
specification before its RTL was written. The rows give what the reviews found and what covers
each case. Rows E are the estimator's, Q the equalizer's and D those of the data path.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With one divider the estimates are ready 59 cycles after sample 319, two cycles before
       the release one cycle after sample 329. A slower seed step would move ``est_done`` to
       the next slot, and the delay line would read the packet one slot later, which no bench
       run fails on.
     - serious
     - The assertion ``ready_by_tail`` in the estimator, and the unit bench's check that
       ``est_done`` comes two cycles after sample 329. Both were seen to fail on a design with
       two more cycles in each clamp step.
     - Assertion ``ready_by_tail`` in every bench run, ``tests/unit/front/run.py``.
   * - E2
     - The L-STF seed steps now run before the L-LTF, so the state machine needs a state that
       neither keeps the gated clock running through the gap nor counts as done, and a failing
       L-STF set must not fall back to the powers at that time.
     - serious
     - A parking state after the L-STF steps, a flag with the asynchronous reset that restart
       and ``est_start`` clear, and the name ``ready`` kept.
     - ``tests/unit/front/run.py`` (L-STF set and powers packets, both signs of the cross term).
   * - E3
     - No test started or restarted a packet while the early L-STF steps run (samples 160 to
       169).
     - moderate
     - Unit bench packets cut by ``est_start`` at sample 162 and by a soft restart at sample
       163, each followed by a whole packet. A design that mishandles the new start was caught.
     - ``tests/unit/front/run.py``.
   * - E4
     - Only one register set holds the window sums, so a seed step while the sums are cleared
       at sample 256 would mix the two windows.
     - moderate
     - An assertion that no sum is taken during the L-STF steps, seen to fail on a bench copy
       with lag data in that time.
     - Every bench run.
   * - E5
     - ``cfo_step`` held three copies of its sign bit.
     - minor
     - The register holds 21 bits, sign-extended at the port.
     - Bench runs (CFO readback), ``tests/unit/front/run.py`` (offsets of -300 to 310 kHz).
   * - Q1
     - The reciprocal's new schedule puts the leading-zero count and the normalizing shift into
       one cycle after the norm.
     - moderate
     - The 5-bit zero count stays registered at step 8, and the shift runs at step 9.
     - Setup at the slow corner, sign-off ``slack`` (run area-02).
   * - Q2
     - The reciprocal rebuilds hr = 1, hi = 0 from a smoothed estimate of 0, a case that no
       vector reached. A new unit-bench packet with two all-zero L-LTF windows showed that the
       RTL before the change was already wrong there: a norm of 1 dropped 16 bits where the
       model drops none, so Gr came out as 2 instead of 131,071.
     - serious
     - The count is widened before its increment, so a norm of 1 rounds as the model does. The
       bench's vectors do not reach the case, so its figures did not move.
     - ``tests/unit/back/run.py`` (all-zero L-LTF packet, and its injected fault).
   * - Q3
     - Three times the divisor formed inside the single-cycle divider loop lengthens it by a
       full adder.
     - moderate
     - Kept: the loop lost 0.16 ns on average over three synthesis seeds, under a full-adder
       delay, and the layout's margin was measured.
     - Setup at the slow corner, sign-off ``slack`` (run area-02).
   * - Q4
     - The store is now busy in every FILL cycle and longer in RECIP, and no test reads it back
       during those phases or after a restart inside RECIP.
     - minor
     - No design change. The back-end bench checks every readback against a twin of the
       equalizer that never reads back and against the store in the cycle of the read, sends
       readback traffic through every phase, and restarts twice inside RECIP.
     - ``tests/unit/back/run.py`` (run readback, the readback checks of every run, and 15
       injected faults), and bench run ``test=commands``, which reads the store through the
       command stream during FILL and RECIP of a legacy and an HT-mixed packet and checks every
       word and its cycle against the interface chapter (run tone-timing-01).
   * - Q5
     - ``peak``, ``count`` and ``interval`` held bits that are always 0.
     - minor
     - ``peak`` is 16 bits wide, and the item count and last step are decoded from the phase.
     - ``tests/unit/back/run.py``, every bench run.
   * - D1
     - The derotator's shared gain multiplier holds an item in its last stage for two more
       cycles, which ``busy`` no longer covered, so the BIST could start with an end marker still
       inside, and the y product is read in the last cycle before the next item may overwrite it.
     - serious
     - ``busy`` covers the gain stage, end markers leave the outputs alone, and the assertion
       ``busy_while_held`` guards the hold. It was seen to fire with the gain stage left out of
       ``busy``.
     - Bench run test=bist, ``tests/unit/front/run.py`` (derotator, 3,703 samples).
   * - D2
     - The derotator's extra cycle moves every tone one cycle later, which the bench, comparing
       by order and value, does not see.
     - minor
     - Allowed by the budget chapter, whose allowance covers it. Symbol cycles stay 409.42.
       From release 1.4 the interface chapter gives the cycle of every tone.
     - The tone timing check of every bench run, which fails on a derotator one cycle longer in
       all ten runs (run tone-timing-01).
   * - D3
     - The bound assertion on the derotator's narrower angle registers would fire on end
       markers, which never iterate their angle.
     - moderate
     - ``angle_fits_on_load`` checks stages that hold a sample only. ``scripts/derotator_angles.py``
       derives the bounds (1,303 and 21) over all 65,536 start angles.
     - Every bench run, the script.
   * - D4
     - The filter's sum width was stated one bit short, and the shared gradient adder was only
       argued for two taps.
     - moderate
     - Sums of 33 + clog2(2 IQ_TAPS + 1) bits, and an assertion that the two gradient parts
       never meet on the adder.
     - ``tests/unit/front/run.py`` at 2 to 6 taps, every bench run.
   * - D5
     - The FFT's complex product on three multipliers lengthened the cycle into the products,
       which is on the critical path at the slow corner.
     - moderate
     - Dropped: its 18 x 17 product ended 0.24 ns later in synthesis.
     - Not built.
   * - D6
     - The FFT's shared place field rewrites the read-after-write assertion together with the
       logic it checks.
     - serious
     - The assertion decodes the pending rows on its own, and still fires on the unit bench's
       injected short drain.
     - ``tests/unit/back/run.py`` (its nine injected faults).
   * - D7
     - A reorder prefetch of three entries has no margin while the equalizer writes.
     - moderate
     - Not built.
     - Not built.
   * - D8
     - End codes carried a third bit that is always 0, and the FFT kept two copies of the set
       bits of its bank addresses.
     - minor
     - Two-bit end codes, and one register of the set bits for each port pair. The set bits'
       shared driver to both banks was timed at sign-off (run area-02).
     - Every bench run, sign-off ``slack``.
   * - D9
     - A change that wrote the FFT's input straight from the derotator's output flops was made
       without a reviewed plan, and it makes the FFT rely on the derotator's output timing.
     - moderate
     - Taken back (run area-dp-01).
     - Not built.
   * - D10
     - The derotator's step register holds three copies of its sign, since the estimator's CFO
       step fits 21 bits.
     - minor
     - Kept. It saves three registers, and narrowing it would tie the derotator's input range
       to the estimator's arithmetic and change the derotator's unit vectors.
     - Not needed.

Review of the power plan
------------------------

Release 1.1 took 45.0 mW in the sustained workload and 16.9 mW while listening, and most of it
was the clock at the pins of registers that did not change (run power-01). The plan gave every
register bank that loads in a minority of cycles a clock gate of its own, quieted the SRAM ports,
and made the bank gates taps of the designed tree. Its review brought six cases, and the work on
the units brought two more.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A unit-level gate enabled by "busy, packet open or restart" sees no input event. A sample
       arriving while listening would not open a packet, a store read between packets would hang
       the command stream, and the symbols still leaving after a packet closed would be lost.
     - serious
     - No unit-level gate was added. Every bank gate's enable covers the input events that its
       registers take, as the three unit gates' enables already did, and the readback path has no
       unit gate.
     - Bench runs test=backtoback and test=commands, the store check after every case, and the
       listening bench, which sends a packet after its quiet window.
   * - P2
     - A bank that loaded in every cycle is gated by the valid bit of the stage that reads it, one
       cycle too late. The delay line's input register gated by its own valid flag would pass a
       stale sample to the FIFO.
     - moderate
     - The enable must be high in every cycle after which a reader takes the new value, traced
       through chains of gated banks. The boundary registers that capture the ports stay on the
       ungated clock. Each such bank has an assertion in the RTL that its readers find it loaded.
     - The assertions (``*_loaded``, ``square_product_taken``) in the unit benches, and the unit
       benches' injected gate faults, each caught.
   * - P3
     - The four-state check watched only the control ports, so a gate enable left unknown after
       reset would pass, and where the enable replaces an ``if`` it clocks unknown edges.
     - moderate
     - Every enable comes from reset flops and ports. The four-state check now watches every
       clock gate's enable after the reset synchronizer's release.
     - ``make check-xstate`` on the RTL and the routed netlist, and its self-test netlist with an
       unknown enable.
   * - P4
     - A bank gate's clock pin sits near the group drivers, so its enable has up to 0.7 ns less
       than a register path. An enable from ``sts_ready`` or ``cmd_valid`` would cut the command
       and status budget of 2.27 ns.
     - moderate
     - No enable comes straight from ``cmd_valid``, ``sts_ready``, ``tone_ready`` or
       ``smp_valid``. The tree hangs bank gates on the branches, beside the group drivers.
     - Sign-off ``slack`` and ``clocks``, whose clock-gating checks time every enable.
   * - P5
     - The SRAM wrappers' new read-register gates had no test enable, so 160 flops would shift
       only after a read.
     - minor
     - The wrappers take ``test_enable``, tied to ``scan_en``.
     - ``make check-scan`` on the routed netlist.
   * - P6
     - The aim needs 9.04 mW. The SRAM ports can give under 1 mW and the trunk little, so the
       bank gates must reach about half of their ceiling of about 15 mW of registers and 4 mW of
       leaves.
     - note
     - The large banks were gated first, by unit.
     - Sign-off's power goal of 36.0 mW and ``make listen-power``.
   * - P7
     - The bench starts every register at zero with ``rst_n`` already low, so ``rst_n`` never
       falls, and a gated bank with an asynchronous reset cleared only at a clock edge. Without
       the reset in its enable, ``CONTROL`` read 0 after reset and every bench run failed.
     - serious
     - The enable of every gated bank with an asynchronous reset includes the reset.
     - Every bench run. The reset term cannot be seen at the ports from a zero start, and one
       injected fault that removes it was missed with one seed of the command handler's bench.
   * - P8
     - Driving the SRAMs' ``REN`` and ``WEN`` with the request lowered sign-off's SRAM figure from
       9.80 to 3.97 mW, because the power analysis weights the states of a macro's clock pin by
       the product of the pins' separate probabilities. A count of the states that the macros
       saw in the workload gave 9.86 and 9.29 mW.
     - serious
     - The functional pins keep their release 1.1 form, and only the BIST side, idle in normal
       operation, is driven with its request. The figure then follows the count.
     - ``make sram-power``, which counts the macros' clock states in the workload and holds the
       workload to its aim with each SRAM at the larger figure (run sram-01).

Review of the clear-on-read change
----------------------------------

From release 1.3 ``STATUS.lost_reports`` clears when a READ returns STATUS, made as a metal-only
ECO on spare cells of the frozen layout. The plan of the interface change, its RTL and its ECO was
reviewed against the specification before the patch was written, and brought seven cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The outcome of a loss in the cycle of the read was tied to the edge at which the handler
       forms the STATUS word, but the interface gave neither that edge nor the edge at which a
       report reaches the queue, so a test could neither aim at the case nor judge it.
     - serious
     - The interface chapter gives both edges in port terms: the word is formed one edge after
       the word ahead of it is loaded onto ``sts_data``, and a BIST_BUSY report is queued or
       lost at the second edge after its ``smp_start`` is sampled.
     - Bench run ``test=lost_edges``, which places a loss at every edge from 5 before to 5
       after the forming edge (run status-clear-01).
   * - S2
     - "Every lost report is counted in exactly one STATUS word" is false once the count
       saturates: after 300 losses a read returns 0xFF and 45 losses are counted nowhere.
     - moderate
     - The chapter states that 0xFF stands for 255 or more losses.
     - Bench run ``test=lost_reports``: 300 losses read 0xFF, and the next read 0.
   * - S3
     - The planned tests missed every case that a wrong decode of the ECO would get wrong: a READ
       from 0xFFFF that reaches 0x10003, READ_STORE and WRITE stepping through address 3, READ
       with count 0, RESTART, BIST and ``CONTROL.reports`` between losses and a read, a STATUS
       word held at a stalled port, and two losses at one edge.
     - moderate
     - Each case is a check of the patched bench, with a nonzero count before it. The chapter
       gives the largest number of losses at one edge (two).
     - Bench runs ``test=lost_reports`` and ``test=lost_edges``, each of whose checks fails on
       the unpatched command handler (run status-clear-01).
   * - S4
     - Firmware that reads STATUS for its other fields, or a debug read of 0x00 to 0x08, uses up
       the count, and a loop that counts losses per interval then sees 0.
     - moderate
     - The chapter says that every READ returning STATUS clears the count, and that firmware
       must add the count of every STATUS word it receives.
     - Interface chapter, section Reading STATUS.
   * - S5
     - The ECO's size and whether the spares can hold it were not shown. The decode has 24
       literals, and the masks must cover every path from the count's register outputs to its
       next state, not only the adder's inputs.
     - moderate
     - The spare mix near the command handler is derived in the physical chapter. The ECO
       gates every load of the count's outputs whose cone reaches the count's next state, and
       its cell count stands in the ECO's report.
     - The rtl and equiv checks of the ECO's sign-off configuration, and the ECO stage's report
       of the spares used (run change-01).
   * - S6
     - The ECO had no sign-off plan beyond an equivalence check against the resynthesized RTL:
       timing into the clock gate's enable, antennas on the new routes, DRC and LVS were missing.
     - moderate
     - The ECO has its own sign-off configuration with the locked limits, a ``[frozen]`` table and
       its own targets, and runs every check of the command, the rtl check against the patched
       RTL included.
     - ``make signoff``, which runs ``signoff/rxfe_eco.toml`` whole on the ECO's layout (run
       release-1.3).
   * - S7
     - The register table still called STATUS read-only and saturating, and the chapter had no
       row for a read and a loss meeting on the count.
     - minor
     - The table marks bits 15:8 as clear on read, and the chapter gains the row.
     - Interface chapter, sections Registers and Where requests meet.

Review of the tone timing
-------------------------

Release 1.4 gives the cycle of every tone in port terms (interface chapter, section Tone timing),
and the top-level bench checks it in every run with a timing model built from those rules. The
rules and the plan of their checks were reviewed against the specification by working concrete
cases through them: HT-mixed against legacy, back-to-back packets, stalls up to the allowance and
past it, the soft restart and ``rst_n`` in mid-packet, BIST between packets and readback meeting
the equalizer's store writes. The review brought six cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The bench's model counted an end marker as held in the cycle after its pop, which the
       rules do not. With a marker waiting for room behind a stall past the allowance, 5 of 12
       back-to-back pairs came out a cycle late, and the miss had been put down to the rule for
       a window whose last input write is delayed.
     - serious
     - The model counts a marker as held up to its pop, as the rules say. The rule for the
       delayed write stays, and the pairs that showed the miss step the stall by one cycle in
       the sign-off runs.
     - Bench run ``test=backtoback``, second sweep of 12 pairs one stall cycle apart (run
       tone-timing-01).
   * - T2
     - BIST acceptance was judged on the state at the start of the edge's cycle, but the block
       judges it after that cycle's pops and sample offers: a start sample in b - 1 won over the
       edge, and an edge in the cycle of the last marker's pop was accepted.
     - moderate
     - The chapter judges the edge after its cycle, gives the READ_STORE window and the earliest
       next edge, and drops a BIST_BUSY window that the ports cannot show.
     - Bench run ``test=bist``: edges around a packet's start and around the last marker's pop,
       with ``bist_done`` checked in every cycle.
   * - T3
     - No rule gave the cycle in which a WRITE changes CONTROL or LMS, so a WRITE near a
       packet's snapshot left its format, and every later tone, open.
     - moderate
     - The chapter gives the cycle of each data word's take and the register's change, and the
       bench's model takes the format from its own copy of CONTROL at the snapshot.
     - Bench run ``test=commands``: a WRITE of ``CONTROL.format`` moved across a packet's
       snapshot one cycle at a time.
   * - T4
     - The restart cycles behind a busy handler were given only after READ and READ_STORE, and
       the order of responses and reports was left free, so a RESTART right behind a WRITE could
       not be timed.
     - moderate
     - The chapter gives the handler's takes, the status register, the grant and its turns and
       the report queue in port terms (section Command handler and status timing).
     - Bench run ``test=restart``: RESTART right behind a WRITE, a READ and a READ_STORE, and
       every status word's first cycle in every run.
   * - T5
     - The section Resets said that ``tone_valid`` is 0 in all eight restart cycles, but a tone
       offered in the first is still taken, as the tone-timing rules say.
     - minor
     - The section Resets is corrected.
     - Bench run ``test=restart`` (the tones around each restart, checked to the cycle).
   * - T6
     - No rule gave how long a dropped symbol keeps the tone port busy, which sets when the cut
       packet's marker is popped.
     - minor
     - The chapter gives one cycle after the drop's pop.
     - Bench run ``test=bist``: a packet cut by the allowance with symbols left to drop, and a
       BIST edge around its marker's pop.

Review of the end-marker fix
----------------------------

Release 1.5 changes the RTL after freeze to remove the end-marker defect of release 1.4 (reorder
chapter, section End-marker room and pacing). The plan was reviewed against the specification by
working concrete cases through the interface chapter and the plan: markers taken in six
consecutive cycles with three held, a take in the cycle of a pop, abort markers among end
markers, RESTART and ``rst_n`` in the cycle after a take, a BIST edge around the last marker's pop,
legacy and HT-mixed packets, and a packet cut by the stall allowance with markers queued behind
it. A second version of the pacing, in which a marker waited for room in the report queue, went
through the same review and was withdrawn, and so was a third, in which the status port held
responses back while two reports were queued. Rows M1 and M2 came from the bench and from the
first review, M3 from the second, M8 and M9 from the third.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With only the marker room corrected, a legacy packet of 636 samples and five one-sample
       packets a slot apart had six markers popped in six consecutive cycles, and the report
       queue of four lost one report with ``sts_ready`` at 1.
     - serious
     - End markers are popped at most one every 4 cycles, the time of a report on a free stream.
     - Bench run ``test=marker_burst``, base and patched, on the RTL and on every netlist.
   * - M2
     - The pacing still loses reports when the controller polls: a legacy packet of 1120
       samples followed by twelve one-sample packets a slot apart, with a one-register READ of
       STATUS always waiting, loses reports, since responses and reports take turns. Worked
       through the rules first as the eighth report lost; the bench later gave three (the 8th,
       10th and 12th, or the 9th, 11th and 13th), and one with each header sent in the cycle of
       the previous response's ``sts_last``.
     - serious
     - None in the RTL of release 1.5, whose two remedies were built and withdrawn (M3, M8).
       Release 1.6 gives the controller's rule under which no report is lost (interface
       chapter, section Reading status during packet traffic, and rows K1 to K4).
     - Bench run ``test=report_polling``, base and patched (inside ``test=lost_reports``), on
       the RTL and on every netlist: the burst under the rule and with a READ always waiting.
   * - M3
     - In the withdrawn version, markers waited for room in the report queue. With one-sample
       packets one a slot and STATUS polled back to back, reports leave every 8 cycles and
       markers come every 6, and abort markers, which the data path sends whatever ``hold`` is,
       would pile up past the FFT engine's queue of 16 entries. A BIST report arriving with a
       delayed packet report could also take its entry, and a RESTART dropped the report of a
       packet whose tones had all gone out.
     - serious
     - The version was withdrawn, and the pacing of M1 kept.
     - Review only. The withdrawn version ran only ``test=marker_burst``, in which all six
       reports arrived.
   * - M4
     - The chapter named end markers in the rules that the fix touches and "end or abort
       markers" elsewhere, so two abort markers behind an end marker could be read as unpaced.
     - moderate
     - The chapter says once that abort markers are end markers for every rule from the FFT
       engine on.
     - Bench run ``test=marker_burst`` (five abort markers behind an end marker).
   * - M5
     - The plan's example named a third packet that the case does not need, and its list of
       what the pacing moves left out ``hold``.
     - minor
     - The plan gives each packet's length and names ``hold``.
     - None needed.
   * - M6
     - The reorder chapter's count of flops on the ungated clock left out ``marker_wait``.
     - minor
     - The count is 19 with ``marker_wait``.
     - None needed.
   * - M7
     - No unit run held more than one marker, and no injected fault touched the marker count or
       the pacing.
     - minor
     - The back-end unit bench holds markers taken in consecutive cycles with three held, with
       faults on both changes.
     - Back-end unit bench (reorder chapter, section Results).
   * - M8
     - In the withdrawn third version, a response waited while two or more reports were queued.
       With ``sts_ready`` high one cycle in three and one-sample packets a slot apart, reports
       drain slower than they come, and a queued READ, WRITE or RESTART waits until the packets
       stop. A BIST_BUSY report, which the tone port does not pace, was still lost after a
       three-register READ in a 13-marker burst.
     - serious
     - The version was withdrawn, and responses and reports take turns as before.
     - Review only. The withdrawn version ran the base bench, where only ``test=restart``
       differed, by the changed grant.
   * - M9
     - A soft restart drops the reports of packets whose markers are still in the reorder unit,
       although all their tones have gone out. Section Tone timing gives it, but section Resets
       speaks only of packets that the restart cuts, and the pacing makes the case more frequent.
     - moderate
     - The section Resets says that a restart also drops the reports still waiting behind the
       tone port.
     - Not run as a case of its own. The bench's model applies the rule of section Tone timing
       at every restart of ``test=restart`` and ``test=reset``.

Review of the polling rule
--------------------------

Release 1.6 leaves the RTL and both layouts of release 1.5 as they are, and closes row M2 at the
interface: the interface chapter derives from its own rules the command traffic under which no
report is lost (section Reading status during packet traffic), and the integration notes make it
the controller's obligation. The rule was reviewed against the specification and the interface
chapter by working concrete cases through the chapter's rules with a cycle model of the status
port and the end markers' path: READs at the limit through the largest backlog, a multi-word READ
and a READ_STORE among them, header-only responses, a BIST report and BIST_BUSY reports, RESTART
and ``rst_n`` in mid-burst, a throttled stream, and legacy and HT-mixed packets ahead of the
backlog. Row K5 was found while the largest backlog was derived, by a probe of the bench with
more one-sample packets than any run sends.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The first version of the rule had a gap of 64 cycles. The first marker behind a backlog of
       20 can be pushed in p0 + 2, so the pops stay 4 cycles apart up to p0 + 228 (58 reports,
       not 57). One-register READs at 64 with the first header in p0 - 3 then lose the 59th
       report. Losses stop at 68 for every alignment, and the longer responses need 4 cycles
       more than the first table gave.
     - serious
     - The gap is 68 cycles, the table gives 28, 68, 104 and 212 to 228 cycles, and the
       chapter says that a push into a queue that starts the cycle with 16 entries is a 17th
       entry. ``python3 -m model.status_rule`` works the cases.
     - Bench run ``test=report_polling``, base and patched, on the RTL and on every netlist.
   * - K2
     - The controller cannot tell from its own ports when the rule may end. With the demapper
       holding the last tone of a legacy packet and eight one-sample packets behind it, a READ
       of 16 registers sent as if between packets loses the 5th report.
     - moderate
     - The chapter and the integration notes say that the rule holds until the sample source
       has stopped and every packet that it started has been reported, or for good, and that a
       RESTART ends it at the cost of the reports of the packets still in the block.
     - Review only.
   * - K3
     - The gaps for longer responses read as if each could be applied after its own response. A
       two-register READ with one-register READs at 68 behind it loses the 51st report.
     - minor
     - The table gives the gap after every response, and a mixed train keeps the gap of its
       longest response.
     - Review only.
   * - K4
     - Section Ports named the soft restart as the only exception to the valid/ready hold, but
       ``rst_n`` withdraws an offered status word and discards the queued reports and a pending
       response.
     - minor
     - Sections Ports and Resets say so, and tell you to send again a command whose response
       you have not seen.
     - Bench runs ``test=reset`` (a reset in the first cycle after a status word).
   * - K5
     - The data path sends abort markers whatever ``hold`` is. A legacy packet of 636 samples
       followed by twelve one-sample packets a slot apart, with ``tone_ready`` at 1, pushes a
       17th entry onto the FFT engine's queue of 16, the RTL's assertion ``queue_space`` fires
       and the entry at the equalizer's head is overwritten. Eleven do not.
     - serious
     - None in this release, whose RTL stays as released in 1.5. The FFT engine section states
       the queue's size and the case, ``signoff/pending`` lists it as engine-queue-overflow, and
       the bench's model fails on a 17th entry. A fix needs abort markers to wait in the data
       path while the queue and the markers on their way to it would pass 16.
     - Probe only in release 1.6 (run queue-overflow-01). Removed in release 1.7 by the marker
       hold (rows N1 to N7), with ``make check-queue-room`` and ``test=marker_burst`` (run
       marker-hold-01).

Review of the queue room
------------------------

Release 1.7 changes the RTL after freeze to remove row K5: the data path holds end and abort
markers while the FFT engine's queue holds 11 entries, and its abort counts saturate at 1023 with
the packets lost past them counted. The plan (FFT engine chapter, section Room for end markers)
was reviewed against the specification and the interface chapter by working concrete cases
through the chapter's rules: run queue-overflow-01's case with twelve and with several hundred
one-sample packets, the largest backlog with the polling rule's READs in it, ``tone_ready`` at 0
far beyond the stall allowance while one-sample packets keep coming, counts at their limit, an
OVERFLOW packet and new start samples among the held aborts, RESTART and ``rst_n`` while aborts
are held, a BIST run after a burst, and legacy and HT-mixed packets ahead of the burst. The bound
of 11 and every other limit (reorder room, report queue, sets, open packets) held.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - With markers held, a packet that waits can stay behind held aborts for hundreds of slots.
       A legacy packet of 636 samples with ``tone_ready`` at 0, 400 one-sample packets, then
       two packets of 330 samples: the second reaches its sample 329 while the first still
       waits (170 + 330 samples fit the line), and a second packet would wait, which the data
       path cannot hold.
     - serious
     - A packet that would join while another waits is aborted at its sample 329, which is
       not written, as if the line were full. The interface chapter's table of closes gives it.
     - Delay-line unit bench (a second packet at its sample 329 behind a waiting one, with and
       without a start sample buffered, and the fault without the drop). Bench run
       ``test=stalls``, base and patched (run marker-hold-01).
   * - N2
     - Two or three aborts counted in one take from a count of 1021 or 1022: the chapter's rule
       looked at the count before the take, so none would be lost and the count would pass
       1023.
     - serious
     - The aborts of one take are counted in turn, and each that finds 1023 is lost. The RTL
       already saturated the sum; the chapter now says so, and ``aborts_fit`` checks it.
     - Delay-line unit bench (one to three aborts a take up to the limit, and the faults of a
       wrapping count and a wrong ``aborts_lost``). Bench run ``test=stalls``, 120 packets lost
       and counted (run marker-hold-01).
   * - N3
     - After a packet is lost at the count limit, the chapter's BIST acceptance rule waited for
       its marker, which never comes, so every later ``bist_start`` edge would be refused until
       a restart. The RTL accepts the edge once the block is idle.
     - moderate
     - The acceptance rule counts a packet lost in the delay line as done.
     - Bench run ``test=stalls``: after 120 packets are lost, a ``bist_start`` edge one cycle
       before the last marker's pop is refused and one a cycle after it accepted (run
       marker-hold-01).
   * - N4
     - The plan took 20 markers present at the first pop p0 with the next marker decided in
       p0 + 22. The marker hold counts pushed entries only, so 4 held in the reorder unit, 11
       queued and 5 in flight also make 20, and the next marker is decided in p0 + 2, pushed in
       p0 + 34. The port then stays full for 42 reports, not 32 (release 1.6: 58).
     - moderate
     - The plan and the interface chapter take the worst case from ``python3 -m model.status_rule``,
       which tries every reachable state at p0: 42 pops, a gap of 44 cycles.
     - Bench run ``test=report_polling`` (inside ``test=lost_reports`` in the patched bench) at
       44 cycles and at 43, where the 42nd report is lost (run marker-hold-01).
   * - N5
     - A RESTART while aborts are held ends up to 2,046 held packets and the markers in the
       block without a report or a count, so the reports no longer add up to ``PACKETS``.
     - moderate
     - The chapter says so and tells you to take ``PACKETS`` again after the RESTART's ACK as
       the base. No count is made, because a restart is the controller's own request to drop
       the block's packets, and counting them would need a count in every unit.
     - Review only.
   * - N6
     - The documents said that the counts reach 1023 only after about 6,000 cycles of held
       markers. Aborts behind a packet still being read count up before any hold (170 to 500),
       and fast start samples give up to three aborts a take, so the limit can come after
       about 1,500 cycles.
     - minor
     - The chapter gives the growth of up to three aborts a slot and about 1,500 cycles.
     - Review only.
   * - N7
     - Section Status stream counted lost aborts in ``lost_reports`` unconditionally, section
       Samples into the delay line only while ``CONTROL.reports`` is 1.
     - minor
     - Both say while ``CONTROL.reports`` is 1.
     - Command-handler unit bench (lost aborts with ``CONTROL.reports`` at 1 and at 0, and the
       fault that counts them with reports off). Bench run ``test=stalls`` reads STATUS and
       PACKETS with reports at 1 and at 0.
