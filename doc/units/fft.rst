FFT engine
==========

``rxfe_fft`` collects the derotator's samples into 64-point windows, transforms each window in
place and hands the results to the equalizer in window order. It also runs the inverse and
forward transforms that the equalizer asks for while it smooths a channel estimate. The
arithmetic is the one given in the specification, chapter Numerics, section FFT, and the unit is
bit-exact against the model's ``transform``.

Sets and banks
--------------

The two 256x32 banks hold eight sets of 64 points. Point ``a`` of set ``s`` lives in bank
``parity(a)`` at row ``{s, a[5:1]}``. The two points of every butterfly differ in one address
bit, so they always sit in different banks, and one butterfly reads one word from each bank on
port A and writes one word to each bank on port B in the same cycle.

A set moves through these states:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Meaning
   * - free
     - Held by nobody.
   * - reserved
     - Taken from the free sets ahead of time, so that the next window can start at once.
   * - filling
     - Receives the samples of the current window, sample ``j`` at point ``bitrev6(j)``.
   * - queued
     - Window complete, waiting for the engine.
   * - ready
     - Transformed, at the head of the queue or behind other ready sets.
   * - equalizer
     - Taken by the equalizer, which reads it, may transform it again and releases it.

The queue of complete windows and end markers has 16 entries of 5 bits: {end, started, set or end
code}. The window tag of a set (LTF1, LTF2 or symbol) is kept beside the set, one register of 3
bits for each of the eight sets, written when its window is queued. A set is queued once until the
equalizer releases it, so its tag cannot change while its entry waits. End codes are 0 to 3.

The windows are found by counting samples from ``in_first`` (d = 0): LTF1 starts at d = 28, LTF2
directly after it at d = 92, and symbol ``m`` at d = 172 + 80m. ``in_index`` is only checked by
assertions (d = 0 on ``in_first``, d mod 16 = 12 at every window start). An end marker that
arrives during a window frees the set of the partial window and discards it.

Butterfly pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - c0
     - Choose the access for this cycle (input write, equalizer access or butterfly) and load the
       port A registers.
   * - c1
     - Port A request at both banks.
   * - c3
     - Read data valid. Pick ``a`` and ``b`` by the bank of ``a``, look up the twiddle.
   * - c4
     - Four 16x18 products from registered operands.
   * - c5
     - Sum of the products, split into the high part (bits 34:16) and a flag for a nonzero low
       part.
   * - c6
     - ``a + p`` and ``a - p`` with the rounding constant, saturate to 16 bits, load the port B
       registers.
   * - c7
     - Port B write of both results.

A butterfly is therefore written 7 cycles after it was issued. Each stage of the pipeline holds
either a butterfly or an external write, never both, because an external access takes the cycle
from the butterfly. One 9-bit field per stage carries {pass, butterfly} for the one and {bank, row}
for the other. The swap and the twiddle index are decoded from it again at c3, and the two rows and
the swap at c6. The read-after-write assertion decodes the rows of a pending butterfly with its own
copy of the mapping, so that a fault in the pipeline's decode shows. Both banks always take the same
set, so the set bits of the port A addresses and of the port B addresses are each one register.

The rounding stage adds only 20
bits because the low 16 bits of ``a * 2^16 + p`` come from ``p`` alone: ``rnd(a * 2^16 + p, 17)``
equals ``(a + (p >> 16) + 1) >> 1``, and the negative branch uses ``-(p >> 16) - nz`` with
``nz`` set when the low half of ``p`` is nonzero.

The 32 butterflies of a pass are issued in the model's order (block by block, ``j`` inside the
block), and the next pass follows without a gap. Butterfly ``i`` of pass ``p+1`` depends on
butterflies of pass ``p`` up to ``i + 16``, so its read comes at least 9 cycles after the write
it needs has landed. A cycle taken by another access only moves reads later. After the last
butterfly of pass 5 the engine waits for its write (7 cycles) and then reports the set as
transformed.

Bank access
-----------

Every cycle belongs to one of three users, in this order:

1. The input write of a window sample. It is registered when the sample arrives and written in
   the next cycle, or one cycle later if the equalizer writes in that cycle.
2. The equalizer access. It is always taken in the cycle it is presented. The equalizer never
   writes in two consecutive cycles, so an input write waits at most one cycle.
3. The butterfly, which is issued only in a cycle that neither of the others uses.

