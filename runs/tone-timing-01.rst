tone-timing-01: the tone port's timing to the cycle, and its check in every run
===============================================================================

The bench compared tones by order and value, so a change of latency alone passed every run: the
derotator's extra cycle (row D2), a data path that joins a slot late (mutant 27 of an earlier draw)
and mutant 33, which holds an equalizer transform one cycle when an input write to another FFT set
is in flight. This run derives the cycle of every tone from the ports, checks the derivation
against the RTL, writes it into the interface chapter (section Tone timing), builds a timing model
from that chapter into the top-level bench, and sees each new check fail once. The RTL,
constraints and flow are those of release 1.3.

Derivation and its check against the RTL
----------------------------------------

The rules were derived from the schedule and the RTL in three parts: the sample port to the FFT
engine's input, the FFT engine's input to the tone port with the channel store's schedule, and a
second round for BIST acceptance, the WRITE latency, the command handler and status port and the
length of a drop. Each part was checked by a cycle-stepped predictor written from its own rules
(kept outside the project) against probe traces of the RTL in the ten runs of the bench and in
runs of extra stimuli:

=================================================  ========  ==========================  ==========
Part                                               Runs      Compared                    Mismatches
=================================================  ========  ==========================  ==========
Ports to the FFT input                             15        164,860 samples, 109        0
                                                             markers, 184,971 takes,
                                                             7,823 readback words
FFT input to the tone port                         468       about 38,000 symbols and    0
                                                             3 million tone_valid
                                                             cycles, every event
BIST acceptance                                    88 edges  every edge                  0
WRITE latency across the snapshot                  64        80 data words               0
Command handler and status port                    400       9,237 header takes, 20,037  0
                                                             status writes, 14,304
                                                             restart cycles
Drop length                                        5         45 drops                    0
=================================================  ========  ==========================  ==========

The extra stimuli held symbols for up to 9,000 stall cycles, so that ``hold`` rose, the delay
line filled and packets were cut, and placed back-to-back packets, one-sample packets, sample
jitter, restarts behind busy responses and readbacks during estimates. Two causes of ``hold`` (12
queue entries and 7 open packets) were never reached, and ``rst_n`` and the restart were not tried
at every phase of the read pipeline.

What the derivation found
-------------------------

- **End-marker room (defect of the RTL).** The equalizer takes an end marker while fewer than 4
  are held, but the reorder unit counts a marker only from the second cycle after its take. Markers
  taken in consecutive cycles with three held let a fifth in: the RTL assertion ``marker_room``
  fires, and without assertions one ABORTED report is lost and the next tones come a cycle early.
  Five or more packets ending close together behind a packet still being equalized are enough,
  for example one-sample packets one slot apart. The chapter states the intended rule (a marker
  taken in the cycle before counts) and says what the block of this release does. The bench's run
  ``test=marker_burst`` shows it and fails; ``make check-marker-burst`` runs it, and
  ``signoff/pending`` lists it as ``marker-burst``. The RTL is frozen in this release.
- **Store words 64 to 79** hold the folded taps of the channel fit from COPY until RECIP rewrites
  them, so a readback during an estimate can return values of neither packet there. FILL reads the
  store in every cycle and writes nothing, and RAW writes the raw words. The interface chapter now
  says so.
- **Budget chapter.** The latency from the sample port counted the filter and derotator twice
  (about 1501 cycles, now 1461 to 1482), the delay line fills after 343 held slots (not about 333),
  and a stall within the allowance never moves the next packet's transforms or estimate, so the
  chapter's carry-over case does not occur at the top.
- **Needless waits.** Six waits of the frozen schedule that the data does not need, from 6 cycles
  on every window transform to 15 cycles per waiting symbol, are listed with their cost in the
  budget chapter. None is changed.

Latency, from the FFT input of the last window sample to the transfer of the last ``tone_last``:
435 cycles (legacy) and 451 (HT-mixed) unstalled, 2355 and 2371 with the allowance spent on the
last symbol. From the last sample at the port: 1461 to 1466 and 1477 to 1482 cycles unstalled.
The worst case with the allowance spent was found by sweeping the rules over every start of a
1920-cycle stall and over the allowance split in two and four parts, and was run on the RTL only
with the stall on the last symbol.

The bench's timing model
------------------------

The model in ``tb/rxfe_tb.sv`` was written from the chapter alone, without the RTL. It sees only what the bench drives and the status words, and predicts every symbol's first
tone and ``tone_last``, every status word's first cycle and ``bist_done`` in every cycle. Every
symbol is checked exactly, none within a bound. On the RTL, Verilator, four runs side by side:

