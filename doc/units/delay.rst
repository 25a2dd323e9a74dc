Delay line
==========

``rxfe_delay`` takes the samples from the pins, finds where packets start and end, writes every
sample of a packet into the 512x32 delay line, feeds the preamble estimator, and reads the data
path one sample a slot. It also decides each packet's end code and puts an end marker behind the
packet's last sample, or alone for a packet without data. The packet rules seen at the ports are
given in the Interface chapter (section Samples). This note describes the unit.

Slot
----

A free-running counter divides time into six-cycle slots from the release of reset. The soft
restart does not touch it. Each access to the macro is decided one cycle ahead, so that the
request, address and write data reach the wrapper from flops.

.. list-table::
   :header-rows: 1
   :widths: 12 44 22 22

   * - Phase
     - Decision
     - Access
     - Data and strobes
   * - 5
     - Take the head of the input buffer, open or close a packet, check for overflow, write
     - 
     - 
   * - 0
     - Lag-16 read, if the sample is 32 to 159
     - write
     - ``est_valid``, ``est_start``
   * - 1
     - Lag-64 read, if the sample is 256 to 319
     - lag-16 read
     - 
   * - 2
     - Data path: one sample or one end marker (``hold`` is sampled here)
     - lag-64 read
     - 
   * - 3
     - 
     - data-path read
     - ``lag16_valid``
   * - 4
     - 
     - 
     - ``lag64_valid``
   * - 5
     - 
     - 
     - ``dp_valid`` or ``dp_end``

Read data come two cycles after the request, from the wrapper's read register, and the unit hands
``ram_rdata`` on as ``lag16_*``, ``lag64_*`` and ``dp_*`` in the cycle of the strobe. ``est_valid``
comes for samples 0 to 329 only, because the estimator needs no later sample. The estimator takes
its sample in the ``est_valid`` cycle, the cycle after the write, so ``est_i`` and ``est_q`` are the
write data register and ``est_index`` is the write count less one.

Input
-----

``smp_valid``, ``smp_start``, ``smp_i`` and ``smp_q`` are registered at the boundary. A sample
with ``smp_start`` is taken unless ``bist_block`` is 1, and a sample without it is taken only while
a packet is open. Taken samples wait in a buffer of two entries until the next phase 5. A sample
that finds both entries occupied is lost and closes the packet. Once a packet is open, 48 cycles in a
row without ``smp_valid`` close it, so a sample after 47 empty cycles still belongs to it.

An end found at the input is marked on the newest buffered sample, or, with an empty buffer, sent
straight to the write side, so that it takes effect after the samples that came before it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event at the input
     - Effect
   * - ``smp_start``
     - The open packet ends after its buffered samples, and the new one opens with this sample.
   * - 48 cycles without a sample
     - The open packet ends after its buffered samples.
   * - Sample lost, no ``smp_start``
     - The open packet ends after its buffered samples and is marked as overflowed. Later
       samples without ``smp_start`` are ignored.
   * - ``smp_start`` lost
     - The open packet ends normally after its buffered samples, and the lost packet is
       reported as ABORTED. Further ``smp_start`` samples lost before the buffer drains count as
       one.
   * - ``smp_start`` while ``bist_block``
     - ``bist_report`` is high for one cycle, and no packet opens.

Packets and codes
-----------------

A packet joins the data path as its 330th sample is written. From then on its report keeps its
place among the other packets, and its data path reads from sample 160, one sample a slot, once
``est_done`` has come. The estimator releases the estimates in phase 2 of the slot in which sample
329 is written (see the preamble estimator note), so a packet never waits for them in practice. A packet that
ends before its 330th sample has no data path and gets an end marker alone.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Code
     - When
   * - COMPLETE
     - The packet has 330 samples or more and ended by ``smp_start`` or by the idle gap.
   * - OVERFLOW
     - The packet has 330 samples or more and lost a sample at the input buffer, or a write
       would have reached a sample that its data path had not read.
   * - ABORTED
     - The packet ended with fewer than 330 samples, whatever ended it, or it was an
       ``smp_start`` lost at the input buffer.

An overflowed packet stops being written and is drained like any other, so every symbol whose
window it holds still reaches the tone port.

Data path
---------

The unit keeps the packet being read, at most one packet waiting behind it, and two counts of
ABORTED end markers: those due before the waiting packet and those due after it, each saturating
at 1023. Aborts past 1023 are lost and leave on ``aborts_lost`` for the command handler to count.
While markers are held, a packet can wait for as long as the markers ahead of it, and the line
goes on storing the packets behind it. A packet that reaches its sample 329 while another waits
is therefore dropped at that take, as if the line were full, and counted as aborted, and an
assertion checks that no second packet waits.

