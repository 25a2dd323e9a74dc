Interface
=========

This chapter gives everything that can be seen at the ports of ``rxfe`` and in its registers.
It is written so that you can verify the block from it without reading the RTL. Arithmetic is
in the numerics chapter, and the bench compares the tone stream bit for bit with the reference
model, so the values of tones are not repeated here.

Ports
-----

Every input is captured in a flop at the boundary before any logic, and every output is driven
directly by a flop. The two ready inputs are the exception: ``tone_ready`` and ``sts_ready`` feed
only the enables of their output registers, because a registered ready would offer the same word
twice. All ports belong to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Bits
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - top
     - Core clock, 120 MHz in functional mode and 25 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - top
     - Reset, active low. Asserted asynchronously, released through a two-flop synchronizer.
   * - ``smp_valid``
     - in
     - 1
     - left
     - A sample is present. Samples have no ready.
   * - ``smp_start``
     - in
     - 1
     - left
     - With ``smp_valid``, marks the first sample of a packet's L-STF.
   * - ``smp_i``, ``smp_q``
     - in
     - 16 each
     - left
     - Sample, Q1.15.
   * - ``tone_valid``
     - out
     - 1
     - right
     - A tone is offered.
   * - ``tone_ready``
     - in
     - 1
     - right
     - The demapper takes the tone.
   * - ``tone_i``, ``tone_q``
     - out
     - 16 each
     - right
     - Equalized tone, Q1.15. A unit constellation point comes out at 0.5 (16384).
   * - ``tone_index``
     - out
     - 6
     - right
     - Tone number k in two's complement (-28 to 28). DC is never sent.
   * - ``tone_last``
     - out
     - 1
     - right
     - Last tone of a symbol.
   * - ``cmd_valid``, ``cmd_data``
     - in
     - 1, 32
     - top
     - Command word stream from the baseband controller.
   * - ``cmd_ready``
     - out
     - 1
     - top
     - The block takes the command word. Driven by a flop of a two-entry skid buffer.
   * - ``sts_valid``, ``sts_data``, ``sts_last``
     - out
     - 1, 32, 1
     - top
     - Status word stream. ``sts_last`` marks the last word of a status packet.
   * - ``sts_ready``
     - in
     - 1
     - top
     - The controller takes the status word.
   * - ``scan_en``
     - in
     - 1
     - bottom
     - Scan shift enable. Also opens every clock gate.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - bottom
     - Scan chains. ``scan_out`` is constant 0 in the RTL until the chains are stitched.
   * - ``bist_start``
     - in
     - 1
     - bottom
     - A rising edge requests the memory BIST.
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 5
     - bottom
     - BIST finished, and one fail bit per macro.

Both streams and the tone port follow the usual valid/ready rule. A word moves at a rising
edge where valid and ready are both 1. Once valid is 1, valid and the data hold until that
edge. The exceptions are the soft restart, which withdraws an offered tone, and ``rst_n``, which
withdraws every offered word.

Samples
-------

The sender presents one sample every six cycles on average. The block keeps a two-entry input
buffer, so a sample may come a cycle early or late, but a sample that arrives while both entries
are full is lost and the packet ends with the code OVERFLOW.

A sample with ``smp_start`` opens a packet, and that sample is packet sample 0. Samples without
``smp_start`` while no packet is open are ignored. The fields of a packet, in packet samples,
are:

.. list-table::
   :header-rows: 1

   * - Field
     - Samples
   * - L-STF
     - 0 to 159
   * - L-LTF (GI2, LTF1, LTF2)
     - 160 to 191, 192 to 255, 256 to 319
   * - Symbol m (m = 0 is L-SIG), guard interval then 64 samples
     - 320 + 80m to 399 + 80m

Each FFT window starts four samples inside its guard interval, at 188 and 252 for the two long
training symbols and at 332 + 80m for symbol m.

A packet ends in one of two ways:

- ``smp_valid`` stays low for 48 consecutive cycles (the idle gap), or
- a new ``smp_start`` arrives. That sample opens the next packet at once.

After the end, every symbol whose window was complete is still equalized and sent. A symbol
whose window was cut is dropped without a trace. A packet with fewer than 330 samples ends
without estimates and is reported as ABORTED with no symbols, whatever ended it, so OVERFLOW is
only reported for packets of 330 samples or more. If an ``smp_start`` finds the input buffer
full, the open packet ends normally and the lost packet is reported as ABORTED (further lost
starts before the buffer drains count as one).

Packets can follow each other with no gap. The next packet's preamble is stored and estimated
while the previous packet drains, and its tones follow the previous packet's last tone.

Tones
-----

For each symbol the block sends its tones in natural order, ``tone_index`` -26 to 26 or
-28 to 28 with DC skipped, with ``tone_last`` on the last one. Symbols of one packet and of
successive packets come out in order.

.. list-table::
   :header-rows: 1

   * - Format
     - Symbols sent
     - Tones
   * - Legacy
     - L-SIG and every data symbol
     - 52 (-26 to 26)
   * - HT-mixed
     - L-SIG, HT-SIG1, HT-SIG2
     - 52 (-26 to 26)
   * - HT-mixed
     - HT-STF and HT-LTF
     - none
   * - HT-mixed
     - every HT data symbol
     - 56 (-28 to 28)

The format follows ``CONTROL.format``. In auto mode the block decides from the symbol after
L-SIG. It equalizes that symbol with the legacy estimate and takes the packet as HT-mixed when
the sum of the magnitudes of the imaginary parts over the 48 data tones exceeds twice that of
the real parts (QBPSK). The pilots at -21, -7, 7 and 21 are left out of both sums. Legacy data
keep the two sums close at every rate, and only a rare 16-QAM or 64-QAM symbol crosses the
threshold by its data alone (numerics chapter, section Equalizing and format detection).

The demapper may hold ``tone_ready`` low. Stalls are absorbed up to an allowance of 1920 cycles
per packet, counted as cycles with ``tone_valid`` = 1 and ``tone_ready`` = 0 while the packet's
tones are sent. Within the allowance no tone is lost, whatever the pattern of stalls. When the
count passes 1920, the symbol in transfer is still sent to its ``tone_last``, every later symbol
of that packet is dropped, and the packet is reported with the code STALL. The next packet is
not affected as long as the demapper takes the symbol in transfer within about 6,000 counted stall
cycles in all. A symbol held much longer stops the data path, the delay line fills, and the
next packet is lost (a probe held a legacy packet's symbol for 6,750 counted cycles, and the
next back-to-back packet was reported ABORTED, while 6,500 cycles left it complete).

Command stream
--------------

A command is a header word, followed by data words for WRITE only.

