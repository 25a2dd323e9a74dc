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
count. The unit runs on ``clk``.

Assertions
----------

``slot_reserve``, ``tone_in_slot``, ``descriptor_space``, ``marker_room`` and ``prefetch_room``
fail on any reorder overflow. ``port_hold`` fails if a stalled tone changes.

Results
-------

The back-end bench (``tests/unit/back/run.py back``) checks every tone, index and
``tone_last`` against the model under always-ready, random ``tone_ready`` (up to the allowance),
one 1920-cycle stall per packet, two 960-cycle stalls, and a 1960-cycle stall that must cut the
packet. A copy of the unit in which the port uses the registered ``tone_ready`` fails the random
run, and one with the limit off by one fails the cut run.
