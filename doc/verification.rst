Verification
============

The top-level testbench ``tb/rxfe_tb.sv`` drives ``rxfe`` through its ports alone and checks
what comes out against the interface chapter and against vectors from the reference model. Every
tone is compared bit for bit, every packet report and response word is compared with its expected
value, and the channel store is read back and compared word by word after each case. A timing
model of the block, stepped once a cycle from the port events alone, predicts the cycle of every
symbol's first tone and ``tone_last``, of every status word and of ``bist_done``, and the bench
compares them with the ports. The bench never looks inside the design, so the same bench runs on the RTL and on
every netlist.

A run is chosen with ``+test=NAME``. Sign-off adds ``+period_ns=8.333`` and builds the bench with
Verilator. The last line of a passing run is ``BENCH PASS``. The first failure prints
``BENCH FAIL:`` with its cause, up to four more lines follow, and the run stops with ``$fatal``
six cycles later, so a failing run also ends with a non-zero exit code.

How the testbench works
-----------------------

The clock is generated from ``+period_ns``. Every run starts with ``rst_n`` low for 8 cycles,
then reads registers 0x00 to 0x08 and checks their reset values. The bench expects LMS to reset
to 0x01000F60 (mode 0 with the adaptive step, train_shift 6, track_shift 15, blocks of 256
samples), the setting with which the model writes every case. IQ_TAPS is taken from ``STATUS`` and must lie between 2 and 6.

Drivers change the inputs at the falling edge of ``clk``, and the monitor samples every port in
the same process right after them. The design changes its outputs only after a rising edge, so
the monitor sees the values that the next rising edge acts on, and neither side races the other,
in RTL or in a netlist, in Verilator or in a four-state simulator. Scenario steps, including
``rst_n`` and ``bist_start``, change 1 ns after a rising edge. A step that only waits for tones,
reports or responses wakes right after the monitor's sample and takes one cycle to scenario time
when its wait ends, and a wait for ``bist_done`` or for a planned cycle takes one step, so the
simulator spends no time step of its own between the edges of such cycles. Variables of the
bench get their values at time 0, so a run from a random or all-ones start state behaves the
same, and no output is judged before ``rst_n`` has been asserted.

The bench keeps a list of expected packets. Each entry holds the packet's tones, in order, and
its expected report. The monitor takes every tone transfer from the head of that list and every
packet report from the next entry that expects one. A packet report must arrive after the last
tone of its packet. After a reset or a soft restart, the packets in flight are cut where their
delivered tones end and lose their reports.

Stalls are counted per packet as the interface defines them (cycles with ``tone_valid`` = 1 and
``tone_ready`` = 0). When a packet's count reaches 1921, the bench cuts its expected tones after
the symbol in transfer and changes its expected report to STALL with that number of symbols.

Tone timing
~~~~~~~~~~~

The timing model follows the interface chapter's tone-timing rules, cycle by cycle. It sees what
the bench drives (samples, ``tone_ready``, command words, ``sts_ready``, ``rst_n`` and
``bist_start``) and the status words as they appear, and never looks inside the block. Cycle 0 is
the third rising edge with ``rst_n`` high after a reset. The model keeps the input buffer, the
packets on their way through the delay line, the FFT sets and transforms, the equalizer's phases
with their bank and store accesses, the reorder slots and the tone port. It pops an end or abort
marker at the tone port only when no marker was popped in the three cycles before, as the
interface chapter's Tone port section requires, so markers leave at most one every 4 cycles. It
predicts ``tone_valid`` for every cycle, and the bench compares each symbol's first-tone and
``tone_last`` cycles with the ones seen. A symbol that only one side shows within 4,000 cycles
fails the run, and so does a symbol left on one side when a restart or a reset cuts the packets.

The data path follows the interface chapter's sections Samples into the delay line and The data
path. The model keeps the waiting packet and the two counts of abort markers, due ahead of it and
behind it, and sends an end or abort marker in a phase-2 cycle only while the marker hold is 0,
that is while fewer than 11 entries pushed onto the FFT engine's queue have not been taken. A
count stops at 1023. An aborted packet that finds its count there is lost: the model takes its
report off the report check, no longer waits for its marker before a BIST edge, and counts it in
``PACKETS`` and, with its copy of ``CONTROL.reports`` at 1, in ``lost_reports``, so that the
STATUS and PACKETS words written two cycles after the count cycle or later carry it. A packet
that reaches its sample 329 while another packet waits is aborted there. The model still stops a
run at a 17th entry in the engine's queue, counting every entry that the equalizer had not taken
before the push's cycle.

The model also knows, for every channel store word, which estimate wrote it last and whether it
holds a folded tap of COPY. When it predicts the cycle in which a READ_STORE word is read, it
takes the word's value from there. ``test=commands`` compares every word read during a packet
with that prediction.

The command side is modelled as the interface chapter's command handler and status timing
describes it. Each command word reaches the handler's buffer two cycles after its transfer, and
the model steps the header and data-word takes, the response step, the one-word status register,
the grant of the status port with its turns, and the report queue of four. Packet reports arrive
the cycle after their end marker's pop, BIST reports 7,175 cycles after the accepted edge and
BIST_BUSY reports two cycles after the ignored start sample. A packet report that the model loses
to a full queue fails the run, because the report check still expects it, except in the parts of
a run that count reports only (behind the blocked stream of ``test=bist``). The model keeps its
own copy of CONTROL, written in the cycle after the handler takes the data word, and reads it for
``CONTROL.reports`` at each report's arrival and for ``CONTROL.format`` at each packet's snapshot
in r0 + 3. A forced format comes from that copy. In auto mode the outcome comes from the
packet's vectors. The restart cycles follow from the cycle in which the handler takes the RESTART
header, so a RESTART behind any command is predicted.

At the end of each run the bench prints a line such as
``TIMING symbols_exact 188 symbols_bounded 0 readback_words 3913 status_words 4150 ...`` (from
``test=commands``). No rule
gives a bound today, so every symbol is checked exactly. The line also gives the status words
whose first cycle on the port was checked, the grants in which a response and a report were both
waiting (``turns``) and, of those, the grants in the reports' turn (``report_turns``), the reports
the model lost for a full queue, the markers that waited for the 4-cycle pop spacing
(``paced_markers``), the phase-2 cycles in which the marker hold kept a marker in the data path
(``held_slots``), the highest abort count (``abort_peak``), the aborted packets lost at the
limit (``aborts_lost``), the restarts, the accepted and
refused BIST edges, the transform requests of the equalizer and, as ``met_input_write``, how many
of them started in a cycle in which an input write to another FFT set was pending.

The procedures of the bench are static methods of one class. This keeps Verilator from inlining
them all into one process, whose C++ would otherwise take minutes to compile for every build.

Checks in every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Rule
   * - All outputs
     - While ``rst_n`` is low and until the third rising edge after it rises, ``tone_valid``,
       ``sts_valid``, ``cmd_ready``, ``bist_done`` and ``bist_fail`` are 0. ``cmd_ready`` is 1
       at the fourth rising edge. After that none of these five is unknown, nor any data output
       or ``*_last`` flag while its valid is 1.
   * - Tones
     - ``tone_valid`` and the tone hold until the transfer (except during a soft restart). Each
       symbol starts at tone -26 or -28, runs up in steps of one without DC, and carries
       ``tone_last`` exactly on +26 or +28. Every tone equals the model's.
   * - Symbol widths
     - Every symbol of a legacy packet and the first three of an HT-mixed packet carry 52
       tones, and every HT data symbol carries 56.
   * - Status
     - ``sts_valid`` and the word hold until the transfer. A packet carries the number of data
       words that its header gives, with ``sts_last`` on its last word only. Packet reports,
       BIST reports, responses and BAD_OPCODE headers are told apart by their kind.
   * - Commands
     - Every command gets one response, in order, with the expected header and data.
   * - Tone timing
     - Every symbol offers its first tone and transfers its ``tone_last`` in exactly the cycles that
       the tone-timing rules of the interface chapter give.
   * - Readback timing
     - Every READ_STORE data word first appears on the status port in the cycle that the rules
       give, from the cycle in which the store is free for it.
   * - Status timing
     - Every status word first appears on the port in the cycle that the model predicts, and
       none appears in another cycle. A response header has the kind of its command, and a
       report header the kind of the report the queue holds at its head.
   * - BIST timing
     - ``bist_done`` is checked in every cycle. An edge that the rules accept clears it from
       the second cycle after the edge and raises it exactly 7,175 cycles after the edge. A
       refused edge leaves it as it is.
   * - Restart timing
     - The last tone transfer before each restart's first cycle is the one the model predicts.

Because ``rst_n`` clears every flop, ``test=reset`` also requires the tone and status data
outputs and their ``*_last`` flags to read 0 in reset. ``scan_out`` is left out, because in the
netlist it comes from the last flop of a scan chain.

Case vectors
------------

The model writes each case into ``tests/cases/NAME/``. Every file is hex text with one word a
line and a comment on its first line. All files but ``store.hex`` end with a word that has the
end-of-list bit set.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Words
   * - ``samples.hex``
     - 64 bits: [63] ``smp_start``, [62] end of list, [47:32] cycles since the previous sample
       was presented (the first from the start of the case), [31:16] I, [15:0] Q.
   * - ``tones.hex``
     - 48 bits: [44] end of list, [40] ``tone_last``, [37:32] ``tone_index``, [31:16] I,
       [15:0] Q. Every tone that the block must send, in order.
   * - ``reports.hex``
     - 48 bits: [44] end of list, [31:0] the packet report words (header, then data word).
   * - ``store.hex``
     - 256 words of 32 bits: the channel store after the case's last packet.
   * - ``config.hex``
     - 48 bits: [44] end of list, [39:32] register address, [31:0] value. The bench writes
       these registers before the case's first sample.
   * - ``registers.hex``
     - 48 bits: [44] end of list, [39:32] register address, [31:0] value. CFO, SEED_RE,
       SEED_IM, EXPONENT and both COEF words of every tap as they must read after the case's
       last packet.
   * - ``coefficients.hex``
     - 64 bits: [62] end of list, [55:48] packet, [39:32] register address, [31:0] value. Both
       COEF words of every tap as they must read after each packet with estimates.
   * - ``formats.hex``
     - 48 bits: [44] end of list, [40] 1 for an HT-mixed packet, [15:0] data symbols. The kind of
       each packet as the generator sent it, in the format_auto case only.
   * - ``meta.txt``
     - What the case is and its parameters. The bench does not read it.

The case writer stops when the model takes a packet of an auto-format case for another kind than
the one sent, so no case holds a wrong format decision.

The bench splits a case into packets at each ``smp_start`` and pairs packet *p* with the *p*-th
packet report. The report's symbol count then splits the tones, one symbol per ``tone_last``.
A case whose count of starts and packet reports differ cannot be split, and every run that loads
it fails. A packet's tones depend only on its own samples and settings, so a run may replay one
packet of a case on its own or several times.