=====================  =====  ==============  ============  =========================================
Run                    s      Symbols exact   Status words  Notes
=====================  =====  ==============  ============  =========================================
``test=workload``      0.39   69              290
``test=irr``           3.35   496             892
``test=multipath``     0.37   34              572
``test=ht``            0.42   30              851
``test=stalls``        0.61   65              18
``test=backtoback``    2.17   240             766           2 transform requests met an input write
                                                            to another set; 6 windows had their last
                                                            input write delayed
``test=commands``      2.30   188             4,150         3,913 readback words, format sweep,
                                                            both turns of the status grant
``test=reset +seed=3`` 1.02   114             244
``test=restart``       2.20   238             342           11 restarts
``test=bist``          1.58   192             590           6 edges accepted, 6 refused
=====================  =====  ==============  ============  =========================================

Sign-off of the sources on main: ``--only lock,design,bench,coverage`` passes with bench 13 of 13
and coverage 3 of 3; the patched bench on the patched RTL passes 15 of 15. The ten runs took 16.1 s
of simulator CPU time and the twelve of the patched bench 19.9 s, 36.0 s together, against the
40 s that the design description allows each bench. Every new case went into an existing run:
readback during a packet, the format sweep and the status grant's turns into ``test=commands``,
the stall pairs into ``test=backtoback``, the RESTARTs behind busy responses into ``test=restart``,
and the BIST edges around marker pops and the drop case into ``test=bist``.

The second sweep of ``test=backtoback`` holds the first packet's last symbol 2,011 to 2,022 counted
cycles, past the allowance, after four one-sample packets whose markers fill the reorder unit's
room, so that the second packet's estimate waits for the marker's pop and starts in every phase of
the sample slot. No stall within the allowance moves it (a first sweep of 1,909 to 1,920 cycles
keeps the estimate 1,193 cycles after the join in all 12 pairs). The run fails if no request meets
an input write to another set.

One disagreement came up on the way: with a marker waiting for room, 5 of 12 pairs came out a
cycle off, and it was first put down to the rule for a window whose last input write an equalizer
write delays. The review (row T1) showed that the model counted a popped marker one cycle too
long. With the count as the rules give it, all pairs agree, the 6 delayed windows included, and
the rule stands.

Each new check seen failing
---------------------------

Faulty copies of the RTL, each made by hand from a patch, on the ten runs:

==============================================  ==========================  ==================================
Fault                                           Runs failing                Check
==============================================  ==========================  ==================================
Mutant 33 (any input write holds a request)     ``test=backtoback``         tone timing, 1 cycle late
Data path joins one slot late                   10 of 10                    tone timing, 6 cycles late
Derotator one cycle longer                      10 of 10                    tone timing, 1 cycle late
Readback waits for the end of the estimate      ``test=commands``           READ_STORE timing
==============================================  ==========================  ==================================

::

    BENCH FAIL: tone timing: legacy packet 0 cut after 476 samples symbol 0: first tone predicted in
      cycle 243267, seen in 243268; tone_last predicted in cycle 243369, seen in 243370 (test backtoback, cycle 243380)
    BENCH FAIL: READ_STORE timing: word 59 (store word 59) read in cycle 58958, predicted on the status
      port in cycle 58964, not there (test commands, cycle 58974)

With the READ_STORE timing check turned off in a copy of the bench, the last fault is caught by the
word check instead: a word of the new packet where the rules give the previous packet's
(``store word 59 read fac2ffac in cycle 58958, predicted fc5cfc01 as before the packet``).

Copies of the bench with one rule changed each fail: a marker held one cycle past its pop, a
two-cycle drop, BIST acceptance that ignores a READ_STORE in progress, the snapshot at r0 + 4,
restart cycles one late, status words one cycle late, a format sweep that misses the snapshot, and
no report behind the RESTART. A grant that always serves the waiting response first fails
``test=commands``, and one that always serves the report first fails ``test=commands`` and
``test=restart``. Not seen failing: a few of the model's stops for cases that the rules
do not cover (a READ_STORE decoded while the first estimate writes its reciprocals, a data word
where a header is due), the drop case's marker-pop check, and the first two rounds' bench faults,
which were not run again.

Review
------

The rules and the checks' plan were reviewed against the specification (rows T1 to T6 of the design
review). T1 was the model's marker count above; T2 to T6 added the rules of the second round and the
cases in ``test=bist``, ``test=commands`` and ``test=restart``, and corrected the section Resets.

Not checked
-----------

The predictors and probes of the derivation are not part of the project, so the table of
comparisons against RTL traces above cannot be repeated from this repository. The bench's model does
not cover a full delay line, and in auto mode it takes the format decision from the vectors. The
worst latency with the allowance spent rests on sweeps of the rules, with only the last-symbol
stall run on the RTL. A design that follows the intended end-marker rule does not exist, so
``test=marker_burst`` passing on one is argued, not run.