.. list-table:: Command header
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - opcode
   * - 23:16
     - count
   * - 15:0
     - address

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 10 14 46 30

   * - Opcode
     - Name
     - Count
     - Response
   * - 0x01
     - WRITE
     - data words that follow (1 to 255). Word i goes to register address + i.
     - ACK header
   * - 0x02
     - READ
     - registers to read (1 to 255), starting at address
     - header and count words
   * - 0x03
     - READ_STORE
     - channel store words to read (1 to 255), starting at address (0 to 255)
     - header and count words
   * - 0x04
     - RESTART
     - 0
     - ACK header once the soft restart has finished
   * - other
     - 
     - data words that follow, which are discarded
     - header alone, BAD_OPCODE

The handler takes the next command only after the response to the previous one has been
queued. Its two-entry skid buffer still takes up to two more words, so ``cmd_ready`` falls two
words after the header of a READ_STORE that waits for the channel store.
Section Tone timing gives the cycle in which the handler takes each word.

The handler's own choices where a command is odd:

- A RESTART ignores its count field.
- A WRITE with count 0 answers BAD_COUNT.
- READ_STORE checks BAD_COUNT, then BIST_BUSY, then INVALID.
- An unknown opcode answers BAD_OPCODE whatever its count. The header alone follows the
  discarded data words.
- WRITE and READ addresses count in 17 bits, so neither wraps to ID.

Status stream
-------------

Every status packet starts with a header and ends with ``sts_last`` on its last word. A header
alone carries ``sts_last`` itself. Packets are never interleaved.

.. list-table:: Status header
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - kind: 0x80 + opcode for every response to WRITE, READ, READ_STORE and RESTART, whatever
       its code, 0xFF for an unknown opcode, 0x90 packet report, 0x91 BIST report
   * - 23:16
     - number of data words that follow
   * - 15:8
     - code
   * - 7:0
     - bits 7:0 of the command's address, 0 in reports

.. list-table:: Response codes
   :header-rows: 1
   :widths: 8 16 76

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - 
   * - 1
     - BAD_OPCODE
     - The opcode is unknown. Kind 0xFF, no data words.
   * - 2
     - BAD_ADDRESS
     - A WRITE named an unknown or read-only register, or a READ an unknown one. That word is
       not written or reads 0, and the rest of the command proceeds.
   * - 3
     - BAD_COUNT
     - Count 0, or a READ_STORE past address 255. No data words.
   * - 4
     - BIST_BUSY
     - READ_STORE while the BIST runs. No data words.
   * - 5
     - INVALID
     - READ_STORE while the stored estimates are invalid. No data words.

Reports are sent while ``CONTROL.reports`` is 1. A packet report (kind 0x90) comes after the
packet's last tone has been sent or dropped, in packet order, with one data word: bit 31 is 1 for
an HT-mixed packet, and bits 15:0 count the symbols sent on the tone port.

.. list-table:: Packet report codes
   :header-rows: 1
   :widths: 8 16 76

   * - Code
     - Name
     - Meaning
   * - 0
     - COMPLETE
     - The packet ended normally.
   * - 1
     - OVERFLOW
     - A sample was lost at the input buffer, or the delay line filled.
   * - 2
     - STALL
     - The demapper passed the stall allowance. A packet cut at the tone port reports STALL, even
       if it also overflowed.
   * - 3
     - ABORTED
     - The packet ended with fewer than 330 samples.
   * - 4
     - BIST_BUSY
     - An ``smp_start`` came while the BIST held the memories. No packet was opened.

A BIST report (kind 0x91) has code 0 for a pass and 1 for a fail, and one data word that holds
``bist_fail`` in bits 4:0.

When a response and a report are both waiting, they take turns. Section Tone timing gives the exact
order.
Reports wait in a queue of four. A report that finds the queue full is lost and counted in
``STATUS.lost_reports``. End markers leave the tone port at most one every 4 cycles, the time
that a report takes on a free stream, so with ``sts_ready`` at 1 and no command responses no
report is lost. Responses take turns with reports, so commands sent during packet traffic can
cost reports unless you keep the rule of the next section.
Reports that arrive while ``CONTROL.reports`` is 0 are dropped and not
counted as lost, and reports already queued are still sent. ``PACKETS`` counts every packet,
whatever ``CONTROL.reports`` is, and BIST_BUSY counts among the others, as do aborted packets
lost in the delay line (section Samples into the delay line), which count in ``lost_reports``
too while ``CONTROL.reports`` is 1. With ``CONTROL.reports`` at 1 throughout, every packet that
``PACKETS`` counts therefore has either its report or a count in ``lost_reports``, which also
counts lost BIST reports, as long as ``lost_reports`` stays below 255. A RESTART ends the packets
still in the block without a report or a count, so take ``PACKETS`` again after the RESTART's
ACK as the base from which to count.

Reading status during packet traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Keep this rule while packets can end, that is, while the sample port can carry a start sample
or a packet's report is still due, and no report is lost:

- Hold ``sts_ready`` at 1.
- Send only commands whose response has one or two words: a READ of one register, a WRITE, a
  RESTART. An error response is one word.
- Transfer a command header no earlier than 44 cycles after the transfer of the previous
  response's last word (the word with ``sts_last``).

Under the rule a READ of one register returns its header 7 to 11 cycles after its own header
was transferred, and a RESTART its ACK 15 to 18 cycles after. At most one report goes ahead of a
response, because the turn passes to the responses whenever a report is granted, so a response
never comes more than 4 cycles later than on an idle stream, whatever the gap.

The command and status ports cannot show that a report is still due, because the demapper can
hold a tone for any time and the markers behind it wait. So keep the rule from the first start
sample until the sample source has stopped and every packet that it started has been reported
(``PACKETS`` counts the reported packets), or for good. Read multi-register blocks and the
channel store only then. Alternatively, stop the sample source and send a RESTART: after its ACK
no report can arrive until the next start sample, but the packets still in the block get no
report and are not counted.

The rule follows from the figures of sections The data path, FFT engine, Tone port and Command
handler and status timing:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Status port time of a report (header and data word) on a free stream
     - 4 cycles
   * - Status port time of a response, per word
     - 2 cycles
   * - End-marker pops at the tone port, at most
     - one every 4 cycles
   * - End and abort markers decided by the data path, at most
     - one a slot (6 cycles)
   * - Decision to push onto the FFT engine's queue
     - 32 cycles
   * - Queue entries at which the marker hold stops markers
     - 11
   * - Markers in the engine's queue and on their way to it, at most
     - 16
   * - End markers held in the reorder unit, at most
     - 4
   * - Largest backlog of end markers at the first pop p0
     - 20
   * - Longest run of pops 4 cycles apart
     - 42 pops, p0 to p0 + 164
   * - Reports queued, at most
     - 4
   * - BIST_BUSY reports, at most
     - one a slot