A run may also cut a legacy packet after its first N samples. The cut packet must deliver the
symbols whose windows end within those N samples (symbol m needs 396 + 80m samples), and these
equal the first symbols of the whole packet, because no symbol depends on samples after its own
window. The model gives the same tones for every cut that the runs use. Below 330 samples the
packet has no estimates and is reported as ABORTED.

The registers in ``registers.hex`` belong to the case's last packet with estimates. A packet
without estimates changes none of them, and the coefficients stay where that packet's data path
left them. Each coefficient holds the updates from every data-path sample of the packet but the
last one. The update from sample d lands before sample d + 2 is filtered, so the update from the
last sample is never applied. Note that ``meta.txt`` lists the final coefficients with that update
included, so its figures differ from ``registers.hex`` in the last bits.

The store and register comparisons need the state that the model leaves, so the bench compares
only after a whole case or after that case's last packet. When no packet of a case delivers a
symbol, the store readback must answer INVALID instead.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 13 30 35 10 12

   * - Run
     - Drives
     - Checks
     - Covers
     - Prints
   * - ``test=workload``
     - The workload case (three HT-mixed packets of 20 data symbols with idle gaps),
       ``tone_ready`` and ``sts_ready`` held high.
     - Every tone and report, the store and the registers. Mean cycles between the first tones
       of consecutive HT data symbols of a packet at most 480, and at least 56 tones in every
       HT data symbol.
     - Req. 1e
     - ``symbol_cycles``, ``symbol_tones``
   * - ``test=irr``
     - The eight packets of the irr_full case one at a time, then the one-sided packet of the
       irr case and the first 329 samples of the first irr_full packet.
     - Every tone and report, the coefficients after each packet, the store and the registers
       after each case. The image of each full-band packet, and of the one-sided packet on its
       tones (both printed). The cut packet is ABORTED and leaves the registers and the store as
       they were.
     - Req. 7
     - ``image_rejection_db``
   * - ``test=multipath``
     - The multipath case, then ``rst_n`` and the lowlevel case (-18 dBFS, faded tone).
     - Every tone and report, the store and the registers after each case, the reset values
       between them.
     - R1, R2
     -
   * - ``test=ht``
     - The ht_auto case, then ``rst_n`` and the ht_forced case with its ``CONTROL.format``,
       then the first 329 samples of the ht_auto packet, whose estimates differ.
       Then ``rst_n`` and the format_auto case in auto format: ten legacy packets of six data
       symbols 100 cycles apart in BPSK, QPSK, 16-QAM and 64-QAM with a 30 kHz offset and no
       noise, then four HT-mixed and two legacy packets with requirement 7's imbalance and
       offset at 30 dB SNR.
     - Every tone and report, the store and the registers. Tones +-27 and +-28 in every HT
       data symbol, 52 tones in L-SIG and HT-SIG, ``STATUS`` bit 3 after the last whole
       packet. The cut packet is ABORTED and leaves the registers and the store as they were.
       In format_auto, each report's format bit and symbol count and each symbol's width must
       follow the kind in ``formats.hex``, besides matching the model's vectors.
     - R3
     -
   * - ``test=stalls``
     - Packets of the legacy case one at a time: two stalls of 960 counted cycles in a whole
       packet, a stall of 1921 counted cycles in a packet cut after 796 samples, then a clean
       packet cut after 476 samples. Then the whole case with ``tone_ready`` high 60% and
       ``sts_ready`` high 50% of cycles, kept inside the allowance. Then the abort limit: a legacy
       packet cut after 636 samples, ``tone_ready`` at 0 from its first tone, 1,162 one-sample
       packets one slot apart, a packet of 343 samples and one of 476, ``tone_ready`` let go after
       about 10,700 counted cycles, ``bist_start`` raised one cycle before the drain's last pop
       and again one cycle after it, and after the BIST a packet cut after 476 samples. While
       packets are lost, STATUS and PACKETS are read with the header in each slot phase, with
       ``CONTROL.reports`` at 1 and then at 0.
     - Nothing lost at exactly 1920 cycles. Past it, the symbol in transfer completes to its
       ``tone_last``, no later symbol of the packet appears, and the report is STALL with the
       symbols sent. The next packet is complete. At the abort limit, 4 markers wait in the
       reorder unit, 16 in the engine's queue and 1023 in the abort count, and the last 120
       one-sample packets are lost. Every STATUS and PACKETS word carries the losses of the count
       cycles two or more cycles before its write and no later one, and words written one and
       two cycles after a loss's count cycle must both occur. The losses with
       ``CONTROL.reports`` at 1, and only they, add up to ``lost_reports``, and ``PACKETS`` counts
       every packet. Every other report arrives, the packet of 343 samples waits behind the held
       markers, and the one of 476 is ABORTED at its sample 329. The first ``bist_start`` edge is
       refused and the second accepted, the BIST passes and reports, and the last packet is
       complete.
     - R4
     -
   * - ``test=backtoback``
     - The backtoback case (a packet ended by the next ``smp_start``, a start in mid-symbol,
       an ABORTED packet). Then packets of the legacy case: one cut after 672 samples, whose
       data-path samples (160 on) fill the 512-word delay line exactly, and one with four
       samples in consecutive cycles from sample 1000, each followed by the whole packet.
       Then two sweeps of 12 back-to-back pairs of cut legacy packets, the second of each
       pair 476 samples long. In the first, a 716-sample packet is stalled on the last tone of
       symbol 0 for 1,909 to 1,920 cycles. In the second, a 778-sample packet is followed by
       four 1-sample packets one slot apart and is stalled on its last tone for 2,011 to 2,022
       cycles, one more each pair.
     - Every tone and report, the store and the registers after each case. The cut packet
       sends its 4 symbols and reports COMPLETE. The burst loses a sample, so that packet sends
       8 symbols and reports OVERFLOW, and ignores the rest of its samples. Both whole packets
       are complete. Every stall is counted exactly, and every pair is complete on time. In
       the second sweep the first packet passes the allowance in its last symbol, keeps its 5
       symbols and reports STALL, and the second estimate moves with the stall. At least one
       transform request of the equalizer must start with an input write to another FFT set
       pending. The run prints the start of each second estimate and that count.
     - R4
     -
   * - ``test=marker_burst``
     - A legacy packet cut after 636 samples, five 1-sample packets one slot apart and a packet
       cut after 476 samples, with ``tone_ready`` and ``sts_ready`` high. Then twice the first
       six packets alone, with ``bist_start`` raised one cycle before the last abort marker's
       pop and in its cycle. Then the case of run queue-overflow-01: the packet cut after 636
       samples and twelve 1-sample packets one slot apart.
     - Every tone and report, with the reports of the burst 4 cycles apart. The fifth marker
       waits for room in the reorder unit and each abort marker waits for the pop spacing.
       No report is lost in the model or in ``STATUS.lost_reports``. The first edge is
       refused and the second accepted. With twelve 1-sample packets the marker hold keeps
       markers in the data path, the engine's queue stays within 16 entries and no report is
       lost.
     - Reports
     -
   * - ``test=commands``
     - Commands while idle and during packets, with ``sts_ready`` high 40% of cycles and gaps
       in ``cmd_valid``.
     - Every error code but BIST_BUSY. Every field bit of CONTROL and LMS written as 1 and as
       0 reads back unchanged 20 cycles later. A WRITE to CONTROL and LMS during a legacy packet
       leaves that packet as it was and sets up the next (an ht_forced packet), and back again. All
       256 store words read back between packets. ``STATUS``, ``PACKETS`` and the
       sign extension of CFO, SEED and the coefficients, and their values after the legacy
       packet. A READ_STORE blocked by the status stream lets at most two more command words
       in. A response and a packet report meet at a free grant of the status port in each turn.
       Two READs of count 0 go back to back while the last tone of a legacy packet cut after 476
       samples is held, and the tone is let go 3, 4 and 5 cycles after the first header. At 4 the
       report is first queued in the cycle in which the second READ starts its response step, and
       it must go first, because the first READ took the last grant. Behind a blocked status
       stream, a READ's data word fills the status register and the report of the first of two
       aborted packets holds the grant. A READ of count 0 must then go ahead of the second report.
       No report while ``CONTROL.reports`` is 0 (a packet cut after 476 samples). READ_STORE
       back to back during a legacy packet cut after 880 samples and during an ht_forced
       packet, in turn, from samples 460, 500 and 540: every word equals the store as the
       timing model predicts it,
       and each of the three estimates is read in FILL and in RECIP. The ht_forced packet's own
       legacy estimate is taken twice beforehand, by a RESTART after 860 and 900 samples. A
       WRITE from legacy to HT-mixed ``CONTROL.format`` moved across the snapshot of a legacy
       packet cut after 796 samples, its data word taken from r0 to r0 + 6, one cycle a
       packet: with the word taken by r0 + 2 the packet is HT-mixed, sends 4 symbols (symbols
       3 and 4 held back, symbol 5 with 56 tones) and reports bit 31 set, and otherwise it
       sends its 6 legacy symbols. Both outcomes must occur.
     - R7
     -
   * - ``test=reset``
     - ``rst_n`` low for 4 cycles during legacy packets: at a seeded tone while a command is
       half sent and a tone is offered, after 600 samples while the estimate is smoothed, and
       in the first cycle after a command word, a ``tone_last`` and a status word were taken.
       Before these, ``bist_start`` is held at 1 from power-up through 6 cycles of ``rst_n``.
       After them, a BIST is run with ``bist_start`` left at 1 and held through ``rst_n``, and
       then ``bist_start`` rises in cycle 0 and, after another ``rst_n``, in cycle 1.
     - Every output but ``scan_out`` is 0 in reset. A start sample and ``bist_start`` at the
       first and second edges after release are ignored. A READ of the registers and a packet
       cut after 476 samples, presented for the third edge, both work, and the registers read
       their reset values.
       With ``bist_start`` held at 1 through ``rst_n`` no BIST starts, and a packet cut after
       476 samples and presented in cycle 5 is complete. The edges in cycles 0 and 1 each start
       a BIST. The timing model takes the level of ``bist_start`` in cycle -1 as the one before
       cycle 0.
     - Resets
     -
   * - ``test=restart``
     - RESTART while idle, during a packet's preamble, after 400, 450, 600 and 760 samples of
       a packet and while tones flow, and a packet cut after 476 samples right after each ACK.
       Then, while tones flow,
       RESTART right behind a WRITE (header, data word, RESTART as fast as ``cmd_ready``
       allows), a READ of 6 words and a READ_STORE of 16 words, and behind a READ of 2 words
       with the reports of four aborted packets held by a blocked status stream for 40 cycles.
     - ACK, ``tone_valid`` low for at least 8 cycles, no report for the cut packet, the next
       packet complete, ``CONTROL``, ``LMS``, the valid flag and the store unchanged. Behind a
       command the handler must be busy when the RESTART header comes, and behind the reports
       at least one grant must choose between a response and a report.
     - Resets
     -
   * - ``test=bist``
     - ``bist_start`` during a packet, while idle (with ``smp_start`` and READ_STORE during the
       run), during a blocked READ_STORE, from two cycles before to two cycles after a packet's
       ``smp_start``, and once more with the status stream blocked. The packets are legacy
       packets cut after 476 samples.
       Before the blocked stream, in each slot phase, a start sample alone in a cycle s and one
       ``bist_start`` edge, in one trial for every cycle from s + 1 to the pop of the packet's
       abort marker.
     - Refusals leave ``bist_done`` and the estimates alone. A run clears ``bist_done``, passes
       with ``bist_fail`` = 0 and sends its report. Starts during it get BIST_BUSY, READ_STORE
       gets BIST_BUSY during it and INVALID after it. A packet started in the first cycle after
       ``bist_done`` is either refused or complete. Against a close ``smp_start`` exactly one of
       the two runs. Three legacy packets cut after 636 samples, each cut again by the stall
       allowance on the last tone of symbol 0 so that three symbols are dropped. The first finds
       the end marker's pop, the second raises ``bist_start`` one cycle before it (refused) and
       the third in its cycle (accepted). In the sweep, the marker is popped in the cycle that
       the timing model gives for the phase, and its report is first seen 5 cycles later. Every
       edge before the pop is refused with ``bist_done`` left at 1, and the edge in the pop's
       cycle is accepted. Reports delivered and ``STATUS.lost_reports`` add up
       to those raised.
     - R6
     -
   * - ``test=report_polling``
     - A legacy packet cut after 778 samples, its last tone held from its offer, and 83
       one-sample packets one slot apart, placed so that their markers are decided in every
       slot and none is held. The last tone goes so that the first marker is popped in a planned
       cycle p0 of slot phase 0, then a packet cut after 476 samples follows. A controller reads
       STATUS with one-register READs and ``sts_ready`` high, each header 44 cycles after the
       previous response's ``sts_last``, the first in p0 - 103. Then the same run at 43 cycles.
       Then row M2 of the design review (a legacy packet of 1,120 samples and twelve one-sample
       packets a slot apart) with READs at 44 cycles, with a READ always waiting at
       ``cmd_ready``, and with each header sent with the previous response's ``sts_last``.
       ``+poll_gap``, ``+poll_lead`` and ``+poll_lost`` set the limit, the first header and the
       lost report.
     - Every tone and report, every status word in the cycle that the model gives, and the
       ``lost_reports`` count of every STATUS word against the model. At p0, 4 markers wait in
       the reorder unit, 11 in the engine's queue and 5 on their way, which are pushed in
       p0 + 4 to p0 + 28, and the next in p0 + 34. The first pop is in p0, 42 pops follow 4
       cycles apart, and no marker is held. At 44 cycles no report is lost and every STATUS
       word reads 0, for the run and for row M2. At 43 the READ headers go in p0 - 103,
       p0 - 51, p0 + 1, p0 + 54, p0 + 106 and p0 + 158, the model loses exactly the 42nd report
       of the burst, that report must be missing at the port, and STATUS reads 1 from the next
       word on. With a READ always waiting, row M2 must lose at least one report.
     - Reports
     -

