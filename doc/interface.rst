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
edge. The one exception is the soft restart, which withdraws an offered tone.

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
the sum of the magnitudes of the imaginary parts over the 48 data tones exceeds that of the
real parts (QBPSK). The pilots at -21, -7, 7 and 21 are left out of both sums.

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
     - error header

The handler takes the next command only after the response to the previous one has been
queued. Its two-entry skid buffer still takes up to two more words, so ``cmd_ready`` falls two
words after the header of a READ_STORE that waits for the channel store.

The handler's own choices where a command is odd:

- A RESTART ignores its count field.
- A WRITE with count 0 answers BAD_COUNT.
- READ_STORE checks BAD_COUNT, then BIST_BUSY, then INVALID.
- For an unknown opcode, the error header follows the discarded data words.
- READ addresses count in 17 bits, so a READ near 0xFFFF never wraps to ID.

Status stream
-------------

Every status packet starts with a header and ends with ``sts_last`` on its last word. A header
alone carries ``sts_last`` itself. Packets are never interleaved.

.. list-table:: Status header
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - kind: 0x80 + opcode for a response, 0x90 packet report, 0x91 BIST report, 0xFF error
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
     - The demapper passed the stall allowance.
   * - 3
     - ABORTED
     - The packet ended with fewer than 330 samples.
   * - 4
     - BIST_BUSY
     - An ``smp_start`` came while the BIST held the memories. No packet was opened.

A BIST report (kind 0x91) has code 0 for a pass and 1 for a fail, and one data word that holds
``bist_fail`` in bits 4:0.

When a response and a report are ready together, their order is free (the handler alternates).
Reports wait in a queue of four. A report that finds the queue full is lost and counted in
``STATUS.lost_reports``. Reports that arrive while ``CONTROL.reports`` is 0 are dropped and not
counted as lost, and reports already queued are still sent. ``PACKETS`` counts every packet,
whatever ``CONTROL.reports`` is, and BIST_BUSY counts among the others.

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
     - [0] packet open, [1] BIST running, [2] estimates valid, [3] last packet HT-mixed,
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
     - [15:0] packets reported COMPLETE, [31:16] packets reported otherwise (both wrap)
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

The update from a packet's last data-path sample is never applied, so after a packet the COEF
registers hold the coefficients with every other update of that packet.

``CONTROL.format`` and ``LMS`` take effect for the next packet whose data path starts. The block
takes a snapshot of them when it reads the packet's first L-LTF sample from the delay line, and
a packet that is already in the data path keeps its own settings. ``CONTROL.reports`` acts at
once. CFO, SEED and EXPONENT hold the values of the most recent packet.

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
when it is read, so words of two packets can mix. Read the store between packets.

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
     - ``bist_start`` is accepted only while no packet is open, the data path is idle and no
       READ_STORE is in progress. Otherwise it is ignored.
   * - BIST against samples
     - From acceptance until two cycles after the macros' BIST enable falls, ``smp_start`` is
       ignored and reported as BIST_BUSY.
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
reset values and the stored estimates become invalid.

The soft restart (command RESTART) clears the data path for exactly 8 cycles: the input buffer,
the delay line's pointers, the estimator, filter, derotator, FFT sets, equalizer, reorder buffer,
the tone port, the stall count and the open packet. During those cycles samples are ignored and
``tone_valid`` is 0. A packet cut by the restart gets no report. The restart leaves the
configuration, the command and status streams, the stored estimates and their valid flag as they
are. The ACK is queued when the 8 cycles have passed, and the next sample is accepted in the
cycle after.

BIST
----

A rising edge of ``bist_start`` that is accepted clears ``bist_done`` and sets
``STATUS.bist``. The BIST then runs a march over all five macros at the core clock through their
BIST ports, sets ``bist_done`` and ``bist_fail`` (held until the next accepted ``bist_start`` or
reset), queues the BIST report and marks the stored estimates invalid.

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
