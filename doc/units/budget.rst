Back-end budget
===============

This chapter derives the timing of the FFT engine, the equalizer and the reorder unit over a
packet: when the estimates and the first tones come, how many FFT sets wait while the estimates
form, how long the last tone trails the last sample, how long a transform takes, and why a
demapper stall up to the allowance never loses a tone.

Times count cycles from the arrival of sample d = 0 at the FFT engine. Without ``hold`` sample
d arrives at cycle 6d, so a window that ends with sample d is complete at 6d. Measured figures
come from the back-end bench (``tests/unit/back/run.py back``), which runs the model's packets
through the three units with the filter and derotator replaced by a 45-cycle delay.

Packet timeline
---------------

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Event
     - Sample d
     - Cycle
     - Source
   * - LTF1 window complete
     - 91
     - 546
     - window
   * - LTF2 window complete
     - 155
     - 930
     - window
   * - Symbol m window complete
     - 235 + 80m
     - 1410 + 480m
     - window
   * - Legacy estimate and reciprocals stored
     - about 493
     - 2959
     - bench
   * - First tone (L-SIG)
     - about 514
     - 3084
     - bench
   * - HT-LTF (symbol 4) window complete
     - 555
     - 3330
     - window
   * - HT estimate and reciprocals stored
     - about 893
     - 5359
     - bench

The legacy estimate starts when the LTF2 transform is done (about 230 cycles after the window)
and takes 1800 cycles: RAW 138, FILL 142, INVERSE 448 (this includes a window transform that was
already running), COPY 24, FIT 144, FORWARD 243 and RECIP 661. The first tone follows about 125
cycles later.

In an HT-mixed packet the equalizer sends symbols 0 to 2 with the legacy reciprocals (117 cycles
each, done by about cycle 3300), drops symbol 3 and starts the HT estimate when symbol 4 has been
transformed (about cycle 3560). The HT estimate takes the same 1800 cycles. Its length is bounded
because only INVERSE can wait for a window transform already running (at most 339 cycles, the
longest transform seen with the equalizer's traffic), and the engine stays reserved between
INVERSE and FORWARD. The bound is 1929 cycles, so the HT estimate is stored by cycle 5489.

Parked sets
-----------

A set is held from the start of its window until the equalizer releases it. While an estimate
forms, complete symbol windows wait in their sets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Held at the end of the estimate
     - Legacy (cycle 2959)
     - HT-mixed (cycle 5359 to 5489)
   * - Symbols waiting
     - 0 to 3
     - 5 to 8
   * - Smoothing set
     - LTF1
     - symbol 4
   * - Set filling
     - symbol 4 (opens at 2952)
     - symbol 9 (opens at 5352)
   * - Reserved for the next window
     - 1
     - 1
   * - Total of 8
     - 7
     - 7

The worst case is therefore 7 of the 8 sets, in both formats. Both estimates end a few cycles after
a window has opened, and an estimate could grow until the next window opens (symbol 5 at cycle
3432, symbol 10 at cycle 5832) before an eighth set is needed. The bench measured at most 7 with
the demapper always ready and 7 with a 1920-cycle stall. After an estimate the equalizer drains the waiting symbols
at 117 to 125 cycles each, four times faster than they arrive.

Transform time
--------------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - Cycles
     - Source
   * - Alone: 6 passes of 32 butterflies, then 7 cycles to the last write
     - 199
     - FFT bench
   * - With input writes (one cycle in six): 192 x 6 / 5 + 7
     - 238
     - FFT bench, requested transforms
   * - With input writes and the equalizer's traffic, normal operation
     - mean 237, max 339
     - back-end bench, ready
   * - While the equalizer drains symbols after a 1920-cycle stall
     - max 452
     - back-end bench, burst
   * - Bound while the equalizer reads every second cycle throughout
     - 583
     - derived

The bound assumes that input writes and equalizer reads leave the butterflies 2 cycles in 6
(192 x 3 + 7). It can only hold while waiting symbols are drained, which lasts at most
6 x 125 cycles, and the queue of sets absorbs it. The mean spacing of the first tones of
consecutive data symbols, the figure ``symbol_cycles``, was 428 cycles with the demapper always
ready and 449 with a 1920-cycle stall per packet. Every HT data symbol had 56 tones.

Latency
-------

The last tone of a packet leaves the port 411 cycles (legacy) or 427 cycles (HT-mixed, 56 tones)
after the last sample of the last complete window reaches the FFT engine, measured with the
demapper always ready. This is the transform (199 to 238 cycles), one symbol in the equalizer
(117 to 125 cycles) and the tones at the port (2 cycles each), partly overlapped.

Seen from the sample port, the delay line's backlog and the front end's latency come first. The
data path starts at packet sample 160 once the estimator has finished, at most 10 slots after
sample 319, so the backlog is about 171 samples (1026 cycles), and the filter and derotator add at
most 8 slots (48 cycles; their latencies are 8 and 20 cycles). The last tone therefore leaves about 1026 + 48 + 427 = 1501 cycles
(12.5 us) after the last sample of the packet entered, plus every stall cycle of that packet.

Stall allowance
---------------

The allowance is 1920 cycles per packet, four symbol periods. It holds in two steps.

Within a packet the stall never reaches the data path. The equalizer waits only when all four
reorder slots are taken, and sets fill up only while it waits or forms an estimate. Take the
worst moment for each case:

* Legacy, stall from the first tone (cycle 3084). The equalizer still moves symbols 0 to 3 into
  the four slots, then waits with symbol 4. Symbols 4 to 9 wait in six sets, symbol 10 fills the
  seventh, and the eighth is reserved. ``hold`` could rise only before symbol 11's window, at d = 1052. That is
  538 slots, 3228 cycles, after the stall began.
* HT-mixed, stall during symbols 0 to 2. These take three slots, so the equalizer drops symbol 3
  and forms the HT estimate as usual, puts symbol 5 in the fourth slot and waits with symbol 6.
  Symbols 6 to 11 then fill six sets, symbol 12 fills the seventh, and ``hold`` could rise only
  before symbol 13 at d = 1212, 4200 cycles after the first tone.
* HT-mixed, stall right after the HT estimate (cycle 5359). Symbols 5 to 8 fill the four slots,
  and ``hold`` could rise only before symbol 16 at d = 1452, 3353 cycles later.
* Steady state. The equalizer is idle between symbols, so four symbols fit the slots and six more
  the sets, over 4000 cycles.

Each case needs more than 3000 cycles of stall before ``hold`` can rise, against an allowance of
1920. The bench confirms it: with random stalls up to the allowance, one 1920-cycle stall per
packet and two 960-cycle stalls, ``hold`` never rose and every tone arrived.

Across packets, the stall of one packet can delay the next. With packets back to back, up to four
symbols of the earlier packet may still hold the slots while the next packet's estimates form.
The next packet's symbols 0 to 2 then wait for slots, which delays its HT estimate by at most the
rest of the earlier packet's allowance, less the slack before symbol 4 is ready (about 250
cycles) and the spare set (480 cycles). ``hold`` can then rise for at most
(1920 - 250 - 480) / 6, about 198 slots. The delay line takes them: 512 words less the backlog of
about 171 samples and 8 samples in flight leave about 333 samples. No sample is lost, but the
later packet keeps the longer backlog until it ends. This case relies on the delay line's
figures above, which the delay line's own budget has to confirm.

When the count passes 1920, the symbol in transfer is finished, the packet's later symbols are
dropped as they reach the port, and their slots and sets are freed at once, so the next packet
starts from empty slots.
