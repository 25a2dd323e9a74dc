Output reorder
==============

``rxfe_reorder`` keeps up to four equalized symbols in the reorder buffer, sends their tones on
the tone port in natural order, counts the demapper's stalls and reports every packet once its
last tone has left.

Slots and descriptors
---------------------

The buffer holds four slots of 64 words. Tone ``k`` of the symbol in slot ``s`` is at address
``{s, k[5:0]}``, so the equalizer may write tones in any order. A slot is reserved by
``symbol_begin`` and becomes a descriptor at ``symbol_end``. End markers join the same queue of
descriptors (eight entries, at most four markers), so reports keep their place between symbols.

The read side takes one descriptor at a time and starts it only after the previous symbol's
last tone has been transferred. For a symbol it reads tones -26 to 26 (or -28 to 28), skipping
DC, into a four-entry prefetch buffer, at most one read per cycle and never in a cycle in which
the equalizer writes. The buffer holds the tone values only. Since the tones leave in this order,
the port counts ``tone_index`` itself, from -26 or -28 after each new symbol, and sets
``tone_last`` at 26 or 28. For an end marker it strobes ``report_valid``.

Tone port
---------

``tone_valid`` and the tone fields come from flops. A tone is loaded when ``tone_valid`` is low
and the prefetch buffer has one, and ``tone_valid`` stays high until an edge with
``tone_ready`` high. The pin ``tone_ready`` therefore feeds the next-state logic of the
``tone_valid`` flop directly: with only the registered copy the block would learn of a transfer
one cycle late and offer the same tone twice. Every other use goes through the boundary flop.
After each transfer ``tone_valid`` is low for at least one cycle, so the port moves at most one
tone every two cycles, the rate at which the equalizer produces them.

Stall allowance
---------------

The stall count of the packet in transfer counts cycles with ``tone_valid`` = 1 and
``tone_ready`` = 0, taken from registered copies of both. When it passes ``STALL_LIMIT`` (1920)
the symbol in transfer is still sent to its ``tone_last``, every later symbol of the packet is
dropped when it reaches the head (its slot is freed without a read), and the packet's report
carries code 2 (STALL). The count, the drop and the number of delivered symbols start again
after each report.

.. list-table:: Report
   :header-rows: 1

   * - Signal
     - Value
   * - ``report_code``
     - 2 if the allowance was passed, otherwise the end code from the data path
   * - ``report_ht``
     - The equalizer's format decision
   * - ``report_symbols``
     - Symbols whose ``tone_last`` was transferred, the live count, which is cleared after the
       report cycle (no transfer can end in it, since a marker waits for an idle port)

A soft restart empties the slots and descriptors, drops ``tone_valid`` at once and clears the
count.

End-marker room and pacing
--------------------------

The unit holds at most four end markers. The equalizer takes an end marker only while
``marker_free`` is 1, and ``marker_free`` counts the markers held in ``markers`` and the one in
``packet_end``, which the equalizer took in the cycle before and which ``markers`` counts only from
the next cycle. Up to release 1.4 the equalizer read ``markers < 4`` alone, so with three markers
held it could take markers in two consecutive cycles and let a fifth one in. ``marker_space``
(``markers < 4``) stays the room for the marker in ``packet_end``, and the assertion
``marker_room`` checks it unchanged.

The count costs a cycle in one case only. With three markers held and one in ``packet_end``, the
equalizer used to take the next marker in that cycle. If no marker is popped in the same cycle,
that take was the fifth marker. If one is popped in the same cycle, the take was legal, and it now
comes a cycle later, since a pop frees its room only from the next cycle. The take rule of the
interface chapter (section Tone timing) already counted a marker taken in the cycle before, so
no rule there changes because of it.

The tone port pops an end marker only when no end marker was popped in the three cycles before
(``marker_wait``, a two-bit down counter on ``clk``). A report takes four cycles on a free status
stream, its header and its data word, and the command handler's report queue holds four. With
the room counted correctly, a legacy packet of 636 samples, which ends with its symbol 3 window,
followed by five one-sample packets one slot apart let six markers be popped in six consecutive
cycles, and the queue lost one report with ``sts_ready`` held at 1. With the pops four cycles
apart, reports arrive no faster than a free stream sends them, and at most one waits in the
queue. This moves every marker pop that came within three cycles of the one before, and the
reports, tones, BIST acceptance, equalizer takes and ``hold`` that follow it. The rule is in the
interface chapter's Tone port section.