Sign-off runs every run that ``design.json`` lists, twelve on the RTL and twelve in the patched
bench of the ECO, where ``test=lost_reports`` carries ``test=marker_burst`` and
``test=report_polling``. The simulator's CPU time of each run in the sign-off command's bench
check, two checks side by side with a load average of 13 on the machine's 15 cores, is as
follows (run marker-hold-01). Before is the bench and RTL of release 1.6, after the bench of
this release.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - RTL, before
     - RTL, after
     - Patched RTL, before
     - Patched RTL, after
   * - ``test=workload``
     - 0.63 s
     - 0.31 s
     - 0.60 s
     - 0.44 s
   * - ``test=irr``
     - 3.62 s
     - 2.42 s
     - 3.64 s
     - 1.91 s
   * - ``test=multipath``
     - 0.35 s
     - 0.24 s
     - 0.29 s
     - 0.24 s
   * - ``test=ht``
     - 0.39 s
     - 0.20 s
     - 0.39 s
     - 0.28 s
   * - ``test=stalls``
     - 0.73 s
     - 0.42 s
     - 0.67 s
     - 0.60 s
   * - ``test=backtoback``
     - 3.88 s
     - 2.56 s
     - 3.61 s
     - 2.14 s
   * - ``test=marker_burst``
     - 0.33 s
     - 0.26 s
     - in ``test=lost_reports``
     - in ``test=lost_reports``
   * - ``test=commands``
     - 2.45 s
     - 1.08 s
     - 2.37 s
     - 1.58 s
   * - ``test=reset +seed=3``
     - 1.19 s
     - 0.36 s
     - 1.02 s
     - 0.40 s
   * - ``test=restart``
     - 2.45 s
     - 0.63 s
     - 2.45 s
     - 0.80 s
   * - ``test=bist``
     - 2.55 s
     - 0.84 s
     - 2.42 s
     - 0.84 s
   * - ``test=report_polling``
     - 0.60 s
     - 0.42 s
     - in ``test=lost_reports``
     - in ``test=lost_reports``
   * - ``test=lost_reports``
     -
     -
     - 2.16 s
     - 1.53 s
   * - ``test=lost_edges``
     -
     -
     - 2.74 s
     - 1.41 s
   * - All twelve
     - 19.2 s
     - 9.7 s
     - 22.3 s
     - 12.2 s

More pairs of checks on the same machine, with load averages of 14 to 18, gave 18.4 s and
21.7 s before, and 10.9 s and 14.6 s, then 12.5 s and 15.5 s after. Both benches therefore stay
well under the 40 s that ``design.json`` allows, and under it together. The runs check what
they checked before in about half the time:

- The packets that follow a RESTART, an ``rst_n`` pulse or a BIST edge, the clean packet and the
  packet cut by the allowance in ``test=stalls``, and the packet with reports off in
  ``test=commands`` are legacy packets cut after 476 samples (796 for the cut one) instead of whole
  ones. ``test=restart`` fell from 191,461 cycles to 101,472, ``test=bist`` from 212,131 to
  124,039, ``test=reset`` from 88,247 to 47,310 and ``test=commands`` from 191,166 to 182,988.
- The drivers and the monitor run in one process, and waits on the monitor, on ``bist_done`` and
  on planned cycles cost no time step of their own (section How the testbench works). On the same
  packets these changes leave every line that a run prints as it was, cycle for cycle.
- The model passes over the markers already popped when it counts those held.

The cases that this release adds cost 0.1 s in ``test=marker_burst`` and 0.2 s in
``test=stalls``, which grew from 54,054 cycles to 69,967. The BIST after the drain of the abort
limit adds 7,176 cycles, to 77,143.

Findings R5 and R8 to R10 of the design review concern layout and timing and are checked by the
sign-off flow, not by this testbench.

The interface chapter leaves a few port-level details open. The bench takes them as follows:

- In auto mode the model takes the format decision from the packet's vectors, as the rules
  allow. It starts the HT handling of symbols 3 and 4 from the symbol after the decision.
- The count of four tones in the prefetch buffer includes a tone loaded in the same cycle.
- A READ's STATUS word carries ``lost_reports`` as it stands in the cycle in which the word is
  written to the status register, so a report lost in that cycle counts in the next STATUS
  word. The base chapter does not say when the count is taken. The patched chapter's forming
  edge (section Reading STATUS) is the same cycle.
- The stored estimates become valid, for the INVALID answer of READ_STORE, when the first
  estimate after a reset or a BIST ends its RECIP phase. The interface says only that a packet
  writes its reciprocals, so a READ_STORE decoded during that RECIP phase stops the run as a
  case that the rules do not cover. No run sends one there.
- A legacy packet of the format sweep that the rules send as HT-mixed has no tone values in the
  vectors. Its tones are checked for order, width and timing, and its report for code, format
  bit and symbol count.
- A folded tap of COPY in words 64 to 79 has no value in the vectors, so a word that the model
  predicts as a tap is counted and not compared.
- The model does not cover a full delay line. A run that fills it fails the timing check.
- The model judges a BIST edge on the rule's three conditions (every end or abort marker due
  popped, no READ_STORE with data words between its take and its last word, no BIST running),
  and also stops the run if an accepted edge leaves anything in its copy of the data path. A
  start sample lost at a full input buffer counts as one abort marker due, as the interface counts
  one aborted packet. No run loses a start near a BIST edge.

- After ``rst_n`` rises, the first command word moves at the fourth rising edge, because
  ``cmd_ready`` rises at the third. A sample captured at the third edge opens a packet.
- A packet started in the first cycle after ``bist_done`` rises is marked in the bench's own
  list as one that may be refused. The timing model applies the rule (a start presented up to
  b + 7173 is ignored), so the tone, status and ``bist_done`` checks decide the outcome.
- The symbol in transfer is the one whose tone is offered when the stall count reaches 1921.
- A sample lost at the input buffer ends the packet after the samples already buffered. Of the
  four samples of a burst the packet therefore keeps one to three, and the burst is placed where
  that does not change the number of complete symbols.
- The image-rejection window of the one-sided irr case is symbols 50 to 55 of its only packet.
  Their FFT windows start at data-path sample 172 + 80m, the first at or after 4,000 samples
  past the end of the L-LTF (d = 160), as the case defines it.

In the second back-to-back sweep the first packet's end marker and three abort markers fill the
reorder unit, and the fourth abort marker, with the second packet's LTF1 and LTF2 behind it,
waits until the cycle after the first packet's end marker is popped, which follows the transfer
of that packet's last tone. The stall passes the allowance because no stall within it moves the
second estimate. For no fifth marker to get in,
the equalizer must be idle when the third abort marker arrives, 18 cycles after the end marker
reaches the FFT engine, so the first packet's last tone is offered at most about 130 cycles after
the end marker. The second packet's LTF2 is transformed about 2,140 cycles after the end marker,
because its sample 329 comes 329 slots after its start and its start five slots after the first
packet's last sample. The stall must therefore be about 2,010 cycles. In ``test=backtoback``
built with stalls of 1,909 to 1,920 cycles, the second estimate started 1,193 cycles after the
join in all 12 pairs and the run failed for want of a request meeting an input write. A first
packet of four symbols (706 samples) does not help, since its symbol 3 is still being equalized
behind the estimate when its markers arrive, so they reach the equalizer back to back as in
``test=marker_burst``, which release 1.4's RTL did not handle. The first packet needs five symbols
and at least 62 more samples. With stalls of 2,011 to 2,022 cycles the second estimate starts
1,193 to 1,204 cycles after the join, one cycle later with each pair, and in pairs 5 and 6 (stalls of 2,016 and 2,017 cycles) a
transform request of the equalizer starts with an input write to another set pending. In 6
of the 12 pairs the last input write of one window waits a cycle for a FILL write, so that
window's transform starts no earlier than F + 9 (F is the cycle of its last sample at the FFT
input), and the RTL agrees in every pair (``delayed_windows 6`` in the TIMING line).