In phase 2 the unit reads the next sample of the packet being read, unless ``hold`` is 1 or the
packet has no unread sample yet. When a closed packet has no sample left, it sends the end marker
with the packet's code instead, unless ``marker_hold`` is 1. Without a packet being read it sends
the ABORTED markers due, one a slot while ``marker_hold`` is 0, and then lets the waiting packet
follow. ``marker_hold`` keeps the FFT engine's queue from overflowing (FFT engine chapter,
section Room for end markers). At most one item, a
sample or an end marker, leaves the unit in a slot, in phase 5, and the items of different packets
keep the order in which the packets started. ``dp_index`` counts the data samples of the
packet from 0, and ``dp_first`` marks sample 0. A flag of its own marks the first read, since only
assertions downstream read ``dp_index``, and synthesis removes the index registers.

Overflow
--------

A write may not reach the oldest sample that is still needed. That is the next unread sample of
the packet being read, or, when it has none, sample 160 of the waiting packet, or sample 160 of
the packet being written once it has been written. The write that would make 512 samples stored
from that point is not done, and the packet being written ends at once as overflowed. At the
nominal rate the data path starts about 170 samples behind the writes and keeps that distance, so
an overflow needs ``hold`` in some 340 slots of one packet.

Status and reset
----------------

``packet_open`` is 1 while the input side or the write side holds an open packet, from the cycle
after its first sample leaves the pin register until its end has been found and its last sample
written. ``busy`` is 1 while the unit holds any work: an open packet, buffered samples, a
packet being read or waiting, ABORTED markers due, reads in flight, or a strobe in its output
registers to the estimator or the data path (``est_start``, ``est_valid``, the lag strobes,
``dp_valid`` and ``dp_end``). The soft restart clears the
input buffer, the packets, the pointers and the reads in flight, and a packet cut by it gets no
end marker. The first sample after the restart is taken in the cycle after it.

Clock gating
------------

Three bank gates (``rxfe_clock_gate``, driven from ``clk``) stop the clock of registers that
keep their value in most cycles. Each enable covers every cycle in which a register of its bank
can change, so every register takes the same value in every cycle as it would on ``clk``. The
enables are formed from flops of the unit, ``restart`` and ``est_done``, never from a port pin.
``test_enable``, which the top ties to ``scan_en``, opens all three for scan shift.

.. list-table::
   :header-rows: 1
   :widths: 18 32 8 42

   * - Gate
     - Registers
     - Flops
     - Enable
   * - ``u_gate_fifo``
     - ``fifo``
     - 72
     - ``pin_valid``, a pop (phase 5 with a buffered sample), or an open packet whose idle count
       has reached 47
   * - ``u_gate_packet``
     - ``write_open``, ``write_base``, ``write_count``, ``write_estimated``, ``write_queued``,
       ``write_pointer``, ``reading``, ``read_pointer``, ``read_first``, ``read_index``,
       ``waiting``, ``waiting_first``, ``aborts_before``, ``aborts_after``
     - 102
     - ``rst_n`` low, ``restart``, ``est_done``, phase 5 with a pop or an open packet, or phase 2
       with a packet being read or waiting or an ABORTED marker due
   * - ``u_gate_write_data``
     - ``ram_wdata``, ``lag_address``
     - 41
     - A pop, without which no write is made

The packet gate holds 118 flops in the RTL, and synthesis removes the 16 of ``read_index``. The
pin registers stay on ``clk``, because the only exact enable for them is the port itself. So do
the slot counter, the input state (the idle count changes in most cycles of a packet), the macro
requests and address, which load in four phases of six, and the read tags (82 flops in all).

The packet gate is also open while ``rst_n`` is low. The asynchronous reset needs no edge in
silicon, but a two-state simulation that starts with ``rst_n`` already low never sees it fall,
and then only a clock edge clears the bank.

Checks
------

Assertions in the unit check that the macro sees at most one access in a cycle, a write only in
phase 0 and each read only in its phase, that a data-path read lies between 1 and 512 samples
behind the write pointer, that a write never reaches the oldest needed sample, that no second
packet waits, that a packet's estimates come before the next packet opens, and that the counts of
ABORTED markers never wrap and lose an abort only at 1023.