An input write and an equalizer read may share a cycle. Writes from the input and the equalizer
travel down the butterfly pipeline in the slot that the butterfly left empty and reach port B
exactly when that slot does, so they never meet a butterfly write. Reads take port A at once and
return their data 3 cycles after the request reaches the engine.

Before a transform starts, the engine waits until no input or equalizer write to that set is
still in the pipeline.

Hold
----

``hold`` asks ``rxfe_delay`` to read no data-path sample in the slot. It is raised when the next
window start is at most ``HOLD_LEAD`` (10) samples away and no reserved set exists, so that a
window never starts without a set. Up to 8 samples may already be in flight through the filter
and the derotator when ``hold`` rises, and all of them are taken. ``hold`` is also raised when
the queue holds 12 entries or 7 packets are open between the engine and the equalizer, neither
of which happens in normal traffic. The back-end bench never saw ``hold`` with stalls within the
allowance (see the budget chapter).

Transforms run in this order: an equalizer request first, then the oldest queued window. After an
inverse transform requested by the equalizer the engine starts no queued window until the
equalizer's forward request arrives, because the forward transform follows within about 170
cycles and waiting behind a whole window transform would delay the smoothing.

Room for end markers
--------------------

Up to release 1.6 the delay line sent end and abort markers whatever ``hold`` was, so a run of
one-sample packets one a slot behind a packet that still waited at the equalizer pushed a 17th
entry onto the queue (design review row K5, run queue-overflow-01). The remedy has to meet three
conditions. No sequence at the ports may leave the state undefined, so no push may find the queue
full and no count may saturate without an outcome that a status field counts. The largest backlog
of end markers, and with it the controller's polling rule, must be derived again and stay a rule
that controller software can keep. Every packet must be accounted for, by its report or by a
status field.

Two remedies were weighed. Both stop markers at the source while the queue is too full for
them, because the data path is the only place where a marker can wait without a queue entry.

- Held markers. ``marker_hold`` is raised while the queue holds 11 or more entries, and the delay
  line sends no end or abort marker while it is 1. Aborted packets keep collecting in the delay
  line's two 10-bit abort counts. Each packet keeps its own report.
- Merged markers. Abort markers held while the queue is full are merged into one marker that
  carries their count and gives one report with that count. This needs a count field in the
  marker, in every stage from the data path to the reorder unit, in the queue entry and in the
  packet report, and ``PACKETS`` must add the count.

The limit of 11 follows from the data path's timing. A read or marker decided in phase-2 cycle r
pushes at most one queue entry, a marker in r + 32 and a window in r + 32 or r + 33. The decisions
of the five slots before r push theirs before that, and those of earlier slots were pushed before
r. A marker sent with at most 10 entries therefore finds at most 15. A window's last sample is
read with at most 11 entries (``hold`` at 12), and no read of the five slots before it completes
a window or follows a marker, so it finds at most 11. No queue entry is ever refused.

With held markers the backlog waiting for reports grows with the run of one-sample packets and
with the time ``tone_ready`` stays at 0, but it waits in the delay line's counts, and those
markers reach the engine at most one a slot. A marker is decided only with at most 10 entries
queued and is pushed 32 cycles later, so the queue and the markers on their way hold at most 16,
and the reorder unit 4 more. The worst case for the status port is not the fullest queue. With 16
queued at the first pop p0 the hold keeps the markers behind back until the equalizer's takes
have brought the queue to 10, and the pops stay 4 cycles apart for only 29 to 32 pops. The longest
run comes from markers that were never held: 4 in the reorder unit, 11 queued and 5 on their way
at p0, with the next decided in p0 + 2. The pops then stay 4 cycles apart for 42 pops, against 58
in release 1.6, and the controller's gap between a response and the next command header falls
from 68 to 44 cycles (interface chapter, section Reading status during packet traffic, from
``python3 -m model.status_rule``).

Merged markers give the same figures. They need the same hold at 11 to keep the queue bound, and
with a one-sample packet due every slot each decision the hold allows still sends one marker, so
the reports arrive in the same cycles. The model's ``--markers merged`` works that case.

Held markers were chosen. They keep one report per packet, need no change to the report format
or to ``PACKETS``, and touch only the delay line, the engine and the command handler. Merging
would shorten no stretch on the status port, so it buys nothing that the controller needs.