A response and a report wait together in the reports' turn only when the report is first queued in
exactly the cycle in which a response starts its step right behind the previous response. A report
queued earlier takes the free grant alone, and one queued later finds the grant taken by the
response. ``test=commands`` lets the held tone go so that the report is queued in that cycle, and
one cycle earlier and later, where the report and the second response each take the grant alone.
The run fails unless the model saw at least one grant in each turn with both waiting (``turns 2
report_turns 1`` in its TIMING line). ``test=restart`` adds one in the responses' turn. The case
was seen to fail on two by-hand builds of a bench copy whose model ignores the turn. With the
waiting response always granted first, ``test=commands`` stops at the report that the rules send
ahead of the second READ, and with the waiting report always granted first, it stops behind the
blocked stream, and so does ``test=restart``. Every other run passes on both copies.

.. code-block:: text

   BENCH FAIL: status timing: word 90010000 in cycle 52109, predicted the response to opcode 02 (test commands, cycle 52119)
   BENCH FAIL: status timing: word 82000300 in cycle 57597, predicted a    packet report (test commands, cycle 57607)

The restart and reset points are counted in samples of the legacy packet. In a trace of that
packet on the RTL, the data path fills the first L-LTF window at 400 samples, the first transform
runs at 450, the inverse transform of the smoothing at 600 and the reciprocal division at 760.

The delay line is not filled in any run, so the OVERFLOW report for a full delay line is not
checked. The line fills only when the data path is held for longer than the FFT sets and the
reorder buffer can absorb. In a probe outside the bench, stalls within the allowance never held
it (back-to-back packets of 420 to 2,000 samples, each stalled for 1,919 counted cycles at its
first or last symbol, so that the stalls of two packets ran back to back). A stall that keeps
the symbol in transfer waiting long after the allowance has passed does fill it. With a legacy
packet held for 6,750 cycles or more, the next packet, sent back to back, was lost and reported
as ABORTED, and 6,500 cycles left it complete. The interface says that the next packet is not
affected and sets no bound on the stall, so no run drives such a stall until the interface
chapter gives one. The second back-to-back sweep passes the allowance by 102 cycles at most.

End-marker bursts
~~~~~~~~~~~~~~~~~

In ``test=marker_burst`` the first packet ends with the window of its symbol 3, and its four
symbols wait at the equalizer behind the packet's own estimate. The equalizer is therefore still
working on them when the packet's end marker and the five abort markers, a slot apart, reach it,
and after symbol 3 it meets the six markers in consecutive cycles. None can leave the reorder
unit before the 52 tones of symbol 3 have been sent, so the fifth marker waits for room from
cycle 5481 until the first packet's end marker is popped in cycle 5588. The tone port then pops
the six markers 4 cycles apart, in cycles 5588 to 5608, and the six reports are sent without a
loss. The run fails if no marker waits for room or if any of the five abort markers does not wait
for the pop spacing, so a stimulus that no longer makes a burst is seen.

A report takes 4 cycles on a free status stream whatever the spacing of the pops, so the reports
show pops 3 cycles apart only where the queue of four overflows, which six markers do not reach.
With the burst alone, every run of the bench passed on a reorder unit that pops them 3 cycles
apart. The run therefore sends the first six packets twice more and raises ``bist_start`` one cycle
before the cycle in which the rules pop the last abort marker, then in that cycle. An edge is
accepted only after every marker due has been popped, so the first edge must be refused and the
second accepted.

The run was made in the four-state simulator on release 1.4's RTL, on the current RTL and on two
copies of the current reorder unit with a bad pop spacing (run marker-room-01):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - RTL
     - ``test=marker_burst``
   * - Release 1.4
     - Fails. The assertion ``marker_room`` reports an end marker without room, and the bench
       stops on a report header predicted in cycle 5613 and not there.
   * - Current
     - Passes.
   * - Current, pops 3 cycles apart
     - Fails at the edge one cycle before the last pop, which the block accepts, with a
       BIST_BUSY report (``90010400``) not predicted in cycle 14766.
   * - Current, no pop spacing
     - Fails. One report is lost in the queue, and the bench stops on the report header
       predicted in cycle 5613.

Bench copies with a bad input were seen to fail each new check of the run. A model without the
pop spacing fails the report queue check, because it loses the report arriving in cycle 5594,
which the report check expects. The same model counting reports only, on the copy without pop
spacing, fails on ``STATUS.lost_reports`` (``00020104``, one lost) and on the model's own count
of one lost report. Abort packets 1,000 cycles apart fail the room and spacing checks, and an edge
placed one cycle late fails the check on the rules' pop cycle and refusal.

``test=marker_burst`` ends with the case of run queue-overflow-01, a legacy packet cut after 636
samples and twelve one-sample packets one slot apart with ``tone_ready`` high. Before the marker
hold it pushed a 17th entry onto the engine's queue. Now the rules hold markers in the data path
in 90 phase-2 cycles, the queue peaks at 16 entries and every report arrives. The run fails unless
the hold acts. ``make probe-queue-overflow`` runs the same case with eleven and twelve one-sample
packets in the four-state simulator, and both must pass.

``test=report_polling`` sends commands through the longest run of pops 4 cycles apart that the
rules allow (interface chapter, section Reading status during packet traffic). It is not the
fullest queue: with 16 markers queued at the first pop p0 the marker hold delays the markers
behind them. The run places one-sample packets one a slot so that their markers are decided in
every slot and never held, and lets the held last tone of a legacy packet go so that p0 falls in
slot phase 0 with 4 markers in the reorder unit, 11 in the engine's queue and 5 on their way. The
equalizer's take in p0 + 1 leaves 10 entries, so every later marker goes ahead, and the pops
stay 4 cycles apart for 42 pops. With one-register READs of STATUS 44 cycles apart no report is
lost, and at 43, with the first header in p0 - 103, the 42nd report is lost and counted, as the
chapter gives. ``python3 -m model.status_rule`` works every alignment and every reachable state
at p0, and the bench runs the chapter's one. Row M2 of the design review loses nothing at 44
cycles. With a READ of STATUS always waiting at ``cmd_ready`` the rules and the RTL lose the 9th,
11th and 13th reports of its burst of thirteen, and with each header sent with the previous
response's ``sts_last`` the 11th, as in release 1.6 (run marker-hold-01).

Aborts lost in the delay line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test=stalls`` ends with the longest run of one-sample packets behind the largest stall. The
first tone of a legacy packet cut after 636 samples is held from its offer while one-sample
packets come one a slot. The markers fill the reorder unit and the engine's queue, and from then
on they wait in the data path's abort count, which reaches its limit of 1023 after about 6,100
cycles of held markers. The 120 packets after that are lost. While they are lost, the run reads
STATUS and PACKETS alone, with the header in every phase of the slot, first with
``CONTROL.reports`` at 1 and then at 0. Each word must carry the count that the model gives, and
the run fails unless some words are written one cycle after a loss's count cycle, which leaves the
loss out, and some two cycles after, which counts it. A packet of 343 samples then joins behind
the held markers, and a packet of 476 samples, which would join while it waits, is aborted at its
sample 329. The 343 samples leave room in the delay line for the second packet's 329. After
10,700 counted stall cycles ``tone_ready`` goes high, the first packet sends its symbol in
transfer and reports STALL, and every packet that was not lost reports. The drain ends with the
343-sample packet's end marker and, 4 cycles later, the abort marker of the 476-sample packet.
``bist_start`` rises one cycle before that last pop and again one cycle after it. The model must
refuse the first edge and accept the second, since a packet lost in the delay line counts as done
(interface chapter, section Restart, reset and BIST), ``bist_done`` must follow the accepted edge
in every cycle, and the BIST must report a pass. Once ``bist_done`` is 1, a last packet cut after
476 samples is complete, 1,046 reports for 1,166 packets. The run checks that ``lost_reports``
grew by the 94 losses made with ``CONTROL.reports`` at 1 and not by the 26 made with it at 0,
and that ``PACKETS`` grew by every report sent and every loss.

The new cases were run on release 1.6's RTL and on the current RTL (run marker-hold-01). The
bench built as sign-off builds it stops at the RTL's own assertion, so release 1.6 was also run
with Verilator's assertions off, where the bench itself fails:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Case
     - Release 1.6
     - Current RTL
   * - ``test=marker_burst``
     - Assertion ``queue_space``. Without it: ``status timing: word 90010300 on the status port
       in cycle 32501, not predicted``
     - Passes
   * - ``test=stalls``
     - Assertion ``queue_space``. Without it: ``status timing: word 90010300 on the status port
       in cycle 44681, not predicted``
     - Passes
   * - ``make probe-queue-overflow``
     - Twelve packets fail: ``queue_space`` and ``status timing: word 90010300 on the status
       port in cycle 5009, not predicted``
     - Passes
   * - ``test=report_polling``
     - Passes, since its worst case never holds a marker
     - Passes

Bench copies with a bad input were seen to fail each new check. A model that counts a lost abort
in its count cycle, one that stops the counts at 1024 and one that counts losses with
``CONTROL.reports`` at 0 fail ``test=stalls`` on a STATUS word, and one without the marker hold
fails ``test=marker_burst`` and ``test=stalls`` on a 17th queue entry. Reads in one slot phase
fail the check on the words around a loss's count cycle, eleven one-sample packets fail the check
that the hold acts, one-sample packets placed a slot early fail the state at p0, and a header
cycle one off fails the check on the chapter's headers. ``+poll_lost=41`` and ``+poll_gap=45``
fail ``test=report_polling`` on the lost report. ``make probe-queue-overflow`` fails on a copy of
the delay line that sends markers whatever the marker hold is. For the BIST edges after the drain,
a model that keeps a lost packet pending refuses both edges and fails on the rules' decisions,
and a copy of the RTL whose BIST idle condition leaves out the reorder unit accepts the first
edge and fails when ``bist_done`` rises two cycles before the model's cycle.

Image-rejection figure
----------------------

The figure of requirement 7, ``image_rejection_db``, is measured on full-band traffic. The
irr_full case holds eight packets, legacy and HT-mixed in turn. Each carries 64-QAM on every used
tone at -12 dBFS, the level of the workload case, on a flat channel without noise, with 1.5 dB of
gain and 6 degrees of phase imbalance and a 100 kHz carrier offset. A legacy packet has 55 data
symbols and an HT-mixed packet 51, so both are 4,800 samples long and the data path filters
4,640 samples of each. ``CONTROL`` and ``LMS`` stay at their reset values, so the case depends on
the model alone, and the format is detected from each packet.

After each packet the bench reads the COEF registers and compares them with
``coefficients.hex``. From them it computes the image that the filter leaves, with
mu = (1 + g e\ :sup:`-j phi`) / 2 and nu = (1 - g e\ :sup:`j phi`) / 2 for the injected gain g
and phase phi, and w\ :sub:`m` = COEF\ :sub:`m` / 2\ :sup:`17`:

.. code-block:: text

   image(k)  = nu + conj(mu) sum_m w_m exp(+j 2 pi k m / 64)
   direct(k) = mu + conj(nu) sum_m w_m exp(-j 2 pi k m / 64)
   packet figure = -10 log10(mean over the used tones of |image(k)|^2 / |direct(k)|^2)

The used tones are +-1 to +-26 for a legacy packet and +-1 to +-28 for an HT-mixed one. The
figure is the lowest packet figure, and each packet figure is printed as a note. Because the
coefficients match the model bit for bit, the figures equal the ones that the model writes into
``meta.txt`` of the case. The bench reports the figure and does not judge it, because sign-off
holds it against the 40 dB goal.

Run bench-irr-01 gives, with the LMS at its reset value (0x0C000A80) and IQ_TAPS = 2:

.. list-table::
   :header-rows: 1

   * - Packet
     - Format
     - Image below the signal
   * - 0
     - legacy
     - 37.22 dB
   * - 1
     - HT-mixed
     - 35.34 dB
   * - 2
     - legacy
     - 44.58 dB
   * - 3
     - HT-mixed
     - 43.27 dB
   * - 4
     - legacy
     - 34.23 dB
   * - 5
     - HT-mixed
     - 38.20 dB
   * - 6
     - legacy
     - 40.26 dB
   * - 7
     - HT-mixed
     - 38.89 dB

The figure is therefore 34.23 dB, below the 40 dB goal. The one-sided packet of the irr case,
with data on tones +1 to +26 only, is still run and measured on its output tones (the negative
tones against the positive ones in symbols 50 to 55). It gives 47.70 dB, which is printed as a
note and is not the figure.

Unit benches
------------

Each group of units has a testbench of its own under ``tests/unit``, which drives the units at
their ports against the reference model. ``tests/unit/front/run.py`` runs the delay line, the
estimator, the filter and the derotator, ``tests/unit/back/run.py`` the FFT, the equalizer and the
reorder unit, and ``tests/unit/ctl/run.sh`` the command handler and the BIST. A runner lints its
units, builds and runs each bench in Verilator, and then builds every entry of its fault list into
a copy of the RTL, which must make its bench fail with the fault's message. The last line counts
the runs and faults that passed and failed.

The front-end benches also check that ``busy`` is 1 at the ports of the delay line, the estimator
and the derotator in every cycle in which the unit drives an output strobe, and in the estimator's
release cycle before ``est_done``. Leaving ``dp_end``, ``release_now``, ``est_done``, ``out_valid``
or ``out_end`` out of ``busy`` fails this check, but the delay line's other strobes always come
with another term of ``busy`` at 1 (an open packet, a packet being read or waiting, or an abort
marker due or in flight), so leaving one of them out changes no port and the fault list has no
entry for it.

The two Python runners take ``--jobs N`` (default 1), the number of cores that the lint, builds,
runs and faults share, and ``--build-jobs M`` (default 1), the cores of one Verilator build, which
count toward N. Jobs that do not depend on each other run in parallel, and each job's lines are
printed in the order of the job list, so the log is the same for every N. Pin the runner to as
many cores as you give it:

.. code-block:: sh

   taskset -c 0-7 tests/unit/back/run.py --jobs 8
   taskset -c 0-7 tests/unit/front/run.py --jobs 8

Held end markers
~~~~~~~~~~~~~~~~

Three benches check the marker hold and the aborts lost in the delay line, each against the
interface chapter's rules. Every fault below must fail its bench with the message shown.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Bench
     - Case
     - Faults and their messages
   * - Delay line
     - ``marker_hold`` at 1 over 2 x 900 slots of one-sample packets, one to three starts a slot,
       around a packet that joins. Two shorter cases hold it while a packet joins and waits and
       the next reaches its sample 329, once with a start sample buffered behind that sample. A
       model follows every write, every phase-2 decision and the counts. Markers are also held
       at random in the case of short packets behind a draining one.
     - Abort markers or end markers that ignore the hold ("sent while marker_hold was set"); a
       count that wraps ("abort markers ahead of packet 60"); ``aborts_lost`` one short
       ("aborts_lost 0 in cycle") or never raised ("aborts_lost gave 0 in all"); a second packet
       that joins while one waits ("sample 329 written while packet").
   * - FFT
     - ``marker_hold`` against the queue entries counted from pushes and takes, in every cycle of
       every mode; mode ``crowded`` reaches 16 entries.
     - Hold from 12 entries ("ERROR marker_hold 0 in cycle").
   * - Command handler
     - ``aborts_lost`` with the reports on and off, beside other reports, up to 255, and one or
       two cycles before the write of a STATUS or PACKETS word.
     - ``lost_reports`` without it, or with it while the reports are off, ``PACKETS[31:16]``
       without it, and a wrapping ``lost_reports``.

Release 1.6's delay line, behind a shim with the new ports, fails the delay-line case around
the packet that joins. The cases of sample 329 were not run against it. The back-end bench's
stand-in for the data path holds end markers too, but its runs never reach 11 queue entries, so
the hold is not exercised there.

Channel store readback
~~~~~~~~~~~~~~~~~~~~~~

The back-end bench holds a twin of the equalizer with the same inputs, a store model of its own
and no readback request. In every cycle the equalizer must equal the twin at every port, and its
store port must carry the twin's access wherever the twin uses the port. A cycle that the twin
leaves free may carry a read for the readback and nothing else. This is how the bench checks that
the equalizer wins. Every readback request is then followed at the store port:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - Read
     - A request gets exactly one read at the store port, of its own address, in a cycle that the
       twin leaves free. No read comes without a request.
   * - Answer
     - ``rb_valid`` comes once, exactly 3 cycles after that read, and ``rb_rdata`` equals the word
       that the store model held in the cycle of the read.
   * - Lost
     - A request without an answer after 1,000 cycles fails the run.
   * - After a restart
     - Until the next estimate starts, every readback returns the store as the restart left it.

A request opens in the first cycle in which ``rb_req`` is high, no request is open and ``rb_valid``
is low, so ``rb_req`` held through the answer's cycle does not count as a second request. These checks run in every
mode of the bench, each of which reads all 256 words back at the end.

Mode ``readback`` adds readback traffic through the whole run. Requests follow each other back to
back or with gaps of up to 3 cycles, two in three of them within a few words of the equalizer's
last store write and the rest anywhere. The run fails unless requests come in each of the nine
phases, some reads fall in RECIP, some requests wait for the equalizer, and some words are
written both while their request waits and between their read and their answer. The store model
starts with a pattern that no estimate writes, so that a stray write shows.

The same run restarts twice inside RECIP, at bin 40 or later, each time so that the restart's
first cycle holds a store write of RECIP. The first restart cuts the first estimate, while the
estimates are still invalid, with a readback word between its read and its answer. The second
cuts the HT estimate of packet 1, while the legacy estimate is valid, with a request that waits
for the equalizer. After each restart the bench checks the following:

- The valid flag and the exponent are those from before the restart.
- The raw words are the cut estimate's. Each of the Hs, Gr and Gi ranges holds the cut estimate's
  words below some bin and the words from the start of RECIP from that bin on. The Hs split is one
  or two bins ahead of the Gr split, and the Gi split is level with Gr or one bin behind.
- A readback of all 256 words, before the next packet starts, returns the store as the restart
  left it.
- The next packet's estimate equals the model's, which every run checks.

The INVALID answer to a READ_STORE belongs to the command handler and is not checked here. Figures
of mode ``readback`` with seed 7 (``tests/unit/back/run.py``, run unit-01):

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - Readbacks checked at the store port
     - 11,047, of which 965 after a restart
   * - Requests that waited for the equalizer
     - 803
   * - Words written while their request waited
     - 77
   * - Words written between their read and their answer
     - 51
   * - Longest wait, by the phase in which the request came
     - FILL 131, FIT 126, EQUALIZE 113, COPY 17, RECIP 5, RAW 2 cycles
   * - Restart in the first estimate at bin 40
     - Hs new below bin 40, Gr below 39, Gi below 38
   * - Restart in the HT estimate of packet 1 at bin 41
     - Hs new below bin 41, Gr below 40, Gi below 39

The store port follows the equalizer's request by one cycle, so 42 readbacks of that run are read
while the phase is FILL, in its first cycle and in the cycles after the last read of the DC bin.

The fault list holds one or more faults for each check: the readback served in a cycle of an
equalizer read or write or ahead of the equalizer, its word taken a cycle early or late, an answer
sent twice, a read issued without a request or in the cycle of its answer, the wrong address at
the port, a restart that drops the word in flight with or without its request, and a restart that
marks the cut estimate valid, takes its exponent, writes zero into the word in progress or leaves
RECIP running. The last one stops the bench on an assertion of the FFT first, so its run goes on
past the assertions to reach the readback check.

Power and clock-gate checks
---------------------------

The register banks load through clock gates, so a gate whose enable misses a cycle in which its
bank must load shows as a wrong tone, report, register or store word in the bench, and an enable
that opens in extra cycles shows only in the power. Each unit bench injects faults into the gate
enables that it owns and must catch every one, and each bank that now holds its value where it
used to load unused data has an assertion in the RTL that its readers find it loaded. The unit
benches build with assertions on, and sign-off's bench does not.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it holds
   * - ``check-xstate``
     - Besides the control ports, the enable of every clock gate cell is known at every clock
       edge from the reset synchronizer's release on, in the RTL and in the routed netlist. It
       fails on ``tests/cases/checks/rxfe_small_gate.v``, whose gate takes its enable from a flop
       without reset.
   * - ``listen-power``
     - The routed netlist takes packet 0 of the workload case and then a noise sample every six
       cycles with no packet open. Once the packet's tones and report have left, 12,000 quiet
       cycles are dumped, and the power engine computes their power with the typical Liberty
       and sign-off's typical parasitics. At least 95% of the pins must take their activity from
       the dump, the clock must show one rise a period, and the engine's activity must equal the
       dump's on every pin. The figure must be at most half of release 1.1's (run listen-01).
       ``listen-power-selftest`` sees it fail on dumps of the wrong scope, of a longer window and
       with a held clock, on a missing file and on a figure over its aim.
   * - ``sram-power``
     - The RTL runs the workload with a counter bound to every SRAM clock pin, and the counted
       states are priced by the kit's typical Liberty. The workload, with each SRAM at the larger
       of its counted figure and sign-off's, must stay within its aim of 36.0 mW (run sram-01).
       ``sram-power-selftest`` sees it fail on SRAMs priced low enough to pass a lower aim, on an
       unknown pin and on a Liberty file without a state.
   * - ``hold-compare``
     - Lists the ten worst hold endpoints at each corner as the flow's ECO stage times them, next
       to a sign-off run's slack on the same endpoints (run hold-01).

Room in the FFT engine's queue
------------------------------