The backlog forms while the tone port sends a packet's last symbol, or while the equalizer works
on an estimate, and the markers of the one-sample packets behind it collect in the reorder unit,
the engine's queue and the data path. A marker is decided only while fewer than 11 queue entries
wait, and it is pushed 32 cycles later, so the queue and the markers on their way hold at most 16
at any time. Once the tones have gone, the backlog leaves at one pop every 4 cycles from p0, and
the reports fill the status port, while further markers arrive one a slot at most.

The worst case for the port is not the fullest queue. With 16 markers queued at p0 the marker
hold stays at 1 until the equalizer's takes, one in the cycle after each pop, have brought the queue
down to 10, so the markers behind arrive late and the run ends after 29 to 32 pops. The longest
run comes from one-sample packets a slot apart whose markers are decided in every slot and are
never held. At p0 the reorder unit holds 4 markers, the queue 11, and 5 more were decided in
p0 - 28 to p0 - 4 and are on their way. The equalizer's take in p0 + 1 leaves 10 entries, so the
decision of p0 + 2 and every later one goes ahead, and the pops stay 4 cycles apart for 42 pops,
from p0 to p0 + 164, with slot phase 0 in p0. The reports arrive from p0 + 1 to p0 + 165 and keep
the port full. From then on the port is idle 2 cycles in every 6 while the one-sample packets
last. While the port is full, a report is queued for 4 cycles, so one report is in the queue at a
time. A response that takes the port pushes every report behind it back by its own length, and
the queue holds one more report until the port falls behind. It then drains by one report every
12 cycles.

At a gap of 44 cycles, one-register READs take the port 53 cycles apart or more (the header is
taken 2 cycles after its transfer, the response starts 2 cycles later, its two words take 4
cycles, and a report may go ahead of it). Every alignment of the READs keeps all reports. At a
gap of 43, with the first READ header transferred in p0 - 103, the READ headers follow in
p0 - 51, p0 + 1, p0 + 54, p0 + 106 and p0 + 158. The 42nd report of the run, which arrives in
p0 + 165, then finds four queued and is lost, and ``lost_reports`` counts 1. A header-only
response takes half the port time of a READ, so the limit of 44 covers it too.

``python3 -m model.status_rule`` gives these figures. It works the rules of section Tone timing
through every reachable state at p0, that is every queue count, every set of markers on their
way with their decision cycles, 0 to 4 markers in the reorder unit with the equalizer resuming
before or after the tone port, and every slot phase, with a one-sample packet due in every slot
from then on. For each resulting pattern of pops it tries every alignment of the command
headers. ``--markers free`` gives the figures of release 1.6, in which the data path sent
markers whatever the queue held.

Beyond the rule, a report that arrives with four queued is lost and counted, and the words
already queued are sent as usual. The shortest gaps for longer responses through the same
backlog are:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Response
     - Gap after every response
   * - 1 word (WRITE, RESTART, error)
     - 20 cycles
   * - 2 words (READ of one register)
     - 44 cycles
   * - 3 words (READ of two registers)
     - 72 cycles
   * - 4 to 6 words (READ of three to five registers)
     - 148 to 164 cycles
   * - 7 words or more
     - no gap is enough
   * - READ_STORE
     - no gap is enough, since the grant is held while each word waits for the channel store

With a throttled status stream no gap is enough, because a report that waits for
``sts_ready`` holds the queue: four reports queued behind a stalled word lose the next one, and
a response still waits behind at most one report, as long as the words ahead of it take to be
transferred. The gaps above hold when every response is that long. A train that mixes lengths
must keep, after every response, the gap of its longest response: one-register READs at 44
around a two-register READ at 72 lose a report in some alignments.

The burst of row M2 of the design review (a legacy packet of 1120 samples and twelve one-sample
packets a slot apart) loses no report under the rule. Without it, with a one-register READ of
STATUS always waiting at ``cmd_ready`` it loses three reports (the 9th, 11th and 13th in the
bench's alignment), and with
each header transferred in the cycle of the previous response's ``sts_last`` it loses one (the
11th). The bench's ``test=report_polling`` works these cases through the rules with the marker
hold, and they equal release 1.6's figures for that alignment.

A READ's STATUS word carries ``lost_reports`` as it stands in the cycle in which the word is
written to the status register, so a report lost in that cycle or later counts in the next
STATUS word.


Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 12 60

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x52584645
     - 
   * - 0x01
     - CONTROL
     - RW
     - 0x00000001
     - [0] reports, [2:1] format (0 auto, 1 legacy, 2 HT-mixed, 3 auto)
   * - 0x02
     - LMS
     - RW
     - see numerics
     - [1:0] mode (0 adaptive step, 1 track, 2 and 3 hold), [7:4] train_shift (the largest
       step in mode 0), [11:8] track_shift, [27:16] train_len (block length of mode 0, in samples)
   * - 0x03
     - STATUS
     - RO
     - 0
     - [0] packet open (a packet is open on the input side or on the write side, section Samples
       into the delay line), [1] BIST running, [2] estimates valid, [3] last packet HT-mixed,
       [15:8] lost_reports (saturating), [23:16] IQ_TAPS
   * - 0x04
     - CFO
     - RO
     - 0
     - CFO step of the last estimated packet, 2^-24 turn per sample, sign-extended
   * - 0x05
     - SEED_RE
     - RO
     - 0
     - IQ seed, real part, Q1.17 sign-extended
   * - 0x06
     - SEED_IM
     - RO
     - 0
     - IQ seed, imaginary part
   * - 0x07
     - EXPONENT
     - RO
     - 0
     - [2:0] block exponent E of the stored smoothed estimate
   * - 0x08
     - PACKETS
     - RO
     - 0
     - [15:0] packets reported COMPLETE, [31:16] packets reported otherwise or lost in the delay
       line (both wrap)
   * - 0x10 + 2k
     - COEF_RE k
     - RO
     - 0
     - Live LMS coefficient k, real part, Q1.17 sign-extended (k below IQ_TAPS)
   * - 0x11 + 2k
     - COEF_IM k
     - RO
     - 0
     - Live LMS coefficient k, imaginary part

Bits outside the listed fields of CONTROL and LMS are not stored and read 0.

STATUS[3:0], CFO, SEED_RE, SEED_IM, EXPONENT and the COEF registers show live state. A READ word
holds a register as it stands in the cycle in which the word is written to the status register
(section Command handler and status timing). The table gives, in the terms of section Tone
timing, the cycle from which a word shows each change. ``rst_n`` returns every value to its reset
value.

