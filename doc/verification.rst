Verification
============

The top-level testbench ``tb/rxfe_tb.sv`` drives ``rxfe`` through its ports alone and checks
what comes out against the interface chapter and against vectors from the reference model. Every
tone is compared bit for bit, every packet report and response word is compared with its expected
value, and the channel store is read back and compared word by word after each case. The bench
never looks inside the design, so the same bench runs on the RTL and on every netlist.

A run is chosen with ``+test=NAME``. Sign-off adds ``+period_ns=8.333`` and builds the bench with
Verilator. The last line of a passing run is ``BENCH PASS``. The first failure prints
``BENCH FAIL:`` with its cause, up to four more lines follow, and the run stops with ``$fatal``
six cycles later, so a failing run also ends with a non-zero exit code.

How the testbench works
-----------------------

The clock is generated from ``+period_ns``. Every run starts with ``rst_n`` low for 8 cycles,
then reads registers 0x00 to 0x08 and checks their reset values. The bench expects LMS to reset
to 0x0C000A80 (mode 0, train_shift 8, track_shift 10, train_len 3072), the setting with which the
model writes every case. IQ_TAPS is taken from ``STATUS`` and must lie between 2 and 6.

Drivers change the inputs at the falling edge of ``clk``, and one monitor samples every port a
quarter period before the rising edge that acts on it. The design changes its outputs only after
a rising edge, so neither side races the other, in RTL or in a netlist, in Verilator or in a
four-state simulator. Scenario steps, including ``rst_n`` and ``bist_start``, change 1 ns after a
rising edge. Variables of the bench get their values at time 0, so a run from a random or all-ones
start state behaves the same, and no output is judged before ``rst_n`` has been asserted.

The bench keeps a list of expected packets. Each entry holds the packet's tones, in order, and
its expected report. The monitor takes every tone transfer from the head of that list and every
packet report from the next entry that expects one. A packet report must arrive after the last
tone of its packet. After a reset or a soft restart, the packets in flight are cut where their
delivered tones end and lose their reports.

Stalls are counted per packet as the interface defines them (cycles with ``tone_valid`` = 1 and
``tone_ready`` = 0). When a packet's count reaches 1921, the bench cuts its expected tones after
the symbol in transfer and changes its expected report to STALL with that number of symbols.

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
       BIST reports, responses and error headers are told apart by their kind.
   * - Commands
     - Every command gets one response, in order, with the expected header and data.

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
   * - ``meta.txt``
     - What the case is and its parameters. The bench does not read it.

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
     - The irr case (1.5 dB and 6 degrees of imbalance, 100 kHz offset), then the first 250
       samples of its packet.
     - Every tone, the store and the registers. Image rejection at least 40 dB. The cut packet
       is ABORTED and leaves the registers and the store as they were.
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
       then the first 250 samples of its packet.
     - Every tone and report, the store and the registers. Tones +-27 and +-28 in every HT
       data symbol, 52 tones in L-SIG and HT-SIG, ``STATUS`` bit 3 after the last whole
       packet. The cut packet is ABORTED and leaves the registers and the store as they were.
     - R3
     -
   * - ``test=stalls``
     - Packets of the legacy case one at a time: two stalls of 960 counted cycles in one packet,
       a stall of 1921 counted cycles in the next, then a clean packet. Then the whole case with
       ``tone_ready`` high 60% and ``sts_ready`` high 50% of cycles, kept inside the allowance.
     - Nothing lost at exactly 1920 cycles. Past it, the symbol in transfer completes to its
       ``tone_last``, no later symbol of the packet appears, and the report is STALL with the
       symbols sent. The next packet is complete.
     - R4
     -
   * - ``test=backtoback``
     - The backtoback case (a packet ended by the next ``smp_start``, a start in mid-symbol,
       an ABORTED packet). Then packets of the legacy case: one cut after 672 samples, whose
       data-path samples (160 on) fill the 512-word delay line exactly, and one with four
       samples in consecutive cycles from sample 1000, each followed by the whole packet.
     - Every tone and report, the store and the registers after each case. The cut packet
       sends its 4 symbols and reports COMPLETE. The burst loses a sample, so that packet sends
       8 symbols and reports OVERFLOW, and ignores the rest of its samples. Both whole packets
       are complete.
     - R4
     -
   * - ``test=commands``
     - Commands while idle and during packets, with ``sts_ready`` high 40% of cycles and gaps
       in ``cmd_valid``.
     - Every error code but BIST_BUSY. A WRITE to CONTROL and LMS during a legacy packet leaves
       that packet as it was and sets up the next (an ht_forced packet), and back again. All
       256 store words read back between packets. ``STATUS``, ``PACKETS`` and the
       sign extension of CFO, SEED and the coefficients, and their values after the legacy
       packet. A READ_STORE blocked by the status stream lets at most two more command words
       in. No report while ``CONTROL.reports`` is 0.
     - R7
     -
   * - ``test=reset``
     - ``rst_n`` low for 4 cycles during legacy packets: at a seeded tone while a command is
       half sent and a tone is offered, after 600 samples while the estimate is smoothed, and
       in the first cycle after a command word, a ``tone_last`` and a status word were taken.
     - Every output but ``scan_out`` is 0 in reset. A start sample and ``bist_start`` at the
       first and second edges after release are ignored. A READ of the registers and a packet
       presented for the third edge both work, and the registers read their reset values.
     - Resets
     -
   * - ``test=restart``
     - RESTART while idle, during a packet's preamble, after 400, 450, 600 and 760 samples of
       a packet and while tones flow, and a packet right after each ACK.
     - ACK, ``tone_valid`` low for at least 8 cycles, no report for the cut packet, the next
       packet complete, ``CONTROL``, ``LMS``, the valid flag and the store unchanged.
     - Resets
     -
   * - ``test=bist``
     - ``bist_start`` during a packet, while idle (with ``smp_start`` and READ_STORE during the
       run), during a blocked READ_STORE, from two cycles before to two cycles after a packet's
       ``smp_start``, and once more with the status stream blocked.
     - Refusals leave ``bist_done`` and the estimates alone. A run clears ``bist_done``, passes
       with ``bist_fail`` = 0 and sends its report. Starts during it get BIST_BUSY, READ_STORE
       gets BIST_BUSY during it and INVALID after it. A packet started in the first cycle after
       ``bist_done`` is either refused or complete. Against a close ``smp_start`` exactly one of
       the two runs. Reports delivered and ``STATUS.lost_reports`` add up to those raised.
     - R6
     -

Findings R5 and R8 to R10 of the design review concern layout and timing and are checked by the
sign-off flow, not by this testbench.

The interface chapter leaves a few port-level details open. The bench takes them as follows:

- After ``rst_n`` rises, the first command word moves at the fourth rising edge, because
  ``cmd_ready`` rises at the third. A sample captured at the third edge opens a packet.
- The interface ends the BIST_BUSY window two cycles after the macros' BIST enable falls, which
  the ports do not show. A packet started in the first cycle after ``bist_done`` rises may
  therefore be refused or run, and the bench accepts either as long as the outcome is clean.
- The symbol in transfer is the one whose tone is offered when the stall count reaches 1921.
- A sample lost at the input buffer ends the packet after the samples already buffered. Of the
  four samples of a burst the packet therefore keeps one to three, and the burst is placed where
  that does not change the number of complete symbols.
- The image-rejection window of the irr case is symbols 50 to 55 of its only packet. Their FFT
  windows start at data-path sample 172 + 80m, the first at or after 4,000 samples past the end
  of the L-LTF (d = 160), as the case defines it.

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
chapter gives one.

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