The abort counts saturate at 1023, and the aborts of one take are counted in turn. An aborted
packet that finds its count at 1023 is lost. The delay line signals it on ``aborts_lost``, and
the command handler counts it in ``PACKETS[31:16]`` and, while ``CONTROL.reports`` is 1, in
``STATUS.lost_reports``. A count grows by up to three aborts a slot while markers are held or
the packet ahead is still being read, so it can reach 1023 after about 1,500 cycles of held
markers. The assertion ``aborts_fit`` now checks that a count never wraps and that an abort is
lost only at the limit. The assertion ``queue_space`` is unchanged. A RESTART or ``rst_n`` clears
the counts, and the held packets get no report and no count, as every packet in the block at a
restart. The controller takes ``PACKETS`` again after the RESTART's ACK.

Held markers also keep a waiting packet waiting for as long as they are held, while the delay line
goes on storing the packets behind it. A second packet could then reach its sample 329 and join
while the first still waits, which the data path cannot hold. Such a packet is aborted at that
take, whose sample is not written, in the same way as when the line is full.

Interface to the equalizer
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Signal
     - Dir
     - Meaning
   * - ``packet_start``
     - out
     - Strobe, one cycle after ``in_first`` was taken. The equalizer records ``format`` then.
   * - ``set_valid``, ``set_id[2:0]``, ``set_tag[2:0]``, ``set_end``, ``set_started``
     - out
     - Head of the queue. ``set_tag``: 0 LTF1, 1 LTF2, 2 to 6 symbol 0 to 4, 7 symbol 5 or
       later. For an end marker (``set_end``) ``set_id`` holds the end code and ``set_started``
       says whether the packet had a data path.
   * - ``set_take``
     - in
     - Pops the head in the same cycle.
   * - ``release_valid``, ``release_set[2:0]``
     - in
     - Returns a set that the equalizer holds.
   * - ``transform_req``, ``transform_set[2:0]``, ``transform_inverse``
     - in
     - Strobe. Transform a set that the equalizer holds. An inverse request must be followed by a
       forward one.
   * - ``transform_done``
     - out
     - Strobe when the requested transform has been written.
   * - ``access_req``, ``access_write``, ``access_set[2:0]``, ``access_point[5:0]``,
       ``access_wdata[31:0]``
     - in
     - One point access, always taken in the cycle presented. No writes in consecutive cycles.
   * - ``access_rvalid``, ``access_rdata[31:0]``
     - out
     - Read data, 3 cycles after the access.

Bank ports are named ``bank0_a_req`` to ``bank1_b_wdata`` after the wrapper's port A and port B.

Clock gating and reset
----------------------

The window tracker, set state, transform control, stage valid bits and the pipeline registers
that are not listed below run on ``gclk``. The bank port registers run on ``clk``; their inputs
are zero whenever the gated state is idle. ``clock_enable`` is high while any set is held, the
queue or pipeline holds work, a packet is open, and in every cycle with an input strobe or an
equalizer request. A soft restart frees all sets, empties the queue and clears the pipeline.

Eight register banks have a clock gate of their own, an ``rxfe_clock_gate`` named
``u_gate_<bank>`` whose output is ``<bank>_gclk``. Each gate is clocked by ``clk``, not by
``gclk``, and its enable is the bank's condition ANDed with ``clock_enable``. This behaves exactly
as a gate on ``gclk`` would, while the clock tree stays one gate deep. The input ``test_enable``
(``scan_en`` at the top) opens every bank gate during scan shift.

.. list-table::
   :header-rows: 1
   :widths: 18 34 16 8 24

   * - Gate
     - Registers (flops)
     - Enable
     - Class
     - Read under
   * - ``u_gate_queue``
     - ``queue``, ``set_tags`` (104)
     - ``push_set || push_end``
     - A
     - 
   * - ``u_gate_input``
     - ``iw_bank``, ``iw_row``, ``iw_data``, ``iw_tag`` (44)
     - ``window_sample``
     - A
     - 
   * - ``u_gate_ext_data1``
     - ``stage_ext_data1`` (32)
     - ``ext_write``
     - B
     - ``stage_ext[1]``
   * - ``u_gate_ext_data2``
     - ``stage_ext_data2`` (32)
     - ``stage_ext[1]``
     - B
     - ``stage_ext[2]``
   * - ``u_gate_ext_data3``
     - ``stage_ext_data3`` (32)
     - ``stage_ext[2]``
     - B
     - ``stage_ext[3]``
   * - ``u_gate_operands``
     - ``operand_br``, ``operand_bi``, ``operand_cr``, ``operand_ci`` (68)
     - ``stage_bf[3]``
     - B
     - ``stage_bf[4]``
   * - ``u_gate_products``
     - ``product_rr``, ``product_ii``, ``product_ri``, ``product_ir`` (136)
     - ``stage_bf[4]``
     - B
     - ``stage_bf[5]``
   * - ``u_gate_sums``
     - ``high_re``, ``high_im``, ``low_re``, ``low_im`` (40)
     - ``stage_bf[5]``
     - B
     - ``stage_bf[6]``

