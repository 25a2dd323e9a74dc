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
burst of markers loses its eighth report (a legacy packet of 1120 samples followed by twelve
one-sample packets a slot apart), and with header-only responses its eleventh. Holding a marker
until its report has room was tried and rejected: abort markers enter the FFT engine's queue of
16 entries whatever ``hold`` is, so when packets end faster than a polled stream reports them the
markers would pile up past the queue instead of costing a counted report.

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
