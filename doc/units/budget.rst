Back-end budget
===============

This chapter derives the timing of the FFT engine, the equalizer and the reorder unit over a
packet: when the estimates and the first tones come, how many FFT sets wait while the estimates
form, how long the last tone trails the last sample, how long a transform takes, and why a
demapper stall up to the allowance never loses a tone.

Times count cycles from the arrival of sample d = 0 at the FFT engine, ``F(0)`` in the interface
chapter's section Tone timing, whose rules this chapter applies. Without ``hold`` sample d arrives
at cycle 6d, so a window that ends with sample d is complete at 6d. The figures were traced on
the RTL in the ten runs of the top-level testbench and compared with those rules cycle by cycle
(run tone-timing-01). Packet 0 of ``test=stalls`` gives the legacy figures and packet 0 of
``test=ht`` the HT-mixed ones, both with ``tone_ready`` at 1.

Packet timeline
---------------

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Event
     - Legacy
     - HT-mixed
     - Rule
   * - LTF1 complete, transform start, finish
     - 546, 554, 791
     - same
     - push + 7
   * - LTF2 complete, transform start, finish
     - 930, 938, 1157
     - same
     - push + 7
   * - RAW, FILL and INVERSE start
     - 1159, 1297, 1439
     - same
     - 138, 142
   * - Symbol 0 (L-SIG) complete, its transform
     - 1410, 1418 to 1647
     - same
     - push + 7
   * - Inverse transform, COPY start
     - 1648 to 1885, 1887
     - same
     - waits for symbol 0
   * - FIT, FORWARD, forward transform, RECIP
     - 1911, 2055, 2058 to 2296, 2298
     - same
     - FORWARD + 3
   * - Legacy estimate stored
     - 2959
     - 2959
     - RECIP 661
   * - First tone of symbol 0
     - 3084
     - 3084
     - take, 117, pop, 6
   * - Symbol 3 released, symbol 4 (HT-LTF) transformed
     - 
     - 3315, 3557
     - 
   * - HT estimate start, stored
     - 
     - 3559, 5359
     - 
   * - First tone of symbol 5 (first HT data symbol)
     - 
     - 5492
     - take, 125, pop, 6

The legacy estimate takes 1800 cycles from RAW to idle: RAW 138, FILL 142, INVERSE 448, COPY 24,
FIT 144, FORWARD 243 and RECIP 661. INVERSE is long because the window transform of symbol 0
started 21 cycles before the request, and a request waits for a running transform. The inverse
transform then runs while symbol 1's samples arrive. The engine is kept between the inverse and
the forward transform, so symbol 1's window, complete at 1890, starts only after the forward
transform, at 2297. FORWARD is the 3-cycle wait for the fit's last writes, the 238-cycle
transform and the finish.