Reports can still be lost while the status stream carries responses, since responses and reports
take turns. With a one-register READ of STATUS always waiting, reports leave every 8 cycles, so a
burst of markers loses reports (three of a legacy packet of 1120 samples followed by twelve
one-sample packets a slot apart). Two remedies were built and rejected. Holding a marker until
its report has room lets abort markers, which enter the FFT engine's queue of 16 entries whatever
``hold`` is, pile up past that queue when packets end faster than a polled stream reports them.
Granting a response only while fewer than two reports are queued lets a run of short packets on a
throttled stream hold off every response, RESTART included, for as long as the packets keep
coming. The interface chapter instead gives a rule for the controller under which no report is
lost (section Reading status during packet traffic). A report lost beyond it is counted in
``STATUS.lost_reports``.

A soft restart clears ``markers``, the descriptors and ``marker_wait``, and the equalizer clears
``packet_end``. A restart in the cycle after a take therefore removes the taken marker with the
others, and the equalizer takes nothing in a restart cycle. ``rst_n`` clears the same registers
at once. End and abort markers are one kind of descriptor, counted and spaced alike whatever their
code.

Clock gating
------------

Seven bank gates (``rxfe_clock_gate``, driven from ``clk``) stop the clock of registers that keep
their value in most cycles. ``test_enable``, which the top ties to ``scan_en``, opens them all for
scan shift. Five are class A: the enable covers every cycle in which a register of the bank can
change, so the registers take the same value in every cycle as they would on ``clk``. The two
banks at the macro's inputs are class B: they load only in the cycle before a request, and keep
their last value where no request follows, which nothing reads.

.. list-table::
   :header-rows: 1
   :widths: 18 30 7 35 10

   * - Gate
     - Registers
     - Flops
     - Enable
     - Class
   * - ``u_gate_control``
     - ``write_slot``, ``slot_open``, ``descriptor_write``, ``descriptor_read``, ``markers``,
       ``slots_used``, ``read_slot``, ``sending``, ``discarding``, ``wide``, ``read_tone``
     - 28
     - ``rst_n`` low, ``restart``, ``symbol_begin``, ``symbol_end``, ``packet_end``, a descriptor
       that can start, ``discarding``, the last transfer of a symbol, or ``read_issue``
     - A
   * - ``u_gate_descriptor``
     - ``descriptor``
     - 40
     - ``descriptor_push``
     - A
   * - ``u_gate_address``
     - ``ram_addr``
     - 8
     - ``tone_write`` or ``read_issue``
     - B
   * - ``u_gate_write_data``
     - ``ram_wdata``
     - 32
     - ``tone_write``
     - B
   * - ``u_gate_fifo``
     - ``fifo``
     - 128
     - ``fifo_push``
     - A
   * - ``u_gate_tone``
     - ``tone_i``, ``tone_q``, ``tone_index``, ``tone_last``
     - 39
     - ``rst_n`` low, or ``load``
     - A
   * - ``u_gate_report``
     - ``stall_count``, ``cut``, ``delivered``, ``report_valid``, ``report_code``, ``report_ht``
     - 34
     - ``rst_n`` low, ``restart``, ``pop_marker``, ``report_valid``, a stall seen at the port, the
       count passing ``STALL_LIMIT`` while ``cut`` is 0, or the last transfer of a symbol
     - A

The macro is the only reader of the class B banks. It reads ``ram_addr`` in a cycle with
``ram_req`` and ``ram_wdata`` in a cycle with ``ram_req`` and ``ram_we``, and both flops are set
from the same conditions in the cycle before (``tone_write`` or ``read_issue``, and
``tone_write``). The assertions ``address_loaded`` and ``write_data_loaded`` check it.

No enable reads ``tone_ready``. The accounting sees stalls through the registered copies, and
the tone registers load with ``load``, which depends on ``tone_valid`` and the buffer fill only.
The gates in front of reset registers are also open while ``rst_n`` is low. The asynchronous
reset needs no edge in silicon, but a two-state simulation that starts with ``rst_n`` already low
never sees it fall, and then only a clock edge clears a bank. The remaining 19 flops (the read
pipeline, the macro requests, the buffer pointers, ``tone_valid``, ``first_tone``, the port
copies and ``marker_wait``) stay on ``clk``.