``make check-queue-room`` proves by k-induction that no push finds the FFT engine's queue of 16
full, the RTL's own ``queue_space`` check. The model holds the delay line, the image-rejection
filter, the derotator and the engine from ``rtl/``, wired as the top level wires them, with the
filter of the build's ``IQ_TAPS``. The samples, ``rst_n`` after the first cycle, the restart, the
BIST block, the estimator's outputs, the macros' read data and the whole equalizer side of the
engine are free inputs, so the model can only do more than the block. Two assumptions come from
the FFT engine chapter (section Interface to the equalizer), which the engine's own assertions
also hold: the equalizer takes only an entry that is there, and it never writes the banks in two
consecutive cycles. ``make check-spaced-writes`` proves both on the equalizer (below). The filter's and derotator's data paths reach no check and drop out, and
each gated register becomes a register on ``clk`` with its gate's enable, as the clock-gate cell
behaves. The RTL's concurrent assertions are left out. Three more assertions are proved with the
property, none assumed: the entries queued, the markers on their way, a pending window push and
the read that completes the open window never add up to more than 16, and two on the transform
pointer. The base case covers 40 cycles from reset and the induction closes in 10, in about 10 s
(run marker-hold-01).

Its self-test removes the marker hold from the delay line's two marker conditions, which is
release 1.6's behaviour. The induction then fails on a marker decided with 11 entries queued and
5 on their way, and a bounded search through a burst of aborted packets (a start sample in every
cycle, an idle equalizer) finds a push onto 16 entries in cycle 143. Release 1.6's own delay line,
filter, derotator and engine fail the proof and reach the same push in cycle 143. With the hold
set at 12 entries instead of 11 the proof fails as well, so 11 is the largest limit that holds.
The trace's burst only narrows the inputs, and the proof does not read it.

Spacing of the equalizer's bank writes
--------------------------------------

``make check-spaced-writes`` proves by k-induction the two rules that the queue-room proof
assumes: the equalizer never presents a bank write (``access_req`` with ``access_write``) in two
consecutive cycles, the property of the engine's ``spaced_writes`` assertion, and it takes the
queue head only while ``set_valid`` is 1. The model holds ``rxfe_equalizer`` from ``rtl/`` with its
slope table and the clock gate of its gated state, wired as the top level wires them, without
the RTL's concurrent assertions, and each gated register becomes a register on ``clk`` with its
gate's enable. Every input of the equalizer is free: the engine's queue head, ``packet_start``,
``transform_done`` and read data, the reorder unit's ``slot_available`` and ``marker_space``, the
channel store's read data, the readback requests, ``format``, ``bist_invalidate``, the restart,
``scan_en``, and ``rst_n`` after the first cycle. The only assumption is that the model starts in
reset, and both properties are checked in reset cycles as well. The base case covers 24 cycles
and the induction closes in 14, with no invariant added, in about 8 s.

This proof assumes nothing about the engine, whose outputs are free inputs here, and the
queue-room proof leaves the equalizer's side of the engine free and assumes only these two rules.
Neither proof therefore rests on the other, and together they show that no push finds the queue
full in the block, whatever the equalizer is sent.

``make check-spaced-writes-selftest`` runs the proof on three copies of the equalizer, each edited
at run time and checked for the edit. With the head taken whether or not it is valid, the base
case fails at once. With ``access_write`` loaded from reads as well as writes, the base case fails
in cycle 6 on the two reads of bin 1 in the RAW phase that follows an LTF2 take. With the zero
writes of FIT on every item instead of the odd ones, the fault lies about 300 cycles after reset,
beyond the base case, and the proof ends undecided. A bounded search through back-to-back legacy
estimates (no reset or restart after the first cycle and an LTF2 entry always at the head) then
finds writes in cycles 308 and 309. The search only narrows the inputs, and the proof does not
read it. The self-test takes about 1.5 minutes.

Mutants
-------

Sign-off's ``mutants`` check draws 30 mutants over all modules and 20 in control logic and runs
the bench's runs against each (ten of them in the draws below). It replaces a mutant only when a
proof shows it equivalent within its time limit, so the draw moves a little between runs, and it
moves with the RTL. The table below is the draw of release 1.4's RTL, after the clock gates of the
power work. With the tone
timing check, the whole draw catches 26 of the 30, the bar, and 16 of the 20, on the base and on
the patched RTL of the ECO alike (run mutants-07). The survivors over all modules are 3, 12, 18 and
22. Mutant 33 is caught by ``test=backtoback``. The equalizer's mutant on bit 3 of ``item`` (29)
is equivalent, since the bit is already 0 in the value it forces. Its proof is time-limited:
where it finishes, 29 is replaced by 33, and where it does not, 29 survives and 33 is not drawn,
so the draw gives 25 of 30. Of the three whole draws of run mutants-07, the two on a machine
running nothing else gave 26, and one, with other simulations beside it, gave 25 this way. Every
earlier whole draw of this RTL gave 25 of 30, with 33 or 29 surviving (runs mutants-05 and
mutants-06, release-1.3).

On the RTL of release 1.5, with the 11 runs, the survivors are the same. In the ECO's configuration
the proof of 29 finished and the draw gave 26 of 30. On the base it stopped at its limit in every
whole sign-off run, beside the ECO's run and alone on eight cores alike, so the base gives 25 of 30
there. Of two draws run by themselves, as ``make ci`` runs them, one proved it and one did not.
``signoff/pending`` lists the base's item as a tool item (runs marker-room-01 and release-1.5).
``make check-forward-item`` stands in for the proof: with the open formal tools it proves by
k-induction, on the equalizer alone from reset with its concurrent assertions left out and every
bank clock free, that ``item`` holds 128 through FORWARD, the count on which FIT ends. Bit 3 of the
value that the mutant forces is therefore 0 wherever it acts. Its self-test gives FIT a count of
136, and the induction then fails.

On the RTL of release 1.7 the proof of 29 stopped at its limit on both configurations, in three
draws of each run alone, one on a quiet machine, and the base's draw also left mutant 17 (bit 2
of ``fill_set`` inverted on a restart) unproved, which is equivalent because a restart clears
``in_window`` and the next window start loads ``fill_set`` before any sample reads it. The base
gives 24 of 30 and the ECO 25 of 30, both open as tool items in ``signoff/pending``, and the
control draws 16 of 20 (run mutants-09). The new cases caught no mutant that release 1.6's benches
let survive. ``make ci`` draws both configurations side by side, each on cores of its own, and
its first draws gave the same verdict on every mutant (run mutants-10). In ``make signoff`` of
release 1.8 the ECO's draw proved 29 and reached 26 of 30, while the release run a few minutes
later did not (run release-1.8).

On the RTL of release 1.9 the base's three sign-off draws proved 17 and left 29 at the limit (25 of
30). Of the five draws of ``make ci`` on clean clones after the release (commits ``e7d836a`` to
``158acd1``), two proved 29 (26 of 30) and three left it at the limit. Of the ECO's sign-off draws
the one in ``make signoff`` stopped there while the release run's proved it and reached 26 of 30,
and four of the five draws of ``make ci`` proved it (runs port-faults-01 and release-1.9). The control draw gives 15 of 20 on both. Its survivors
98, 103, 104 and 106 are the ones listed below as 98, 102, 103 and 105, whose numbers moved up by
one with the new mutant 101, ``lag16_valid`` left out of the delay line's ``busy``, which is
equivalent (table below).

A draw that does prove 29 leaves the pending row with nothing under it, which the sign-off
command notes, asking for the row to be removed once its fault is mended. The row stays while the
proof ends near the limit, because without it every draw that stops there fails, ``make ci``'s
included.

``make check-fill-set`` stands in for the draw's proof of mutant 17. It proves by k-induction that
the FFT engine from ``rtl/`` and a copy with the mutant's edit have equal output ports in every
cycle. The copy is made at run time from ``rtl/rxfe_fft.sv`` by an edit that inverts bit 2 of
``fill_set`` in the restart branch of the window tracker, and the check fails unless the edit
changes exactly one line. Both copies are taken without their concurrent assertions and share
every input. The inputs are free, ``rst_n`` included, except that reset is asserted in the first
cycle. No rule of the interface is assumed. ``gclk`` comes from a clock-gate cell whose enable and
``test_enable`` are free, so the model covers the top level's gate on ``clock_enable`` and more.
Each gated register becomes a register on ``clk`` with its gate's enable. The two copies start in
one state, in which the registers without a reset are free but equal.

The ports alone do not close the induction, so every register of the two copies is asserted equal
as well, with two exceptions that are proved in weaker form:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Register
     - Equal in both copies
   * - ``fill_set``
     - While a window is open or an input write is pending. A restart clears both, and the window
       start that opens the next window loads ``fill_set``.
   * - ``iw_row[7:5]``
     - While an input write is pending. With ``test_enable`` at 1 the input registers load in
       every cycle and can take the inverted bit, but nothing reads them before the next window
       sample loads them again.

The engine's assertions ``release_owned`` and ``access_owned`` read ``fill_set`` only together
with ``in_window``, so the mutant does not change them either. The induction closes at depth 2,
and the check takes about 10 s on one core. The solver is z3, because yices does not finish
matching the two copies' multipliers.

``make check-fill-set-selftest`` moves the inversion to the window start, where the window's
samples read it. The induction then fails on ``fill_set`` and the proof ends undecided. A bounded
search on the same model then looks for a difference at the ports in one packet into an idle
engine (a sample in every cycle, no end marker, no restart, an equalizer that does nothing),
without the write data, whose multipliers slow it to minutes a step. It finds ``bank0_b_addr`` and
``bank1_b_addr`` differing in cycle 38, and the self-test passes only on that counterexample. It
takes about 30 s. Run by hand on the mutant itself, the same search finds no difference in 50
cycles.

``make check-delay-busy`` shows that mutant 101 is equivalent. It proves by k-induction, on the
delay line from ``rtl/`` without its concurrent assertions and with every input free after a reset
in the first cycle, that each of the strobes ``est_start``, ``est_valid``, ``lag16_valid``,
``lag64_valid`` and ``dp_valid`` comes only while a term of ``busy`` other than the strobes is 1,
so that leaving any of their terms out changes ``busy`` in no cycle. The induction needs one helper
claim, that a packet waiting to be read has at least 330 samples, and closes at depth 24. A bounded
search on the same RTL then drives one packet from reset with the estimates ready and checks that
all five strobes come, which they do within 1,987 cycles. ``make check-delay-busy-selftest`` adds
the same claim for the end marker ``dp_end``, which can come alone, and passes only when the proof
fails on it (in step 18). The check takes about 20 s on one core, the self-test 2 s.

In run mutants-04 every survivor was run again in the check's own build of the bench, with its
mutant switched on (``+signoff_mutant=N``). All ten runs printed exactly the lines of the
unmutated design, and a trace of every output port was equal in every cycle. Eight survivors
have a reason in the RTL why no port can show them, and one of those (18) is equivalent in every
cycle. Mutant 33 shows at a port as a one-cycle delay of a packet's tones when an equalizer
transform request starts while an input write to another FFT set is pending. The second
back-to-back sweep reaches that case in 2 of its 12 pairs, and the draw's own run of the mutant
fails ``test=backtoback`` on tone timing.