A class A bank loads in exactly the cycles in which it loaded before. The queue keeps its write
conditions inside the block, while the input write registers lost theirs, because the gate's
enable is the only condition they had. A class B bank loaded in every cycle before and now loads
only when a valid item enters it, holding its last value otherwise. Its contents therefore
differ only in cycles in which no stage reads it. The last column gives the valid bit under which
the next stage takes the bank's value, and an assertion for each class B bank checks that the
bank was loaded in the cycle before that bit is set. The write data registers carry external
writes only, so their enables follow ``stage_ext``, and the operand, product and sum registers
carry butterflies only, so theirs follow ``stage_bf``.

The registers that carry both kinds of item (``operand_a``, ``product_a``, ``sum_a``,
``stage_place`` and the port B registers) and the port A address registers are not gated,
because their enables would be true in most cycles while the engine transforms. The window
tracker and set allocation rewrite part of their state in every cycle, and the transform control
changes in most cycles of a transform, so they stay on ``gclk`` as well.

Assertions
----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Name
     - Fails when
   * - ``bank0_ports``, ``bank1_ports``
     - Port A and port B of one bank address one row in one cycle.
   * - ``read_after_write``
     - A read is issued to a row whose write (butterfly, input or equalizer) is still in the
       pipeline. This covers a pass reading ahead of the previous pass.
   * - ``window_has_set``
     - A window starts without a reserved set.
   * - ``release_owned``, ``access_owned``
     - The equalizer releases or accesses a set that is free, reserved, filling or being
       transformed.
   * - ``spaced_writes``, ``input_write_free``
     - The equalizer writes in consecutive cycles, or an input write is still waiting when the
       next sample arrives.
   * - ``queue_space``, ``first_index``, ``window_index``
     - Queue overflow, or a sample index that does not fit the window count.
   * - ``ext_data1_loaded`` to ``ext_data3_loaded``, ``operands_loaded``, ``products_loaded``,
       ``sums_loaded``
     - A gated pipeline bank is read under its valid bit without having been loaded in the cycle
       before.

Results
-------

Figures from ``tests/unit/back/run.py`` (FFT bench, 83 windows and 48 requested transforms per
run, six access patterns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Cycles
   * - Transform alone
     - 199
   * - Requested transform, input writes and bench traffic
     - 199 to 238
   * - Window transform, bench reading on every cycle
     - 207 to 471

The bench's fault list holds five faults of the bank gates: a write data gate one stage late, a
write data gate that ignores equalizer writes, a product gate one stage late, a queue gate that
misses end markers and an input gate that misses the first sample of a window. The first three
must trip their assertions. All five must also show in the bench's own comparison at the ports,
in a second run that goes on past the assertions.

The bench checks ``marker_hold`` in every cycle of every run. It counts the queue's entries by
the interface chapter's rules (section FFT engine): a window pushed in the write cycle of its
last sample, an end marker in the cycle after it, less the equalizer's takes. ``marker_hold``
must be 1 exactly while 11 or more entries are counted. Its stand-in for the data path sends an
end marker only in a slot whose ``marker_hold`` is 0. Only mode ``crowded`` fills the queue that
far: 20 abort markers come first, one a slot and 31 cycles after their decision as in the data
path, while the equalizer takes nothing for 1,500 cycles, and the queue holds at most 16 entries
after a push. A fault that raises ``marker_hold`` from 12 entries must fail that run. The other
five modes reach 9 or 10 entries.

The bench also checks why a requested transform waits. Every cycle in which a request waits
must be followed within 8 cycles by a write to the requested set at a bank port, before the
set's own butterflies write it. A fault that holds a request for an input write to any set must
fail this check (run mutants-04).
