Memory BIST
===========

``rxfe_mbist`` tests the five SRAM macros through their BIST ports at the core clock. All five are
tested at once: one march walks the 512 addresses of the delay line, and the 256-word macros
take part for addresses 0 to 255 and rest for the upper half. Reads of every macro are compared
with the expected word two cycles later, when the read data leaves the wrapper's read register,
and a mismatch sets that macro's fail bit for the run.

Algorithm
---------

The march is March C- on a solid background (0x00000000 and 0xFFFFFFFF) followed by one
checkerboard pass. The checkerboard word is 0x55555555 at even addresses and 0xAAAAAAAA at odd
ones, and ~C is its complement. The order of the physical rows and columns is not used, so the
checkerboard alternates by word address and by bit.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - Element
     - Order
     - Operations on each address
     - Cycles
   * - M0
     - up
     - write 0
     - 512
   * - M1
     - up
     - read 0, write 1
     - 1024
   * - M2
     - up
     - read 1, write 0
     - 1024
   * - M3
     - down
     - read 0, write 1
     - 1024
   * - M4
     - down
     - read 1, write 0
     - 1024
   * - M5
     - up
     - read 0
     - 512
   * - M6
     - up
     - write C
     - 512
   * - M7
     - up
     - read C, write ~C
     - 1024
   * - M8
     - up
     - read ~C
     - 512

Each operation takes one cycle, so the march takes 14 x 512 = 7168 cycles. On the two-port FFT
banks reads use port A and writes port B, and a read and the write that follows it at the same
address fall in different cycles, so the two ports never meet on one address.

Run
---

A rising edge of ``bist_start`` is found on the boundary flop and the flop behind it. It is
accepted when ``idle`` is 1 (no packet open and every data-path unit idle), no READ_STORE is in
progress and no run is under way. The boundary flop has no reset and samples the pin in reset
too, and the flop behind it resets to 1, so a level held high across a reset is no edge, while
a pin low in the last reset cycle and high in the first cycle after it is one.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Cycle
     - Event
   * - acceptance
     - ``bist_running`` and ``bist_block`` rise combinationally with the acceptance, so an
       ``smp_start`` or a READ_STORE decided in the same cycle loses to the BIST.
   * - acceptance + 1
     - ``bist_en`` is 1, ``bist_done`` and ``bist_fail`` are 0, ``invalidate`` pulses.
   * - + 1 and + 2
     - The wrappers hold every enable low while the macros' BIST enable changes.
   * - + 3 to + 7170
     - The march, one operation a cycle.
   * - last read + 1
     - ``bist_en`` falls.
   * - last read + 4
     - ``bist_block`` and ``bist_running`` fall, ``bist_done`` rises, ``bist_fail`` is loaded
       and ``bist_report`` pulses.

``bist_block`` therefore falls two cycles after the macros' own BIST enable has fallen. From a
rising edge at the pin to ``bist_done`` the run takes 7175 cycles (``tb_mbist``, Verilator 5.046),
about 60 us at 120 MHz.

Ports
-----

The controller drives one set of BIST signals for all five wrappers (``bist_en``, ``bist_we``,
``bist_addr``, ``bist_wdata``) and one request per macro port, already masked to the lower 256
addresses for the small macros.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Port
     - Direction
     - Use
   * - ``bist_start``
     - in
     - Pin, registered inside
   * - ``idle``, ``readback_busy``
     - in
     - Acceptance conditions
   * - ``bist_done``, ``bist_fail[4:0]``
     - out
     - Pins, from flops
   * - ``bist_running``, ``bist_block``
     - out
     - ``STATUS.bist`` and the ``smp_start`` block of the delay line
   * - ``bist_report``, ``invalidate``
     - out
     - Strobes to the command handler and to the equalizer
   * - ``delay_bist_req``, ``chan_bist_req``, ``reorder_bist_req``
     - out
     - Single-port requests
   * - ``bank0_bist_read``, ``bank0_bist_write``, ``bank1_bist_read``, ``bank1_bist_write``
     - out
     - Port A reads and port B writes of the FFT banks
   * - ``*_rdata``
     - in
     - Registered read data of each wrapper, shared with the function

Clock gating
------------

The sequence registers (``state``, ``wait_count``, ``bist_en``, ``element``, ``address``,
``second``, ``bist_done``, ``bist_fail``, ``bist_report`` and ``invalidate``, 27 flops) run on
the clock gate ``u_gate_sequence``, driven from ``clk``. Its enable is ``running``, a rising edge
of ``bist_start`` (which every accepted start needs), ``bist_report`` or ``invalidate`` (which
the next edge clears), or ``rst_n`` low. Outside a run none of these registers can change in any
other cycle, so each takes the same value as it would on ``clk``, and between runs the gate
stays shut. The gate is open while ``rst_n`` is low so that a two-state simulation, in which a
reset that starts low never falls, still clears the sequence at an edge. ``test_enable``, which
the top ties to ``scan_en``, opens it for scan shift. The pin flops, the read-check pipeline and
the fail collector (15 flops) stay on ``clk``.

Verification
------------

``tests/unit/ctl/tb_mbist.sv`` connects the controller to the five wrappers and the PDK's macro
models. It writes and reads every wrapper on its functional side (two-cycle read latency), runs a
passing BIST, checks that a busy data path, a READ_STORE in progress, a held level and a second
edge during a run start nothing, and then runs the BIST with a stuck-at cell in each macro in turn.
The bench forces the cell by rewriting one bit of the model's array after every clock edge. Each
of these runs sets exactly the fail bit of the faulty macro. A reset in mid-run stops the BIST at
once, and the next run passes. A sequence gate whose enable lacks the rising edge of
``bist_start`` starts no run, so the bench never reaches its pass line, and one without
``bist_report`` and ``invalidate`` holds the report strobe, which the bench counts. Run it with
``tests/unit/ctl/run.sh tb_mbist``.