``tests/unit/front/run.py`` runs the unit with a model of the wrapper's memory and a stand-in
estimator. It checks every estimator sample, every lag read and every data-path sample against the
samples sent, and every end code and the order of the packets, through these cases: packets ended
by ``smp_start`` and by the idle gap, with ``hold`` set at random; idle gaps of 47 and 48 cycles;
packets of 329 and 330 samples and a short one ended by ``smp_start``; short packets behind a
draining packet, with ``marker_hold`` set at random, and one that ends while a full packet waits
behind it; a sample lost at the input
buffer after 351 samples and after 101; an ``smp_start`` lost at the input buffer; a packet whose
reads are held until the delay line is full (512 samples, OVERFLOW); estimates that come before
sample 329; ``smp_start`` during the memory test; a soft restart in mid-packet; a soft restart
of one cycle in each phase of the slot; and estimates that arrive in each phase of the slot, after
sample 319 and after sample 329; and markers held for a long time, with and without a packet
refused at its sample 329, described below. The bench
also checks that no sample is read in a slot whose ``hold`` was 1 and that no end or abort marker
leaves a slot whose ``marker_hold`` was 1. A second copy of the unit runs beside it with ``test_enable`` at 1, so with every
gate open, and the bench compares every output of the two in every cycle. A gate whose enable
misses a cycle in which its bank changes shows there. An enable without ``restart``,
``est_done`` or the pop, or a write-data gate on ``pin_valid``, was each seen to fail this way.

In the case with held markers, ``marker_hold`` stays at 1 while 900 slots of one-sample packets
come, then a packet of 400 samples that joins the data path and waits, then 900 more slots of
one-sample packets. Each slot carries one to three start samples in consecutive cycles, so that
starts are lost at the input buffer and a take counts one, two or three aborts. Both counts pass
1023. Then ``marker_hold`` falls, and later it is set at random while the packet is read, with
``hold`` at random too, and held at 1 over the packet's end marker. A model of the rules in the
interface chapter (sections Samples into the delay line and The data path) follows the input
buffer, every write, the abort counts and every phase-2 decision, and the bench checks the
following:

- Each decision's sample, end marker, abort marker or nothing appears on the data path three
  cycles later. So held markers leave one a slot once ``marker_hold`` falls, in order with the
  packet, and reads follow ``hold`` alone.
- ``aborts_lost`` equals the aborts past 1023 in the cycle after each count cycle, and is 0 in
  every other cycle and in every other case.
- 1023 abort markers leave ahead of the packet and 1023 behind it, and ``aborts_lost`` adds up to
  the aborts counted less those. The case fails unless both counts reach 1023, takes with two and
  three aborts occur, ``aborts_lost`` gives 1, 2 and 3, and both holds meet the packet's reads and
  its end marker.
- Each take writes its sample in the next phase 0, or writes nothing where the rules refuse it.
- ``packet_open`` follows the input side and the write side of the model in every cycle.

Two more cases run with the same model and checks. In each, ``marker_hold`` stays at 1 while ten
slots of one-sample packets come, then a packet of 336 samples that joins and waits behind their
abort markers, then a second packet that reaches its sample 329 while the first still waits. The
rules refuse that take: sample 329 is not written, and the second packet is aborted and counted
behind the waiting one.

- In the first case, sample 330 follows sample 329 one cycle later, so that it is buffered at the
  take, and the rest of the 400 samples and five slots of one-sample packets follow. The input
  side stops accepting at the take, so no later sample of the second packet is written, and the
  one-sample packets are counted behind the waiting packet.
- In the second case, the start sample of a third packet of six samples follows sample 329 one
  cycle later. The input side keeps accepting, every sample of the third packet is written, and
  the packet is aborted at its idle gap, behind the waiting packet.

Then ``marker_hold`` falls. The bench checks that the markers ahead leave first, then the reads
and end marker of the waiting packet, then the markers behind it, as many on each side as the
model counted. Each case fails unless the waiting packet still waits at the end of the traffic
and the model refused exactly one take, with a start sample buffered in the second case only.

The fault list holds six faults of the marker hold: abort markers and end markers that ignore it,
an abort count that wraps instead of saturating, ``aborts_lost`` one short, ``aborts_lost``
never raised, and a second packet that joins at its sample 329 while another waits. Each must
fail the bench with its own message. The wrapping count also trips ``aborts_fit``, and the second
packet that joins trips ``one_waiting_packet``, so these two runs go on past the assertions.
Release 1.6's delay line, behind the ports of this release, fails the case with held markers
around packet 60: its markers leave while held, 1428 and 1404 abort markers
come instead of 1023 each, and ``aborts_lost`` stays 0.