.. list-table:: Live values
   :header-rows: 1
   :widths: 22 78

   * - Value
     - Changes
   * - STATUS[0], packet open
     - Rises in u + 1 of the start sample that opens a packet and falls in C + 1, where C is the
       cycle in which the write side closes the packet, unless the next packet is open by then.
       A restart clears it from the cycle after its first restart cycle.
   * - STATUS[1], BIST running
     - 1 from b + 1 to b + 7174 for a ``bist_start`` edge accepted in b.
   * - STATUS[2], estimates valid
     - The stored estimates are valid from s + 661 of the RECIP phase that writes them, and
       invalid from b + 3 for a ``bist_start`` edge accepted in b. A READ_STORE whose header is
       taken in h answers INVALID when they are invalid in h + 1.
   * - STATUS[3], last packet HT-mixed
     - The HT flag of the report of a popped marker, from p + 2 for a marker popped in p, whatever
       ``CONTROL.reports`` is. BIST_BUSY reports leave it.
   * - CFO, SEED_RE, SEED_IM
     - J + 3 of a packet that joins the data path, the cycle in which its estimates are released.
   * - EXPONENT
     - s + 661 of every RECIP phase, for the legacy and for the HT estimate.
   * - COEF_RE k, COEF_IM k
     - Only while a packet is filtered. Coefficient 0 holds the seed and the others 0 from r0 + 4,
       where r0 is the read of the packet's sample d = 0. The update from sample d changes each
       part in r + 8 + q, where r is the read of sample d + 1 and q the phase of that part's
       update (image-rejection filter chapter, section Schedule), so every part has changed by
       r + 13 (r + 12 with IQ_TAPS = 3). The final coefficients show from r + 13 (r + 12) after
       the read r of the packet's last sample until the next packet's r0 + 4. A restart clears
       them from the cycle after its first restart cycle.

The update from a packet's last data-path sample is never applied, so after a packet the COEF
registers hold the coefficients with every other update of that packet.

``CONTROL.format`` and ``LMS`` take effect for the next packet whose data path starts. The block
takes a snapshot of them when it reads the packet's first L-LTF sample from the delay line, and
a packet that is already in the data path keeps its own settings. Section Tone timing gives the
cycle in which a WRITE changes a register and the cycle of the snapshot. ``CONTROL.reports`` acts
at once. CFO, SEED and EXPONENT hold the values of the most recent packet.

The channel store
-----------------

READ_STORE returns words of the channel store, which the equalizer fills.