Unit tests at the ports of the units now catch mutants 3, 12, 33, 102 and 103, each held to a
fault of the same mutation in its runner (run mutants-04). They do not raise the figures above,
because the check runs only benches of the top.

.. list-table:: Survivors of the sign-off draw
   :header-rows: 1
   :widths: 8 20 28 44

   * - Mutant
     - Module, line
     - Mutation
     - Why no run catches it, and the unit test
   * - 3, all
     - ``rxfe_cmd``, 518
     - Bit 6 of the second arriving report entry (its symbol count) stuck at 0
     - That entry holds a packet report only when a BIST report and a packet report arrive in
       the same cycle. The BIST is accepted only with no packet open and every data-path unit
       idle, refuses every ``smp_start`` until it is idle again, and raises its report in the
       cycle in which it returns to idle, so no packet report can arrive with it. Coverage never
       reaches the inner ``take_packet`` branch at line 520. The command handler's bench drives
       both reports in one cycle with symbol counts FFFF and 0000 and catches it.
   * - 12, all
     - ``rxfe_sram_2p256x32`` (FFT bank 0), 49
     - The guard left out of the port B enable
     - The guard blocks the cycle on either side of a BIST_EN change. The FFT's ``busy`` covers
       every write in its pipeline, and the BIST is accepted only with the FFT idle, so no write
       reaches port B in the two guarded cycles after acceptance. After BIST_EN falls, packets
       are refused for three more cycles. A write there would also land before the macro's BIST
       mode and be overwritten by the march, which writes every word before it reads one. The
       BIST bench's guard test catches it at the wrapper.
   * - 18, all
     - ``rxfe_equalizer``, 1126
     - Bit 7 of ``slope_re`` stuck at 1 in the second product of the DC item
     - Equivalent. The slope is W^4 there, or -W^28 when the next DC item overlaps, and both
       have the real part 60547, whose bit 7 is 1. The proof did not finish in its time limit.
       No test can catch it.
   * - 22, all
     - ``rxfe_fft``, 307
     - ``to_start`` not reset
     - Its readers (the window start, the count and the hold request) are gated by
       ``in_packet``, which resets to 0 and is set only together with ``to_start`` by the first
       sample of a packet.
   * - 33, all
     - ``rxfe_fft``, 503
     - An input write to any set holds an equalizer transform, not only a write to its own set
     - The transform starts one cycle later when an input write to another set is in flight in
       the cycle it would start. The channel estimate then ends one cycle later, and since a set
       always waits for it (64 of 64 estimates in the ten runs), every tone of the packet leaves
       one cycle later. In the draw's runs each request fell in the same phase of the sample
       slot, which holds no input write (0 of 125 requests). A stall at the tone port past the
       allowance can move that phase. Caught since release 1.4 by the tone timing check of
       ``test=backtoback``, whose second sweep stalls past the allowance and starts 2 of its
       requests with an input write to another set pending (run mutants-07). The FFT bench
       checks that every cycle of waiting is followed by a write to the requested set, and
       catches it too.
   * - 98, control
     - ``rxfe_fft``, 879
     - ``iw_first`` left out of ``busy``
     - The edge that sets ``iw_first`` also raises ``packets_open``, or keeps it above 0 when a
       packet retires in the same cycle, and sets ``in_packet`` or ``end_pending``. Each keeps
       ``busy`` high.
   * - 101, control
     - ``rxfe_delay``, 682
     - ``lag16_valid`` left out of ``busy``
     - Equivalent. In every cycle of a lag strobe another term of the delay line's ``busy`` is 1,
       which ``make check-delay-busy`` proves for the five strobes that the unit bench cannot
       catch either. Numbered 101 from release 1.9's RTL on, which moves the control survivors
       below up by one in its draws.
   * - 102, control
     - ``rxfe_iq_filter``, 602
     - ``out_valid`` not cleared by the soft restart
     - The restart lasts 8 cycles and stops the multiplier pipeline at its first edge, so at
       most one stray ``out_valid`` follows, in the second cycle. The derotator is still in
       restart then and ignores it. The filter's bench now restarts at 12 offsets after a burst
       and checks that nothing comes out after the first edge of a restart, which catches it.
   * - 103, control
     - ``rxfe_preamble``, 717
     - ``est_done`` set instead of cleared on restart and at the start of a packet
     - The stray pulse after a start marks the new packet's estimates as ready at its first
       sample. A packet joins the data path in the write phase that writes its 330th sample.
       Its real ``est_done`` reaches the delay line three cycles later, in the read phase of the
       same slot, where the flag is used in the same cycle, so the packet is read from the same
       slot in both designs. This needs the estimates to be ready by sample 329. They are
       ready 59 cycles after sample 319, and sample 329 is written 60 cycles after it at the
       earliest. The assertion ``ready_by_tail`` stops a run whose estimates are not ready in
       the cycle after sample 329, and it stopped all ten runs when each clamp step was made
       two cycles longer (run area-est-01). After a restart the pulse ends one cycle after the
       restart, before any sample can be written. This is an argument from the RTL, not a proof.
       The estimator's bench catches it, since every ``est_done`` must come exactly two cycles
       after sample 329.
   * - 105, control
     - ``rxfe_equalizer``, 656
     - ``transform_set`` not loaded when the channel fit ends
     - It already holds ``work_set`` from the end of the fill, and ``work_set`` changes only in
       the idle phase, which the estimate does not pass between the fill and the fit.
       A probe found them equal at all 68 ends of the fit in the ten runs.

To look for weaknesses beyond that draw, the check was also run on the earlier RTL of run
mutants-01 with ``--seed 2`` and ``--seed 3``. The draw of seed 3 has not been repeated on the
current RTL. It left eight survivors and caught only 25 of 30. Two of them had a port-visible
effect that no run reached, and the bench now catches both, which gives 26 of 30 and 18 of 20
for that draw. The rest are listed with the reason why no run catches them, with the line
numbers of the earlier RTL.

.. list-table:: Survivors of the draw with seed 3 (earlier RTL)
   :header-rows: 1
   :widths: 8 20 30 42

   * - Mutant
     - Module, line
     - Mutation
     - Test, or why none
   * - 20, all
     - ``rxfe_cmd``, 384
     - Bit 2 of the held ``train_shift`` of LMS stuck at 0 while not written
     - Caught by ``test=commands``, which now writes every field bit of CONTROL and LMS as 1
       and as 0 and reads it back. The reset value has bit 2 of ``train_shift`` at 0, and no
       run had written it as 1.
   * - 99, control
     - ``rxfe_preamble``, 194
     - The check for the last L-LTF sample stuck at 1, so the estimates are released as soon
       as they are ready
     - Caught by ``test=ht``, whose ABORTED packet now has 329 samples, one short of
       estimates, and comes from the other case, so CFO and SEED change if it is estimated.
       The cut packet had 250 samples, fewer than the estimator needs to finish.
   * - 7, all
     - ``rxfe_mbist``, 159
     - The checkerboard term of the even data bit stuck at 1
     - The BIST writes and expects the same changed pattern, so it still passes on fault-free
       macros. Only a faulty macro would show it, and the bench has no fault model.
   * - 16, all
     - ``rxfe_equalizer``, 262
     - Bit 7 of a positive imaginary tap stuck at 1 in the peak search
     - The peak only sets the block exponent, whose thresholds are powers of two of 512 or
       more. Setting bit 7 of a value whose bit 7 is 0 never crosses such a threshold.
   * - 23, all
     - ``rxfe_equalizer``, 395
     - The format queue cleared by the soft restart
     - The restart also clears both queue pointers, and each entry is written at a packet's
       start before it is read.
   * - 27, all
     - ``rxfe_delay``, 335
     - One of the two join conditions of a packet at its 330th sample left out
     - Every packet then starts its data path one slot (6 cycles) later, and every tone, report
       and register stays the same. The specification gives the latency only approximately,
       so no run checks it to the cycle. Not caught.
   * - 102, control
     - ``rxfe_fft``, 390
     - Bit 1 of the count of packets inside the FFT inverted
     - The count only feeds ``busy``, which gates the FFT's clock and the BIST's acceptance,
       and a read hold at 7 open packets, which no run reaches. No run showed a difference,
       and the effect was not traced further. Not caught.
   * - 107, control
     - ``rxfe_delay``, 170
     - The input flop of ``smp_start`` not reset
     - The flop follows the pin in every cycle, and ``smp_valid``'s flop, which is reset,
       gates it until the ports accept samples.

The draw of seed 2 cannot be judged, on the earlier RTL or on the current one (run mutants-03).
The check stops before any mutant runs, because its own build of the unmutated design fails
three runs at a mid-run ``rst_n``: ``test=multipath`` and ``test=ht`` with ``cmd_ready`` high,
and ``test=reset`` with ``tone_valid`` high. The cause is in that build, not in the design.
The draw places mutant 15 on the asynchronous reset of the reset synchronizer, so the check's
netlist clears the synchronizer on the falling edge of a wire equal to ``rst_n | on[15]``, where
the RTL and the default draw use ``rst_n`` itself. With the mutant off, the wire equals
``rst_n``. In the C++ that Verilator 5.046 generates for this build, the wire is assigned only
in the settle pass at time 0, and the trigger of the asynchronous reset compares that stored
value. The edge is therefore missed, and the synchronizer clears at the next rising edge of
``clk``, when the flop's body reads ``rst_n | on[15]`` directly.

In ``test=multipath``, ``rst_n`` falls at 112,434 ns, 1 ns after a rising edge, in cycle 13493.
The synchronizer's two flops are the first signal to differ. The RTL build clears them and
``cmd_ready`` at 112,434 ns. The check's build holds them at 11 until the rising edge at
112,441 ns, and the testbench of that run sampled ``cmd_ready`` a quarter period after the
falling edge at 112,437 ns, which is still before that edge. The same netlist files pass all
three runs in the four-state simulator, with the synchronizer cleared at 112,434 ns. A small
design with the same derived reset shows the missed edge in Verilator when ``rst_n`` is written
from a static task of a class, as in the testbench, and not when it is written from a module's
task. The RTL, the
testbench and the check were left unchanged.

Running the testbench
---------------------

Run the bench from the repository root, because it reads ``tests/cases/`` by relative path. With
Verilator:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module rxfe_tb -Mdir build/tb/obj \
     -f rtl/files.f SRAM_MODELS CELL_MODELS tb/rxfe_tb.sv -o rxfe_tb
   build/tb/obj/rxfe_tb +test=workload +period_ns=8.333

Here SRAM_MODELS stands for the kit's Verilog models of the three SRAM macros and their
behavioural cores, and CELL_MODELS for a model of ``sg13g2_slgcp_1``. ``test=reset`` also takes
``+seed=N``, which picks the packets and the reset cycles. The four-state run uses the
simulator command given in the tools chapter with the same plusargs.

