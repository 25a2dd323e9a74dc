Command handler
===============

``rxfe_cmd`` takes command packets from the controller, keeps the configuration registers,
answers on the status stream and sends the packet and BIST reports. It runs on the free-running
clock and is not cleared by the soft restart. The protocol and the register map are given in the
Interface chapter (sections Command stream, Status stream and Registers). This note describes how
the handler is built and the choices that the Interface chapter leaves open.

Command input
-------------

``cmd_valid`` and ``cmd_data`` are captured in boundary flops every cycle. A second flop keeps the
value that ``cmd_ready`` had at the pins, so a word that moved at an edge is known one cycle later
and is pushed into a two-entry skid buffer. ``cmd_ready`` is a flop. It is set only when the
buffer can still take every word that may already be in flight:

.. code-block:: text

   cmd_ready(next) = (fill(next) == 0) or (fill(next) == 1 and cmd_ready == 0)

Because the pins and the ready flop each add a cycle, the stream moves at most two words in three
cycles. That is ample for configuration traffic. The header is decoded from the buffer head one
cycle after it was captured, so no logic sits between a command pin and its flop, and the
``cmd_ready`` flop drives its pin directly.

Execution
---------

The handler runs one command at a time.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Action
   * - HEAD
     - Pops the header and registers opcode, count and address.
   * - DISPATCH
     - Checks the count and the address range, chooses the response code and the next state.
   * - WRITE_DATA
     - Pops one data word a cycle and writes it to address + i. A word for an unknown or
       read-only register is dropped and marks the ACK BAD_ADDRESS.
   * - DISCARD
     - Pops and drops the data words of an unknown opcode.
   * - RESTART
     - Holds ``restart`` high for exactly 8 cycles.
   * - RESPOND
     - Waits for the status stream and sends the header.
   * - READ_DATA
     - Sends one register a word, unknown addresses as 0.
   * - STORE_DATA
     - Reads the channel store one word at a time through the equalizer's readback port.

The handler returns to HEAD, and takes the next command, once the last word of its response has
been written into the pending status register. For a READ the code comes from the address range
(known registers are 0x00 to 0x08 and 0x10 to 0x0F + 2 * IQ_TAPS), because the header goes out
before the data. Addresses are counted in 17 bits, so neither a WRITE nor a READ near 0xFFFF
wraps to the ID.

Channel store readback
----------------------

``rb_req`` and ``rb_addr`` are flops. The handler raises ``rb_req`` only when the pending status
register is free, holds it until ``rb_valid``, drops it at the next edge and writes ``rb_rdata``
straight into the pending register. Each word therefore costs at least three cycles plus the
equalizer's wait. ``readback_busy`` is high from the DISPATCH cycle of an accepted READ_STORE
until its last word is queued, and the BIST is not accepted while it is high.

Status output
-------------

Two registers form the status output. The pending register holds the next word and a tag bit.
The output register drives ``sts_valid``, ``sts_data`` and ``sts_last`` and keeps the tag of the
word it loaded. The output register loads whenever ``sts_ready`` is 1 or ``sts_valid`` is 0, and
``sts_valid`` is set when the pending tag differs from the output tag. ``sts_data`` and ``sts_last``
load only with such a fresh word, so they keep their reset value of 0 until the first status word.
The pending register is free when the two tags are equal. In this way ``sts_ready`` drives only the load enables of the output
register, as the port budget requires, and the stream moves at most one word every two cycles.

One packet owns the pending register from its header to its last word. When a response and a
report wait together, they take turns, so neither can hold off the other for more than one packet.

Reports
-------

Packet reports from the reorder unit, BIST_BUSY reports from the delay line and the BIST report
can arrive in the same cycle. They enter a four-entry queue in that order (BIST, packet,
BIST_BUSY). A report that finds no free entry is lost and ``STATUS.lost_reports`` counts it, up to
three in one cycle, saturating at 255. A report sent into the status stream has left the queue, so
with the stream stalled five reports are held (one in the output registers and four queued).

``CONTROL.reports`` is applied when a report arrives. A report that arrives while it is 0 is
dropped without being counted as lost, and reports already queued are still sent.

``PACKETS`` counts at the report strobes, whatever ``CONTROL.reports`` is. BIST_BUSY reports count
in the upper half with the other non-COMPLETE codes. ``STATUS`` bit 3 follows the rule of the
interface chapter, table Live values.

Configuration snapshot
----------------------

The held copy of ``CONTROL.format`` loads on ``snapshot``, which is the data path's ``dp_first``
strobe. In the strobe cycle itself ``format`` passes the live value, and between strobes it shows
the held copy, so a write never reaches a packet that is already in the data path.

The ``LMS`` fields leave the handler live. The image-rejection filter copies them at its first
sample, which is the ``snapshot`` cycle, and reads them in no other cycle, so that copy keeps the
packet's settings. A held copy in the handler would never be seen. If the filter ever reads these
fields after its first sample, the handler needs the held copy again.

Clock gating
------------

Seven bank gates (``rxfe_clock_gate``, driven from ``clk``) stop the clock of registers that
keep their value between commands and reports. Each enable covers every cycle in which a
register of its bank can change, so every register takes the same value in every cycle as it
would on ``clk``. The enables come from flops of the handler and from the report strobes.
``test_enable``, which the top ties to ``scan_en``, opens them all for scan shift.