In an HT-mixed packet symbols 0 to 2 take 119 cycles each from take to take (117 of EQUALIZE,
the take and the symbol's last cycle). Symbol 3 is released without output, symbol 4 is taken
when its transform finishes, and the HT estimate again takes 1800 cycles. The equalizer takes
entries in order, so the two estimates of a packet never overlap.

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

In the ten runs of the top-level testbench the window transforms took 199 to 368 cycles from start
to finish, 219 in 1036 of 1464 (a symbol window's transform meets the 20 input writes of the next
guard interval and window), the inverse transforms 237 and the forward transforms 238 (one 216).
A window transform starts 7 cycles after its last input write, because the engine waits until no
write to the set is left in its pipeline. For a window six of those cycles are needless (section
Needless waits).

Latency
-------

From the FFT input of the last sample of a packet's last complete window, ``F(d_last)``, to the
transfer of the packet's last ``tone_last`` with ``tone_ready`` at 1:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Legacy
     - HT-mixed
   * - Input write of the last sample
     - 1
     - 1
   * - Wait for the write to leave the pipeline
     - 7
     - 7
   * - Transform with no other bank traffic
     - 199
     - 199
   * - Take, EQUALIZE start
     - 2
     - 2
   * - EQUALIZE
     - 117
     - 125
   * - Pop, first tone
     - 1 + 6
     - 1 + 6
   * - Remaining tones
     - 102
     - 110
   * - Total
     - 435
     - 451

Every packet of the ten runs whose last window came after its estimate and had no stall at its
end gave exactly these figures. A packet whose last window completes while an estimate forms waits
for the estimate (693 cycles for a 4-symbol legacy packet and 1417 for a 7-symbol HT-mixed packet
in ``test=backtoback``). An earlier figure of 411 and 427 cycles came from the back-end unit bench
and is replaced by these.

The end-marker rules of release 1.5 leave these figures as they are. The count of a marker taken
in the cycle before was already the chapter's rule, and the pacing of end-marker pops acts only
after a packet's last tone. A symbol that waits behind end markers popped 4 cycles apart, the first
symbol of a packet that follows aborted ones, can start up to 3 cycles later for each marker. The
bench's timing model, which holds every tone to these rules, passes all eleven runs on the release
1.5 RTL (run marker-room-01). The figures themselves were not measured again.

With the stall allowance spent, the worst case is the figure above plus 1920, 2355 cycles for a
legacy packet and 2371 for an HT-mixed one. It needs every counted stall cycle on the tones of the
packet's last symbol. A stall on an earlier symbol delays the last tone by less or not at all,
because the backlog it leaves drains at the port in 110 cycles a symbol (118 for 56 tones) while
windows come every 480 cycles. A sweep of the rules over every start of a 1920-cycle stall, and
over the allowance split in two and four parts, found no case above these (run tone-timing-01).

Seen from the sample port, the delay line's backlog and the front end's latency come first. A
packet joins the data path at the take of its sample 329 and is read from sample 160, so the
delay line holds 170 unread samples at the d = 0 read. From then on one sample is written and one
read in every slot, and sample 160 + d is read 1017 cycles after its take. The read takes 3 cycles
through the macro and its read register, the filter 8 and the derotator 20, so
``F(d) = T(160 + d) + 1048``. A sample is taken 2 to 7 cycles after the port presents it,
depending on where in the slot the sender's samples fall.

The last window sample of symbol m is packet sample 395 + 80m, four samples before the symbol
ends. For a packet that ends with its last symbol, ``F(d_last)`` therefore comes 1026 to 1031
cycles after the packet's last sample at the port (all 40 such packets of the ten runs), and the
last tone 1461 to 1466 cycles after it for a legacy packet and 1477 to 1482 for an HT-mixed one,
12.2 to 12.4 us. Every counted stall cycle on the last symbol adds one cycle, so at the allowance
the figures are 3381 to 3386 and 3397 to 3402 cycles (28.2 to 28.4 us). With k samples after the
last complete window, subtract 6(k - 4) cycles. An earlier edition of this chapter added the
filter and derotator latency twice and gave about 1501 cycles.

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

Across packets, a stall within the allowance never moves the next packet's transforms or
estimate. The next packet's first sample reaches the FFT engine at least about 990 cycles after the
last window of the packet before it, its LTF2 is transformed about 1160 cycles later, and its first
symbol needs a slot about 3080 cycles after its d = 0. A stall within the allowance on the earlier
packet's symbols can keep the equalizer busy until about 600 cycles after that packet's last
window at most, so it delays the next packet's symbols only through the order of the tone port.
With 1920 stall cycles on each of the first symbols of short legacy packets, followed back to back
by HT-mixed packets, at 12 offsets each, no transform request of the next packet moved (run
tone-timing-01). An earlier edition of this chapter had the earlier packet's symbols holding the
slots while the next estimate formed, which the timing at the top does not allow.

Past the allowance it is different. The symbol in transfer may be held much longer. The packet's
later symbols are dropped at the port, but the equalizer still equalizes those that wait, as slots
free up, and the next packet's LTF2 waits behind them, so its estimate can start in any phase of
the sample slot. If the symbol is held long enough for all 8 sets to fill, ``hold`` rises. With
packet 0 of ``test=backtoback``, a symbol held for 5000 to 6750 cycles raised ``hold`` for up to
2446 cycles with every later packet complete, while 7000 cycles or more lost the next packet. The
delay line fills after 343 held slots, 512 words less the 169 unread samples just after a read,
and every held slot adds one sample to the backlog for the rest of the packet. A packet that
follows back to back starts late only when the packet before it lost more than 159 slots to
``hold``, since its own d = 0 read comes 954 cycles after that packet's end marker, and it then
carries the excess.

When the count passes 1920, the symbol in transfer is finished, the packet's later symbols are
dropped as they reach the port, and their slots and sets are freed at once, so the next packet
starts from empty slots.


Needless waits
--------------

The schedule traced on the RTL holds six waits that the data does not need. They are part of the
frozen design, which the interface chapter's rules describe as it is, and are not changed.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Wait
     - Cost
     - Why it is not needed
   * - A window transform waits 7 cycles after its last input write.
     - 6 cycles on every window transform and on the latency, 9 on a packet's first tone
     - The last sample goes to row 31, which pass 0 first reads at butterfly 31, at least 32
       cycles after the start.
   * - The forward transform waits for the fit's last writes.
     - 2 cycles on every estimate
     - The last writes (taps 7 and 8, rows 28 and 2 of bank 1) land before pass 0 reads those
       rows.
   * - The inverse transform waits for the fill's last write (DC, row 0), which pass 0 reads
       first.
     - 1 cycle on an estimate whose inverse finds the engine idle
     - Writing DC first would remove it.
   * - A symbol cannot be taken in the cycle in which the previous one ends, because its slot is
       still open.
     - 1 cycle per symbol while symbols wait
     - The slot's last tone write is 4 cycles earlier.
   * - The equalizer drains its pipeline before it takes the next entry.
     - 15 cycles per symbol while symbols wait (119 instead of 104)
     - The next symbol's accesses could follow the last of the previous one.
   * - The tone port reads the next symbol only after the previous symbol's ``tone_last`` has
       been transferred.
     - 6 cycles per symbol while a backlog drains (8 instead of 2 between symbols)
     - The prefetch buffer could carry a first-tone flag.