.. list-table::
   :header-rows: 1

   * - Address
     - Contents (bin k mod 64)
   * - 0 to 63
     - Raw estimate, {re[15:0], im[15:0]}
   * - 64 to 127
     - Smoothed estimate
   * - 128 to 191
     - Reciprocal, real part: {9'b0, shift[4:0], mantissa[17:0]}
   * - 192 to 255
     - Reciprocal, imaginary part, same layout

The legacy estimate is written during the L-LTF. In an HT-mixed packet it is overwritten by the
HT-LTF estimate, once HT-SIG2 has been equalized. Unused bins read 0.

The store has one port, which the equalizer and the readback share. The equalizer wins, and a
readback word waits for a free cycle. A readback during a packet returns each word as it stands
when it is read, so words of two packets can mix, and words 64 to 79 hold working values of the
channel fit for part of the estimate. Read the store between packets. Section Tone timing gives
the cycle of each readback and the equalizer's store cycles.

The stored estimates are invalid after ``rst_n`` and after every BIST run, until a packet writes
its reciprocals. A READ_STORE while they are invalid answers INVALID.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Resource
     - Outcome
   * - Delay line, four accesses per sample
     - One write (phase 0), the lag-16 read (phase 1), the lag-64 read (phase 2) and the data-path
       read (phase 3) of a six-cycle slot. Never two in one cycle.
   * - FFT banks, two ports
     - Butterflies read on port A and write on port B. Input writes and equalizer accesses take
       free cycles and stall the butterflies. The two ports never touch one row in one cycle.
   * - Channel store
     - The equalizer wins over readback.
   * - Configuration writes while data flows
     - The snapshot rule above.
   * - BIST against the data path
     - ``bist_start`` is accepted only when the data path is idle, no READ_STORE is in progress
       and no BIST runs, judged after the cycle of the edge (section Tone timing, Restart, reset
       and BIST). Otherwise the edge is ignored.
   * - BIST against samples
     - For an edge accepted in cycle b, a start sample presented in b to b + 7173 is ignored and
       reported as BIST_BUSY.
   * - BIST against readback
     - READ_STORE answers BIST_BUSY while the BIST runs and INVALID after it.

Resets
------

``rst_n`` clears every control flop and every output register of the block at once. Data-path
registers (products, sums, pipeline stages) have no reset and hold no meaning until they are
written. Hold ``rst_n`` low for at least 4 cycles of ``clk``.
The block leaves reset at the second rising edge after ``rst_n`` rises, and the ports accept
transfers from the third. Until then ``cmd_ready``, ``tone_valid``, ``sts_valid``,
``bist_done`` and ``bist_fail`` are 0, and samples are ignored. Configuration returns to its
reset values and the stored estimates become invalid. The word on the status port, the queued
reports and a command's response that has not been sent are discarded without a count, and
``lost_reports`` starts again from 0, so send again every command whose response you have not
seen. After ``rst_n`` the block takes the next command word as a header, so a controller that is
not reset with the block drops the unsent words of a command under way and sends the command
again from its header.

The soft restart (command RESTART) clears the data path for exactly 8 cycles: the input buffer, the
delay line's pointers, the estimator, filter, derotator, FFT sets, equalizer, reorder buffer, the
tone port, the stall count and the open packet. During those cycles samples are ignored, and
``tone_valid`` is 0 from the second of them on (a tone offered in the first can still be taken). A
packet cut by the restart gets no report, and neither does a packet whose end marker still waits
behind the tone port, although all its tones have gone out. The restart leaves the configuration,
the command and status streams, the stored estimates and their valid flag as they are. The ACK is
queued when the 8 cycles have passed, and the next sample is accepted in the cycle after.

BIST
----

A rising edge of ``bist_start`` that is accepted clears ``bist_done``, sets ``STATUS.bist`` and
marks the stored estimates invalid. The BIST then runs a march over all five macros at the core
clock through their BIST ports, sets ``bist_done`` and ``bist_fail`` (held until the next accepted
``bist_start`` or reset) and queues the BIST report.

.. list-table:: bist_fail
   :header-rows: 1

   * - Bit
     - Macro
   * - 0
     - Delay line
   * - 1
     - FFT bank 0
   * - 2
     - FFT bank 1
   * - 3
     - Channel store
   * - 4
     - Reorder buffer

Tone timing
-----------

The cycle in which every tone is offered follows from what you see at the ports: the cycles of
the samples, ``tone_ready`` in every cycle, the command words, ``rst_n`` and ``bist_start``. The
rules below give it exactly, stage by stage, from the sample port to the tone port. They name the
block's units (delay line, FFT engine, equalizer, reorder unit) only as steps of the schedule, and
every quantity in them can be computed from the ports. No case is left to a bound. The budget
chapter derives the figures that follow from these rules.

Cycles and slots
~~~~~~~~~~~~~~~~

Number the rising edges of ``clk``. "In cycle t" means sampled at edge t, so a register that loads
at edge t shows its new value in cycle t + 1, and a transfer happens in cycle t when valid and
ready are both 1 at edge t. Cycle 0 is the third consecutive rising edge at which ``rst_n`` is
sampled 1 after it was sampled 0. The block leaves reset in cycle -1, a sample in cycle 0 is the
first that can count, and ``cmd_ready`` is first 1 in cycle 1. Numbering starts again after every
``rst_n`` pulse.

Time is divided into six-cycle slots, and the slot phase of cycle t is ``t mod 6``. The slot
counter runs freely from cycle 0. Only ``rst_n`` restarts it, and neither the soft restart nor
the BIST touches it.

.. list-table:: Constants
   :header-rows: 1
   :widths: 70 30

   * - Quantity
     - Value
   * - Input buffer entries
     - 2
   * - Idle gap that ends a packet, cycles without ``smp_valid``
     - 48
   * - Samples written when a packet joins the data path
     - 330
   * - First data-path sample (d = 0)
     - packet sample 160
   * - Delay line, samples
     - 512
   * - Data-path read to the FFT engine (delay line 3, filter 8, derotator 20)
     - 31 cycles
   * - FFT sets
     - 8
   * - ``hold`` lead
     - 10 samples
   * - Queue entries, open packets that raise ``hold``
     - 12, 7
   * - Butterflies per transform
     - 192
   * - Last butterfly to the transform's finish
     - 7 cycles
   * - Reorder slots, end markers held in the reorder unit
     - 4, 4
   * - Prefetch buffer (reads in flight included)
     - 4 tones
   * - Stall allowance
     - 1920 counted cycles

Samples into the delay line
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample with ``smp_valid`` = 1 in cycle s is offered to the input buffer in cycle u = s + 1. It is
ignored when u is a restart cycle, when it carries ``smp_start`` and the BIST block is active in u
(see Restart, reset and BIST below), or when it carries no ``smp_start`` and no packet is open on
the input side in u. Otherwise it is accepted. A sample ignored in a restart cycle gets no
BIST_BUSY report. Let n be the number of entries in the buffer in cycle u, less one if u is in
phase 5 and the buffer is not empty. With n < 2 the sample is appended, and with n = 2 it is lost.

The buffer gives its oldest entry to the delay line in every phase-5 cycle in which it holds one
(the take), and an entry appended in u can be taken from u + 1. With an empty buffer, a sample of
cycle s is taken in the first phase-5 cycle at or after s + 2, 2 to 7 cycles after s. ``T(n)`` is
the take of packet sample n, counted from 0 at the sample with ``smp_start``.

An accepted sample with ``smp_start`` opens a packet on the input side from u + 1, and on the
write side at its take. The write side closes the packet in a phase-5 cycle C:

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Cause
     - Input side stops accepting
     - Write side closes in C
   * - Next ``smp_start``
     - never, the new sample is accepted
     - the take of the new start sample
   * - Idle gap, no ``smp_valid`` in s + 1 to s + 48 after the last sample s
     - in s + 49
     - the take of the newest entry if the buffer holds one in s + 49, else the first phase-5
       cycle at or after s + 50
   * - A sample finds n = 2
     - in that cycle u
     - the take of the newest entry buffered in u (OVERFLOW)
   * - A start sample finds n = 2 (start lost)
     - in u, and the start is dropped
     - the take of the newest entry buffered in u (COMPLETE), and one aborted packet is counted
       (lost starts on the same entry count once)
   * - Delay line full at a take
     - at that take, unless a start sample is buffered
     - that take, whose sample is not written (OVERFLOW)
   * - A take of packet sample 329 while another packet waits
     - at that take, unless a start sample is buffered
     - that take, whose sample is not written, so the packet is aborted
   * - Soft restart, ``rst_n``
     - at once
     - at once, with no end marker

A packet that closes with fewer than 330 samples written is aborted. It never joins the data path
and is represented there by one abort marker. From the FFT engine on, an abort marker is an end
marker like any other: the rules below that name end markers apply to both.

The data path keeps two counts of abort markers, those due ahead of the waiting packet (or of
any packet that joins later) and those due behind it, each up to 1023. The aborted packets of
one count cycle are counted one after the other, and each that finds its count at 1023 is lost:
it gets no marker and no report, and it is counted in ``PACKETS[31:16]`` and, while
``CONTROL.reports`` is 1, in ``STATUS.lost_reports``, both in the cycle after its count cycle. A
STATUS or PACKETS word written two cycles after the count cycle or later includes it. A count
grows while markers are held (see the marker hold below) or while the packet ahead is still being
read, by up to three aborts a slot, so with ``tone_ready`` at 0 and a start sample at the port in
every slot it can reach 1023 after about 1,500 cycles of held markers.

The data path
~~~~~~~~~~~~~

A packet joins the data path at the take of its sample 329, ``J = T(329)``, and waits behind the
packet being read, if any. At most one packet waits, since a packet that would join while
another waits is aborted at its sample 329. Its estimates are released in ``J + 3``, a
phase-2 cycle, and the packet can be read from then on. An aborted packet is counted in its close
cycle C, or at the take named in the table for a lost start. A count made while a packet waits
goes behind that packet, and otherwise ahead of any packet that joins later.

The data path acts in phase-2 cycles only. In each phase-2 cycle r it does the first of these that
applies:

1. If no packet is being read, no abort marker is due ahead and a packet waits, that packet
   becomes the packet being read, at d = 0, and step 2 follows in the same cycle.
2. If the packet being read is released (r >= ``J + 3``): sample 160 + d is read if it was taken
   before r and ``hold`` is 0 in r (with ``hold`` at 1 nothing is read in the slot). Otherwise, if
   the packet closed before r, every written sample has been read and the marker hold is 0 in r,
   its end marker is sent and no packet is being read any more. ``hold`` never delays an end
   marker.
3. If no packet is being read, an abort marker is due ahead and the marker hold is 0 in r, one
   abort marker is sent.

The marker hold is 1 in cycle t when 11 or more FFT engine queue entries were pushed before t and
not taken by the equalizer before t (section FFT engine). A marker that it holds is sent in the
first phase-2 cycle in which it is 0, and every read and marker behind it waits in turn.

Every read and marker of phase-2 cycle r reaches the FFT engine in cycle ``F = r + 31``, always a
phase-3 cycle. ``F(d)`` is that cycle for sample d of a packet (d = packet sample - 160), and
``E`` for its end marker or an abort marker. A packet that is read without ``hold`` and is not
held up by the packet before it has ``F(d) = J + 34 + 6d``. In back-to-back traffic the packet
before decides the start only when it lost more than 159 slots to ``hold``.

The delay line is full at a take when the write would reach 512 samples past the oldest sample
that must be kept: the next unread sample of the packet being read, or d = 0 of the waiting
packet once that one is read, or packet sample 160 of the packet being written once it has
written 160 samples.

``CONTROL.format`` and ``LMS`` are taken for a packet as they stand in cycle ``r0 + 3``, where r0
is the phase-2 cycle of its d = 0 read. A WRITE data word that the handler takes in cycle w (see
Command handler and status timing) is in its register from w + 1, so the packet takes it when
w <= r0 + 2 and keeps the earlier value when w >= r0 + 3.

FFT engine
~~~~~~~~~~

The engine counts the samples of a packet from ``F(0)``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Window
     - Samples d
     - Tag
   * - LTF1
     - 28 to 91
     - 0
   * - LTF2
     - 92 to 155
     - 1
   * - Symbol m (m = 0 is L-SIG)
     - 172 + 80m to 235 + 80m
     - 2 + m, held at 7 from m = 5
   * - Guard intervals and d < 28
     - the rest
     - not stored

A packet is open in the engine from ``F(0) + 1`` to its ``E``. A window that has started but is
not complete at ``E`` is dropped, and its set is free from ``E + 1``. Samples after ``E`` are not
counted until the next d = 0.

Each of the 8 sets is free, reserved or held. In every cycle in which no set is reserved and one
is free, a free set is reserved from the next cycle. A window takes the reserved set in the cycle
of its first sample ``F(W)``, so a new set can be reserved from ``F(W) + 2``. A set that the
equalizer releases in cycle r is free from r + 1. Only the number of free sets matters for the
timing.

``hold`` is 1 in cycle t when any of these holds:

- the packet is open, no set is reserved in t, and ``W - (k + 1) <= 10``, where k is the last
  sample before t (k = 0 in ``F(0) + 1``) and W the start of the next window,
- 12 or more queue entries were pushed before t and not taken by the equalizer before t,
- 7 or more packets are open between the engine and the equalizer, counted as d = 0 samples
  before t less the end markers of such packets that the equalizer took before t.

Since a set is reserved whenever one is free, the first case needs all 8 sets held. The marker
hold of section The data path counts the same queue entries with a limit of 11.

Window sample d is written to its set in ``w(d) = F(d) + 1``, or in ``F(d) + 2`` when the
equalizer writes to the banks in ``F(d) + 1``. An input write is pending in every cycle from
``F(d) + 1`` to ``w(d)``. A window is pushed to the queue in the write cycle w of its last sample,
an end marker in ``E + 1``. Queue entries pass in order through the transform position and then
the equalizer's head:

- A window at the transform position is transformed and leaves the position in the cycle of its
  finish f. It is at the equalizer's head from f + 1, behind any entry still there.
- An end marker at the transform position in cycle t, pushed before t, leaves at the end of t,
  even while a transform runs, and is at the equalizer's head from t + 1.

The queue holds 16 entries, and no push ever finds it full. A read or marker decided in
phase-2 cycle r pushes at most one entry, in r + 32 or r + 33 (a window in ``w(d)``, a marker
in ``E + 1``), and the five decisions of the slots before r push theirs before it. The data path
sends a marker only with fewer than 11 entries in the queue and reads a sample only with fewer
than 12, and the reads of the slots before a window's last sample complete no window, so every
push finds at most 15 entries. A run of one-sample packets behind a busy equalizer therefore
waits in the data path's counts of abort markers, and the delay line goes on storing and
estimating the packets behind them.

The engine runs one transform at a time and is idle from the cycle after a finish. In an idle
cycle t it starts, in this order:

1. the equalizer's request, pending from the cycle after the request, in the first idle cycle in
   which no write to the requested set is in flight,
2. otherwise, when no request is pending and the engine is not kept, the window at the transform
   position, in the first idle cycle in which no write to its set is in flight.

A write to set X is in flight in cycle t when an input write to X is pending in t, or an input or
equalizer write to X was made in t - 6 to t - 1. A write to another set never delays a
transform. So a window pushed in w starts in w + 7 at the earliest, the inverse transform 4 cycles
after INVERSE starts and the forward transform 3 cycles after FORWARD starts. While a request is
pending no window starts, and the engine is kept for the forward transform from the cycle after
the inverse transform's finish to the forward transform's start.

A transform that starts in cycle t issues butterflies from t + 1, one in every cycle in which no
input write is pending and the equalizer makes no bank access (a read or a write, to any set),
until 192 are issued. When the last is issued in u, the transform finishes in f = u + 7, and the
next can start in f + 1. The equalizer sees a requested transform done in f + 1.

Equalizer
~~~~~~~~~

The equalizer works on one entry at a time. In an idle cycle t with an entry at its head it takes
the entry when the condition of the table holds:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Entry
     - Condition
     - Then
   * - End marker
     - fewer than 4 end markers held in the reorder unit or taken in t - 1
     - the marker goes to the reorder unit in t + 1, an LTF1 set still held is released in
       t + 1, idle
   * - LTF1
     - none
     - the set is kept, idle
   * - LTF2
     - none
     - legacy estimate, RAW starts in t + 1
   * - Symbol 3 of a packet decided HT-mixed
     - none
     - the set is released in t + 1, idle
   * - Symbol 4 of a packet decided HT-mixed
     - none
     - HT estimate, RAW starts in t + 1
   * - Any other symbol
     - a free reorder slot
     - EQUALIZE starts in t + 1

While it stays idle, the equalizer can take the next entry in t + 1. A packet is decided HT-mixed
at its LTF1 take when its format is 2, and in auto mode from the first idle cycle after symbol 1
when the QBPSK test of section Tones says HT. Symbols from 5 on of an HT-mixed packet carry 56
tones, every other symbol 52.

A phase that starts in cycle s runs for its length, and the next phase, or idle, starts in the
cycle after its last cycle. An estimate is RAW, FILL, INVERSE, COPY, FIT, FORWARD and RECIP. The
legacy estimate smooths in the LTF1 set, the HT estimate in symbol 4's set.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Phase
     - Cycles
     - Bank accesses, by cycle
   * - RAW
     - 138
     - For every used bin b = k mod 64 (k = -26 to 26 without 0, or -28 to 28 for the HT
       estimate) a read in s + 2b + 1, and for the legacy estimate a second read in s + 2b + 2.
       The legacy RAW releases the LTF2 set in s + 138.
   * - FILL
     - 142
     - Writes in s + 2i + 11 for i = 0 to 62, and in s + 139.
   * - INVERSE
     - to D
     - None. The request is made in s, D is the cycle in which the transform is seen done, and
       COPY starts in D + 1.
   * - COPY
     - 24
     - Reads in s + 1 to s + 16.
   * - FIT
     - 144
     - Writes in s + i + 1 for odd i from 1 to 127 with i mod 16 not 9 or 11, and in
       s + i + 11 and s + i + 13 for i = 15, 31, ..., 127.
   * - FORWARD
     - to D
     - None. The request is made in s, and RECIP starts in D + 1.
   * - RECIP
     - 661
     - A read in s + 10k + 1 for every used bin k (0 to 63). The smoothing set is released in
       s + 661, the first idle cycle.
   * - EQUALIZE
     - 2N + 13
     - For tone i = 0 to N - 1 (k = -26 to -1, then 1 to 26, or to 28) a read in s + 2i + 1 and
       the tone write to the reorder unit in s + 2i + 11. The set is released and the symbol ends
       in s + 2N + 13, the first idle cycle.

Tone port
~~~~~~~~~

A symbol that starts EQUALIZE in s uses a reorder slot from s + 1, and its slot is open from s + 1
to s + 2N + 13. A slot is free in cycle t when fewer than 4 slots are in use and none is open. The
symbol joins the reorder queue in s + 2N + 13 and can be popped from s + 2N + 14. An end marker
sent in cycle t joins the queue in t, can be popped from t + 1, and is held from t + 1 up to and
including the cycle of its pop, so a marker popped in p no longer counts in p + 1.
A symbol's slot is in use until the cycle after the transfer x of its ``tone_last``, so it is free
from x + 2. A dropped symbol popped in p frees its slot from p + 2. It is being dropped in p + 1
only, so the next symbol or end marker can be popped from p + 2.

The port is idle in cycle p when no read of the current symbol remains, no symbol is being
dropped, no tone was read in p - 3 to p - 1 or waits in the prefetch buffer, and ``tone_valid`` is
0 in p and p - 1. In an idle cycle the head of the reorder queue is popped, an end marker only when
no end marker was popped in p - 3 to p - 1. End markers therefore leave at most one every 4
cycles, the time that a report takes on a free status stream. A symbol is dropped if
its packet is cut, and otherwise its N reads become due. An end marker makes the packet's report
and clears its stall count.

A read is issued in cycle r when reads are due, the equalizer makes no tone write in r, and fewer
than 4 tones wait in the prefetch buffer or were read in r - 3 to r - 1. A tone read in r enters
the prefetch buffer at the end of r + 3. In every cycle l in which ``tone_valid`` is 0 and the
buffer holds a tone, the oldest is loaded, and ``tone_valid`` is 1 from l + 1 up to and including
the transfer, the first cycle with ``tone_ready`` = 1. ``tone_valid`` is therefore 0 for at least
one cycle after every transfer.

With no tone write in the way, a symbol popped in p offers its first tone in p + 6 (p + 7 with a
tone write in p + 1). With ``tone_ready`` held at 1 the tones follow every 2 cycles, ``tone_last``
comes 102 cycles after the first tone (110 for 56 tones), and the next symbol's first tone 8
cycles after the transfer of ``tone_last``.

A stall cycle is a cycle with ``tone_valid`` = 1 and ``tone_ready`` = 0. The stall cycles between
two end-marker pops belong to the packet of the second. When the packet's 1921st stall cycle falls
in cycle c, the packet is cut: every symbol of it popped from c + 3 on is dropped and its slot
freed, while the symbol in transfer is sent to its ``tone_last``. The marker's pop, a restart or a
reset clears the count and the cut.

Evaluating a cycle
~~~~~~~~~~~~~~~~~~

Every condition above reads the state at the start of the cycle and the cycle's port inputs.
Where one decision of a cycle depends on another, take them in this order: the reorder unit's
free slot and marker room, the equalizer's take, the equalizer's accesses and tone write, the
engine (input write, pushes, starts, butterfly, ``hold``), then the reorder unit's pop, read, load
and transfer. All state then changes at once for the next cycle. Nothing is cleared between
packets, so a packet's slots in use, its symbols waiting at the equalizer and its backlog at the
port act on the next packet through the same rules. The BIST edge is the one exception, since it
reads the state after its cycle (below).

Command handler and status timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command word transferred in cycle c reaches the handler's buffer in c + 2, and the handler takes
the words in order. It takes a header in the first cycle h, at or after c + 2, in which it waits
for a header, and then runs the command:

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Command
     - Cycles after the header take h
     - Response step from
   * - WRITE and unknown opcodes, count above 0
     - Decode in h + 1. Data word i is taken in w(i), the later of c(i) + 2 and w(i - 1) + 1,
       with w(-1) = h + 1.
     - the cycle after the last word's w
   * - RESTART
     - Decode in h + 1, restart cycles h + 2 to h + 9.
     - h + 10
   * - READ, READ_STORE and every command with count 0
     - Decode in h + 1.
     - h + 2

In the response step the handler writes its response header, then its data words. It waits for
the next header from the cycle after it writes the response's last word, which is the header
itself when the response is a header alone. With an idle handler, a WRITE data word transferred
right behind its header (c = t + 1) is therefore taken in c + 3 and in its register from c + 4,
and a first data word transferred later is taken in c + 2 and in its register from c + 3.

Status words pass through a one-word status register behind ``sts_data``. A word can be written
in cycle v only when every word written before it has appeared on the status port in v or
earlier. A word written in v appears in the first cycle a >= v + 2 such that ``sts_valid`` was 0
or ``sts_ready`` was 1 in cycle a - 1.

The status port is granted to one status packet at a time, a response or a report. In a cycle g
in which no packet holds the grant, the response is granted from g + 1 when the handler is in its
response step in g and either it is the responses' turn or no report is queued in g. Otherwise a
report is granted from g + 1 when one is queued in g. The turn passes to the reports with every
response grant, and to the responses with every report grant. After reset it is the reports'
turn, and the soft restart leaves it as it is. A granted packet writes its words as below, and
the grant is free from the cycle after its last word's write.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Word
     - Written in
   * - Response header, READ data word, report header and report data word
     - the first cycle, from the grant's first cycle or the cycle after the previous word's write,
       in which the status register is free
   * - READ_STORE word k
     - ``e(k) + 4`` (see Readback timing)

The report queue holds four reports. A report arrives in the cycle of the table below and is
queued from the cycle after up to and including the cycle in which its data word is written, when
it leaves. A report that arrives when four are queued, counting one that leaves in the same cycle
as gone, is lost.
Reports arriving in one cycle are queued BIST report first, then the packet report, then
BIST_BUSY. A report that arrives while ``CONTROL.reports`` is 0 is dropped. ``PACKETS`` counts a packet
or BIST_BUSY report in the cycle in which it arrives, whatever ``CONTROL.reports`` is, so a
PACKETS word written in the next cycle or later includes it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Report
     - Arrives in
   * - Packet report, end or abort marker popped in p
     - p + 1 (none when p is a restart cycle)
   * - BIST report, edge accepted in b
     - b + 7175
   * - BIST_BUSY, start sample presented in s
     - s + 2

With ``sts_ready`` at 1 and no report in the way, the header-only response of a command whose
response step starts in e is written in e + 1 and appears in e + 3. For a WRITE whose data word
follows its header in t + 1, the ACK is written in t + 6 and first seen in t + 8.

Restart, reset and BIST
~~~~~~~~~~~~~~~~~~~~~~~

Let t be the cycle of a RESTART header's transfer and h the cycle in which the handler takes it.
The restart cycles are h + 2 to h + 9, and the ACK's response step starts in h + 10. With an idle
handler and an empty buffer, h = t + 2, so the restart cycles are t + 4 to t + 11. Behind another
command, h is the later of t + 2 and v + 1, where v is the cycle in which the handler writes that
command's last response word.

A restart cycle clears the input buffer, the open, waiting and reading packets, the abort counts,
the estimator and every item between the delay line and the FFT engine. A sample presented in
h + 1 to h + 8 is ignored, one still buffered is lost, and the first sample that can open a
packet is presented in h + 9. An item read in r reaches the FFT engine only if no restart cycle
lies in r to r + 30. In a restart cycle the engine ignores its input and the equalizer's
accesses, and the equalizer takes nothing. At the end of the cycle the FFT engine, the equalizer
and the reorder unit are as after reset: every set free, the queue empty, no pending write,
transform or request, the equalizer idle with all its later accesses and tone writes cancelled,
no slot in use, ``tone_valid`` 0, and the stall count cleared. The slot phase runs on, and the
channel store and its valid flag are kept. ``rst_n`` clears everything at once, the slot counter
included.

A ``bist_start`` edge is in cycle b when ``bist_start`` is 0 in b - 1 and 1 in b. The pin is
sampled during ``rst_n`` too, so the first edge can be in cycle 0 (0 in cycle -1), and a level
held at 1 through the reset is no edge. The edge is
judged on the state after cycle b, that is after the pops, takes and sample offers of b, and it is
accepted when all of these hold:

- Every packet opened by a start sample presented in b - 1 or earlier, since the last restart or
  reset, has had its end or abort marker popped at the tone port in b or earlier, or was lost in
  the delay line. A start
  presented in b - 1 therefore wins over an edge in b, and a marker popped in b lets the edge in
  b through.
- No READ_STORE is in progress. A READ_STORE taken in h that answers with data words is in
  progress for the edges in h + 1 to v - 1, where v is the cycle in which its last word is
  written to the status register. One that answers with a header alone is never in progress.
- No BIST runs. After an edge accepted in b', the next edge can be accepted from b' + 7174.

A refused edge is not kept, so bring ``bist_start`` low and raise it again to retry. For an edge
accepted in b:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycles
   * - Start samples ignored and reported BIST_BUSY, presented in
     - b to b + 7173
   * - BIST_BUSY report of a start sample presented in s, arrives in
     - s + 2
   * - READ_STORE answering BIST_BUSY, header taken in h
     - h = b to b + 7173
   * - ``bist_done`` and ``bist_fail`` set, BIST report arrives
     - b + 7175

``bist_done`` is cleared in the cycle after the next accepted edge, so an edge accepted in
b + 7174 leaves ``bist_done`` at 1 in b + 7175 only. The BIST leaves nothing behind that the timing
depends on.

Readback timing
~~~~~~~~~~~~~~~

The handler takes a READ_STORE header in h (see Command handler and status timing), its response
step starts in h + 2, and the header is written when the grant and the status register allow.
With an idle handler, no report queued and ``sts_ready`` at 1, a header transferred in t is taken
in t + 2, written in t + 5 and first appears on the status port in t + 7. Then, for word k of the
response:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Event
     - Cycle
   * - Request for word k
     - the cycle after the previous word of the response (the header for k = 0) first appears on
       the status port
   * - Read issued, ``e(k)``
     - the first cycle at or after the request in which the store is free for it (below)
   * - Word k enters the status register
     - ``e(k) + 4``
   * - Word k first appears on the status port
     - the first cycle a >= ``e(k) + 6`` such that ``sts_valid`` was 0 or ``sts_ready`` was 1
       in a - 1

With the store free and ``sts_ready`` at 1, the words follow every 7 cycles. A readback read
issued in e uses the store in cycle e + 1, and can be issued only when e + 1 is not one of the
equalizer's store cycles:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Phase
     - Equalizer's store cycles, from the phase start s
   * - RAW
     - A write of word b (0 to 63, 0 for an unused bin) in s + 2b + 9.
   * - FILL
     - A read in every cycle from s + 1 to s + 130.
   * - COPY
     - Writes of word 64 + j in s + 2j + 7 and of word 72 + j in s + 2j + 8, for j = 0 to 7.
   * - FIT
     - A read in every cycle from s + 1 to s + 128.
   * - RECIP
     - For k = 0 to 65 and b = s + 10k: a write of word 126 + k in b + 6 (k >= 2), a read of
       word 63 + k in b + 7 (1 <= k <= 64, bin k - 1 used), a write of word 190 + k in b + 8
       (k >= 2), and a write of word 64 + k in b + 9 (k <= 63).
   * - EQUALIZE
     - A read in every cycle from s + 1 to s + 2N.
   * - INVERSE, FORWARD, idle
     - None.

The word returned is the new value when the equalizer writes that word in store cycle e or
earlier, and the value before otherwise. Words 0 to 63 therefore change in RAW, and words 64 to
255 in RECIP (word 64 + k in s + 10k + 9, word 128 + k in s + 10k + 26 and word 192 + k in
s + 10k + 28). From COPY until RECIP rewrites them, words 64 to 79 hold the folded taps of the
channel fit, which are working values of neither estimate. A restart cancels every equalizer
store cycle after its first cycle, so a restart in RAW or RECIP leaves part of the words new.