The bench was first run against a behavioural stand-in of the ports, which replays vectors in
the formats above. Each check was seen to fail on a stand-in with a matching fault: a wrong tone
bit, a missing ``tone_last``, a tone withdrawn under a stall, ``cmd_ready`` high one edge early, a
setting applied in mid-packet, a stall allowance of 1900, a soft restart that kept
``tone_valid``, BIST accepted during a readback or a packet, and lost reports left uncounted.
The register comparison was seen to fail on an edited ``registers.hex`` (a coefficient value
changed, a coefficient word missing). The cut, burst and ABORTED-packet checks were seen to fail
on RTL mutants that clear bit 7 of SEED_RE when a packet opens, keep the delay line protected
after a packet has been read, and ignore an end marker in the input buffer.

Test targets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make ci``
     - The test command, which CI runs through ``.ci/run``. Sign-off of the sources (lock,
       design, bench and coverage) and the patched bench of the ECO, the whole mutant draws of
       both configurations side by side (``ci-mutants``), the unit testbenches, synthesis,
       floorplan and placement with their checks, equivalence of the placed netlist with the
       RTL, the early sign-off, the floorplan check, the view timing case, the proofs
       ``check-forward-item``, ``check-fill-set``, ``check-queue-room``, ``check-spaced-writes``
       and ``check-delay-busy``, the self-tests of the project's own checks and ``make
       probe-queue-overflow``
   * - ``make check-queue-room``
     - The proof that no push finds the FFT engine's queue full (section Room in the FFT
       engine's queue), and ``check-queue-room-selftest`` its failure without the marker hold
   * - ``make check-fill-set``
     - The proof that mutant 17 changes no output of the FFT engine (section Mutants), and
       ``check-fill-set-selftest`` its failure when the window start inverts the bit
   * - ``make check-spaced-writes``
     - The proof of the two rules on the equalizer that the queue-room proof assumes (section
       Spacing of the equalizer's bank writes), and ``check-spaced-writes-selftest`` its failure
       on three edited equalizers
   * - ``make check-delay-busy``
     - The proof that the delay line's output strobes other than the end marker never decide its
       ``busy`` (section Mutants), and ``check-delay-busy-selftest`` its failure on the end marker
   * - ``make unit``
     - The unit testbenches of the front end, the back end and the control units
       (``unit-front``, ``unit-back``, ``unit-ctl``), each with the injected faults that it must
       catch
   * - ``make listen-power``
     - Listening power of the routed layout against half of release 1.1's figure (Power and
       clock-gate checks)
   * - ``make sram-power``
     - The workload with counted SRAM states against its aim. ``SRAM_POWER_SIGNOFF`` names the
       sign-off run whose SRAM figures it compares.

``python3 -m model.cases`` and ``python3 -m model.image`` regenerate the bench's vectors and
print requirement 7's figures in the model, as the numerics chapter describes (section Reference
model and test cases). The physical design chapter lists the targets of the flow.

Results of release 1.7
----------------------

The figures below come from the clean rebuild of run release-1.7, whose layouts and sign-off
figures are those of run marker-hold-01. The base's bench has 12 runs, and the ECO's patched
bench 12 on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Check
     - Base
     - ECO
   * - Bit-exact against the reference model
     - Every tone, report, register, coefficient and store word of the 12 runs, on the RTL and
       on the synthesized and routed netlists
     - The same for the 12 runs of the patched bench, on the patched RTL and both netlists
   * - Tone timing to the cycle
     - Every symbol's first tone and ``tone_last``, every status word and ``bist_done`` at the
       cycle that the interface chapter gives, in all 12 runs, none within a bound (runs
       tone-timing-01, marker-room-01, report-polling-01 and marker-hold-01)
     - The same in the 12 runs
   * - Room in the FFT engine's queue
     - Proved by k-induction (``make check-queue-room``). ``test=marker_burst`` runs run
       queue-overflow-01's case and ``test=stalls`` 1,162 one-sample packets behind a held
       ``tone_ready``, on the RTL and both netlists
     - The same, inside ``test=lost_reports`` and in ``test=stalls``
   * - Packet reports on a free status stream
     - ``test=marker_burst``: six markers in consecutive cycles, the fifth held for room, the
       reports 4 cycles apart and none lost, on the RTL and both netlists
     - The same, inside ``test=lost_reports``
   * - Packet reports with STATUS read during traffic
     - ``test=report_polling``: one-register READs 44 cycles apart through the longest run of 42
       reports, none lost; at 43 cycles the 42nd report lost and counted, on the RTL and both
       netlists
     - The same, inside ``test=lost_reports``
   * - Every packet accounted for
     - ``test=stalls``: 120 aborted packets lost at the count limit, counted in ``PACKETS`` and,
       with reports on, in ``lost_reports``, and a ``bist_start`` edge accepted after them
     - The same
   * - Throughput, ``test=workload``
     - ``symbol_cycles`` 409.42 against 480, ``symbol_tones`` 56
     - The same
   * - Image rejection, requirement 7
     - 50.9 dB on the RTL and 50.90 dB on the routed netlist, the lowest of 8 full-band
       packets after 4,000 samples
     - 50.90 dB on the routed netlist
   * - Scan shift
     - Passes through 8 chains
     - Passes through 8 chains
   * - Clock gate enables known after reset (``check-xstate``)
     - The three unit gates and 66 bank gates, 69 enables on the RTL, and 72 on the netlist
       with the 3 spare clock gates
     - The same. The cone joins the read into the enable of the report queue's gate.
   * - Mutants
     - 24 of 30 over all modules (bar 26, open as a tool item) and 16 of 20 in control logic
     - 25 of 30 (open as a tool item) and 16 of 20

The scan chains hold 637 to 647 flops each, 5,139 with the 65 spare flops, on both layouts
(run release-1.7). Sign-off's coverage check gives 98.8% of lines and 96.8% of branches in run
release-1.7 (``lines_percent`` 98.83, ``branches_percent`` 96.79 in its report).

The patched bench adds ``test=lost_reports`` and ``test=lost_edges``, each of whose checks fails
on the unpatched command handler (run status-clear-01). No existing check of the bench was altered
by the change.

Known weaknesses
----------------

The benches and checks above leave these weaknesses:

- Where a bank that used to load unused data now holds its value, bit-exactness rests on the
  analysis of its readers, the RTL assertions that the unit benches check and the bench, not on a
  proof against release 1.1.
- The reset term in the enables of gated banks with an asynchronous reset cannot be seen at the
  ports from the bench's zero start (design review, row P7). The equalizer's multiplier trail and
  the derotator's restart term change no output when left out.
- The timing model takes the format decision of an auto-mode packet from the vectors, does not
  cover a full delay line, and stops on a few cases that the rules leave out, such as a
  READ_STORE decoded while the first estimate writes its reciprocals. Some of those stops, and
  the marker-pop check of the drop case, were never seen failing.
- Two causes of ``hold``, 12 queue entries and 7 open packets, were never reached.
- The worst latency with the stall allowance spent rests on sweeps of the rules, and it was run on
  the RTL only, with the stall on the last symbol.
- The store words 64 to 79, which hold the channel fit's working values during an estimate, are
  counted by the readback check and not compared.
- The packets after a RESTART, an ``rst_n`` pulse or a BIST edge are cut after two symbols, so
  the later symbols of a long packet are not checked right after those events. Whole packets
  follow a reset in ``test=multipath`` and ``test=ht``.
- Only one-register READs are sent during a burst of end markers, at one alignment each in
  sign-off. Other alignments were worked in ``python3 -m model.status_rule`` only, and the longer
  responses of the interface chapter's table were not run. The 4-cycle spacing of marker pops
  shows at the ports through the BIST edges of ``test=marker_burst`` and through the losses of
  ``test=report_polling``.
- The worst case of ``test=report_polling`` never holds a marker, so the run passes on release
  1.6's RTL too. The shorter runs of pops that the marker hold makes when 16 markers are queued
  at the first pop are not run with commands.
- The aborts of ``test=stalls`` are lost while ``tone_ready`` is held and the status port is
  idle, so a lost abort never meets a report lost in the queue in one cycle. Two or three aborts
  counted in one take, which the chapter allows, are not run.
- After the lost aborts of ``test=stalls``, ``bist_start`` rises one cycle before and one cycle
  after the last pop, not in its cycle, since it must fall between two edges. Edges in a pop's
  cycle are run in ``test=marker_burst`` and ``test=bist``.
- The back-end unit bench meets a refused take with a pop in the same cycle once a run, through a
  timed release.
- The back-end unit bench never reaches the marker hold, and the FFT unit bench's model of the
  pushes never met a window and an end marker due in the same cycle. A command-handler fault that
  counts ``aborts_lost`` a cycle late needs edits in three places, which the unit bench's fault
  list cannot hold, so it was run once by hand only.
- ``check-fill-set`` compares the FFT engine's ports, not the block's, and on a bad input the
  proof itself ends undecided. Its self-test's counterexample comes from a bounded search of 50
  cycles through one packet, without the write data and with the registers that have no reset
  starting at 0.
- The queue-room proof assumes that the equalizer never writes the banks in two consecutive
  cycles, which ``make check-spaced-writes`` proves on the equalizer. Whether writes in consecutive
  cycles could overflow the queue was not checked, and without the assumption the induction does
  not close.
- The format test is run on 16 packets of the format_auto case and on the other cases' packets.
  That legacy data cross its threshold only by rare chance rests on ``python3 -m
  model.format_margin``, which draws 336 packets in the model and computes the chance for
  noiseless 16-QAM and 64-QAM symbols.
- In the BIST sweep of ``test=bist`` only the edge in the pop's cycle is run as an accepted edge,
  not later ones, and the pop cycles of slot phases 1 to 5 come from the timing model, checked at
  the ports through the pop and the report's arrival. No run drives an edge in cycle -1 (0 in
  -2, 1 in -1), which the timing model takes as no edge.
- The mutant draw with ``--seed 2`` cannot be judged, because the check's own build misses the
  reset synchronizer's edge through the mutant's gate in Verilator (run mutants-03).

The metal-only ECO and its tests have weaknesses of their own:

- The cone's state codes (READ_DATA and the response owner) are written into
  ``eco/status_clear_cone.sv`` by hand, and only the equivalence of the ECO's netlist with the
  patched RTL shows that they match.
- In the new runs, a loss dropped at the forming edge is caught only by the three sweeps, and a
  clear on any data word only by the burst, BAD_ADDRESS and far reads. The read right after
  ``rst_n`` passes on the unpatched handler too, and those checks fail there through the reads
  that follow (run status-clear-01).
- On release 1.3's ECO four shift paths passed a relief buffer, which ``make check-scan`` covers
  with one pattern through each chain (run change-01). Release 1.5's ECO uses 3 relief buffers
  (run marker-room-01).
- The spares' reach is derived in the physical design chapter (section Spare cells) and was
  measured for this one change only, with +2.07 ns of setup at its ends (run change-01).
- The spare flops are clocked in every cycle. On release 1.3's layout the 62 of them cost about
  0.57 mW in both power figures (run spares-01).