Assertions
----------

``slot_reserve``, ``tone_in_slot``, ``descriptor_space``, ``marker_room`` and ``prefetch_room``
fail on any reorder overflow. ``port_hold`` fails if a stalled tone changes. ``address_loaded``
and ``write_data_loaded`` fail if the macro takes an address or write data that were not loaded
for its request.

Results
-------

The back-end bench (``tests/unit/back/run.py back``) checks every tone, index and
``tone_last`` against the model under always-ready, random ``tone_ready`` (up to the allowance),
one 1920-cycle stall per packet, two 960-cycle stalls, and a 1960-cycle stall that must cut the
packet. A copy of the unit in which the port uses the registered ``tone_ready`` fails the random
run, and one with the limit off by one fails the cut run.

A second copy of the unit runs beside it with ``test_enable`` at 1, so with every gate open. The
bench compares every output of the two in every cycle, ``ram_addr`` only with ``ram_req`` and
``ram_wdata`` only with a write. The faults that the runner injects include five bank gate faults,
each of which must fail its run: an address gate without ``read_issue`` (``address_loaded``
fires), a control gate without ``read_issue``, an accounting gate without ``restart`` or without
the stalls, and a prefetch gate one cycle early.

In every run the bench follows the end markers at the ports by the rules of the interface chapter
(section Tone timing). It counts the markers held from ``packet_end`` and ``report_valid`` and
fails when a fifth is held. In every idle cycle of the equalizer with an end marker at its head it
checks the take against the room rule in both directions, which includes the marker taken in the
cycle before. Report pops must be at least 4 cycles apart, and a marker directly behind another
must be popped 4 cycles after it, or in the cycle after it arrived if that is later.

The marker run (``markers``) has a vector set of its own. A legacy packet is followed by five abort
markers and an HT packet by four, so the equalizer takes four markers in consecutive cycles while
the packet's last symbol is still in the unit and then finds three held and one taken in the cycle
before. In three more groups a packet is followed by one with an estimate and no symbol and by four
abort markers. The bench holds the first packet's last tone until that estimate has ended and
releases it one cycle later in each group, so that the first pop falls one cycle before, in and one
cycle after the cycle in which the burst first finds three held and one taken. The run fails unless
it reaches four held markers, at least two refusals with three held and one taken, and refusals both
with and without a pop in the same cycle. In ``make unit-back`` it reports 29 markers taken, 13 of
them in the cycle after another, 8 refusals with three held and one taken (1 with a pop in the same
cycle) and 24 pops timed behind a marker.

The runner injects six faults for these checks, and each must fail the marker run with its own
message. The two that overfill the unit run past the assertions, so that the bench's count is seen
as well as ``marker_room``.

.. list-table:: End-marker faults
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Message
   * - ``marker_free`` without the ``packet_end`` term (the rule up to release 1.4)
     - 5 end markers held in the reorder unit, 4 at most
   * - ``marker_free`` also freed by a pop in the same cycle
     - end marker taken with 3 held and 1 taken in the cycle before
   * - ``marker_free`` one short (below 3)
     - end marker left at the equalizer
   * - Equalizer takes end markers without room
     - end marker taken with 4 held
   * - ``marker_wait`` loaded with 2, pops 3 cycles apart
     - end markers popped 3 cycles apart
   * - ``marker_wait`` held in the report cycle, pops 5 cycles apart
     - end marker popped in cycle N, 5 cycles after the marker before it

Release 1.4's ``rxfe_reorder`` and ``rxfe_equalizer``, built into a copy of the bench that connects
the old ``marker_space`` output, fail the new checks.

.. list-table:: Back-end bench on release 1.4 and on this release
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Release 1.4
     - This release
   * - ``markers``
     - end marker taken with 3 held and 1 taken in the cycle before (cycle 3769), then
       ``marker_room`` fires. Past the assertions 5 markers are held from cycle 3771.
     - pass
   * - ``ready``, ``random``, ``burst``, ``split``, ``over``
     - end markers popped 1 cycle apart
     - pass
   * - ``restart``, ``readback``
     - pass
     - pass

``make unit-back`` on this release gives 73 passed and 0 failed (4 lint checks, 13 runs and 56
fault checks) in 4 minutes 40 seconds on 8 cores, starting from an empty build folder (run
marker-room-01).