.. list-table::
   :header-rows: 1
   :widths: 18 36 7 39

   * - Gate
     - Registers
     - Flops
     - Enable
   * - ``u_gate_buffer``
     - ``head_word``, ``tail_word``
     - 64
     - A push or a pop of the skid buffer
   * - ``u_gate_command``
     - ``state``, ``opcode``, ``op_write``, ``op_read``, ``op_restart``, ``op_known``, ``address``,
       ``work_address``, ``remaining``, ``code``, ``words``, ``bad_address``, ``restart``,
       ``restart_count``, ``readback_busy``, ``rb_req``, ``rb_addr``
     - 69
     - ``rst_n`` low, a word at the buffer head, or any state but HEAD
   * - ``u_gate_config``
     - ``control_reports``, ``control_format``, ``live_mode``, ``live_train_shift``,
       ``live_track_shift``, ``live_train_len``
     - 25
     - ``rst_n`` low, or WRITE_DATA with a word at the buffer head
   * - ``u_gate_count``
     - ``complete_packets``, ``other_packets``, ``last_ht``
     - 33
     - ``rst_n`` low, ``report_valid`` or ``bist_busy_report``
   * - ``u_gate_queue``
     - ``queue``, ``queue_fill``, ``lost_reports``
     - 95
     - ``rst_n`` low, an arriving report that ``CONTROL.reports`` takes, or a pop of the queue
   * - ``u_gate_pend``
     - ``pend_data``, ``pend_last``
     - 33
     - ``pend_write``
   * - ``u_gate_status``
     - ``sts_data``, ``sts_last``
     - 33
     - ``rst_n`` low, or a word in the pending register

``sts_valid`` and the output tag stay on ``clk`` with their ``sts_ready`` load enable. The data
half of the output register loads only with a pending word, so its gate needs no ``sts_ready``,
which arrives too late at the pin for an enable path. The boundary flops of the command pins stay
on ``clk`` too, because the only exact enable for them would be ``cmd_valid`` itself, and so do
the buffer fill, ``cmd_ready``, the snapshot copy, the status owner and the tags (46 flops in
all).

The gates in front of reset registers are also open while ``rst_n`` is low. The asynchronous
reset needs no edge in silicon, but a two-state simulation that starts with ``rst_n`` already
low never sees it fall, and then only a clock edge clears a bank, for example ``CONTROL`` and
``LMS`` to their reset values.

Decisions
---------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Behaviour
   * - Count of a RESTART
     - Ignored. No data words follow and the ACK has code OK.
   * - Several errors in one READ_STORE
     - BAD_COUNT first, then BIST_BUSY, then INVALID.
   * - WRITE with count 0
     - ACK with BAD_COUNT. The next word is taken as a header.
   * - Unknown opcode
     - BAD_OPCODE whatever the count, a header alone sent after the count words have been
       discarded.
   * - Reset value of ``LMS``
     - The ``LMS_RESET`` parameter of ``rxfe_cmd``.

Verification
------------

The unit testbench ``tests/unit/ctl/tb_cmd.sv`` drives every opcode and every response code, the
register map, stalls and losses in the report queue, the soft restart, the snapshot, a reset in
mid-traffic and 600 random commands against random ``cmd_valid`` and ``sts_ready`` patterns. Its
checker parses every status packet at the pins, compares responses word by word with a register
model, and matches reports in order while it counts those lost. Assertions in the RTL check the
valid/ready rules of both streams, the skid buffer, the readback handshake and that status packets
are never interleaved. The report test turns the reports on first and strobes a BIST report
together with packet reports whose symbol counts are FFFF and 0000. The test of ``aborts_lost``
counts one to three aborts with the reports on and off, in the cycle of a packet report, a
BIST_BUSY and a report lost at the full queue, and until ``lost_reports`` stays at 255. It also
moves one abort around the write of a STATUS word and of a PACKETS word: the word includes it when
it is written two cycles after the count cycle or later, and not one cycle after. Run it with
``tests/unit/ctl/run.sh tb_cmd``, and lint the unit with ``tests/unit/ctl/lint.sh``. Without
arguments, the script also builds each fault of its list into a copy of the RTL, and each must
fail its bench with its own message. Four faults concern ``aborts_lost``: ``lost_reports`` that
ignores it, ``lost_reports`` that counts it with the reports off, ``PACKETS[31:16]`` that ignores
it, and ``lost_reports`` that wraps instead of saturating. A count made a cycle late needs edits
in three places, which the list cannot hold. A copy of the handler with that fault fails the
timing test at both words, but no run repeats it.

In a four-state run the bench also checks that no output of the handler is unknown after reset.
Verilator starts every flop from a random value instead (``--x-initial unique``), so that run
checks that the reset clears them. The bench starts the reset synchronizer low, so that ``rst_n``
never falls at power-up and only a clock edge can clear a flop, which a gated bank sees only if
its gate opens during reset.

A second copy of the handler runs beside it with ``test_enable`` at 1, so with every gate open,
and the bench compares every output of the two in every cycle. A gate whose enable misses a
cycle in which its bank changes shows there. Enables without the queue pop, without
``bist_busy_report``, without the states after HEAD, without the buffer pop, on ``pend_write``
for the output word, and without the reset term of the configuration or output word were each
seen to fail this way.
