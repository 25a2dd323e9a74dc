marker-hold-01: end markers wait for queue room, both layouts rebuilt
=====================================================================

Release 1.6 found that the data path sent end and abort markers whatever the FFT engine's queue
held, so a run of one-sample packets behind a packet still at the equalizer pushed a 17th entry
onto the queue of 16 and left the engine's and equalizer's state undefined (run
queue-overflow-01, design review row K5). This run changes the RTL after freeze to remove that
defect, reviews the plan, proves the queue bound, derives the controller's polling rule again,
carries the change through the benches, and rebuilds the base and the ECO from the new RTL with
the flow of release 1.5.

The change
----------

The FFT engine raises ``marker_hold`` while 11 or more queue entries are pushed and not taken,
and the delay line sends no end or abort marker in a slot while it is 1. A marker decided in
phase-2 cycle r is pushed in r + 32, and the five decisions of the slots before it push at most
five entries first, so every push finds at most 15. Aborted packets wait in the delay line's two
abort counts, which now saturate at 1023. A packet that finds its count at 1023 is lost, and the
command handler counts it in ``PACKETS[31:16]`` and, while ``CONTROL.reports`` is 1, in
``STATUS.lost_reports`` (new ports ``aborts_lost`` and ``marker_hold``). The top level's wire
``marker_space`` is renamed ``marker_free`` after the reorder unit's output that drives it. The
assertion ``queue_space`` is unchanged, and ``aborts_fit`` now checks that a count never wraps.
The FFT engine chapter (section Room for end markers) gives the plan, the merged markers that
were weighed against it, and the choice.

Review
------

The specification, the interface chapter and the plan were given to a fresh review, which
worked the cases of the plan's brief through the chapter's rules (design review, rows N1 to N7).
Two rows were serious. With markers held, a packet could wait long enough for a second packet to
reach its sample 329, which the data path cannot hold (N1), so such a packet is now aborted at
that take, as if the line were full (an RTL change on top of the first). Two or three aborts in
one take at the limit were not covered by the chapter's wording (N2), which now counts them in
turn as the RTL does. The chapter's BIST acceptance rule, the RESTART's effect on ``PACKETS``,
the time to the limit and a contradiction on ``lost_reports`` were fixed in the text (N3, N5 to
N7). The plan's worst case for the status port was wrong (N4): 4 markers in the reorder unit, 11
queued and 5 on their way, never held, keep the pops 4 cycles apart for 42 pops.

Proof
-----

``make check-queue-room`` proves by k-induction, in 10 s, that no push finds the queue full, on
the delay line, filter, derotator and engine of ``rtl/`` with every other unit's outputs free
(verification chapter, section Room in the FFT engine's queue)::

    SBY [queue_room_proof] summary: successful proof by k-induction.
    SBY [queue_room_proof] DONE (PASS, rc=0)

On release 1.6's RTL (``1726a45``) the induction fails on a marker decided with 13 entries queued
and 3 on their way, and a bounded search finds the 17th push::

    SBY [queue_room_proof] summary:   failed assertion queue_room.room at queue_room.sv:350.7-350.43
    SBY [queue_room_proof] DONE (UNKNOWN, rc=4)
    SBY [queue_room_trace] summary:   failed assertion queue_room.queue_space at queue_room.sv:346.7-346.97 step 143
    SBY [queue_room_trace] DONE (FAIL, rc=2)

``make check-queue-room-selftest`` does the same on the current delay line without the marker
hold, and the proof also fails with the hold at 12 entries.

Polling rule
------------

``python3 -m model.status_rule`` now tries every reachable state at the first pop p0 under the
marker hold (216,306 states, 5,103 patterns of pops, 59 s). The longest run of pops 4 cycles
apart is 42 (p0 to p0 + 164), against 58 in release 1.6, so the controller's gap after a
response's ``sts_last`` falls from 68 to 44 cycles, and the table gives 20, 44, 72 and 148 to
164 cycles for responses of 1, 2, 3 and 4 to 6 words. At 43 cycles, with the first READ header
in p0 - 103, the 42nd report is lost. A READ returns its header 7 to 11 cycles after its own, a
RESTART its ACK 15 to 18. Merged markers give the same figures under the same hold.

Benches
-------

The bench's timing model follows the changed rules, written from the interface chapter. Run
queue-overflow-01's case (636 samples, twelve one-sample packets) is part of
``test=marker_burst``, and ``test=stalls`` holds ``tone_ready`` for about 10,700 counted cycles
behind 1,162 one-sample packets, so that the abort count reaches 1023 and 120 packets are lost and
counted, reads STATUS and PACKETS with reports on and off, waits a packet of 343 samples behind
the held markers and aborts one of 476 at its sample 329, and then sends ``bist_start`` one cycle
before and one after the last pop. ``test=report_polling`` reads at 44 cycles and at 43. The
patched bench carries the first and third in ``test=lost_reports``. On release 1.6's RTL::

    test=marker_burst   %Error: rxfe_fft.sv:954: Assertion failed in rxfe_tb.dut.u_fft.queue_space: set queue overflow
                        (assertions off) BENCH FAIL: status timing: word 90010300 on the status port in cycle 32501, not predicted
    test=stalls         %Error: rxfe_fft.sv:954: Assertion failed in rxfe_tb.dut.u_fft.queue_space: set queue overflow
                        (assertions off) BENCH FAIL: status timing: word 90010300 on the status port in cycle 44681, not predicted
    probe, twelve       probe-queue-overflow: FAIL (the run with 12 one-sample packets did not pass)

and on this RTL all pass. ``test=report_polling`` passes on both, because its worst case never
holds a marker. ``make probe-queue-overflow`` now passes and runs in ``make ci``. Every new check
was seen to fail on a copy of the bench or RTL with one fault each. The unit benches of the delay
line, the FFT engine and the command handler check the hold, the saturation, the sample-329 drop
and the lost-abort counts, with nine new faults, each caught with its own message (verification
chapter, section Held end markers). On release 1.6's delay line the new delay-line case fails
with 7,300 errors.

The two benches' simulator time fell from 19.2 and 22.3 s to 10.4 and 12.1 s (sign-off's bench
check, the final benches), by cutting packets that a run does not need to full length and by
running the drivers and monitor in one process, with every check kept.

Layouts
-------

``make gds`` rebuilt the base from the new RTL with the flow as it stood, and ``make eco-gds``
made the metal-only change on it. No flow setting was changed: no report called for one. The
signal pins stand at their release 1.3 positions, and the new LEF equals release 1.6's in its
outline, 172 pin shapes and obstructions. Only the antenna values differ (304 partial metal areas
against 289), because the wires inside the block that reach the pins changed. The integrator takes
every view again.

The spares follow release 1.3's rules (250 um grid, 125 um over the control regions, the same
mix), but their places follow the control regions' registers, which moved again: 47 clusters
with 1,413 gates, 65 scan flops and 3 clock gates (21,584 um2 with their ties), against 54
clusters with 1,674, 81 and 3 (25,882 um2) in release 1.6. The ECO
uses 21 of them, the change's 20 gates and one relief buffer, and reroutes 71 nets (goal at most
100), with ``[frozen]`` 9 of 9.

.. list-table:: Release 1.6's layouts (runs marker-room-01, release-1.6, power-03) against release 1.7's (this run, release-1.7)
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Release 1.6, base / ECO
     - Release 1.7, base / ECO
   * - Cells synthesized (sign-off's count)
     - 45,641 / 45,876
     - 45,843 / 45,693
   * - Placed standard cells, cell area
     - 54,336, 783,645 um2
     - 53,844, 778,846 um2
   * - Utilization at the start of placement (spares counted), routed
     - 51.10%, 53.28%
     - 51.01%, 53.06%
   * - Setup, func, slow / typical / fast
     - +0.964 / +1.699 / +2.041 ns
     - +0.797 / +1.635 / +1.988 ns
   * - Hold, func, slow / typical / fast
     - +0.329 / +0.190 / +0.110 ns
     - +0.331 / +0.191 / +0.110 ns
   * - Scan shift setup, slow
     - +17.879 ns
     - +18.039 ns
   * - Static IR drop, worst rail
     - 0.080% (0.96 mV)
     - 0.078% (0.93 mV)
   * - Workload power, typical, with counted SRAM states
     - 31.651 / 31.652 mW, 31.949 / 31.950 mW
     - 31.475 / 31.476 mW, 31.774 / 31.774 mW
   * - Workload power of the ECO, slow / typical / fast (fast an estimate)
     - 26.247 / 31.652 / 39.251 mW
     - 26.111 / 31.476 / 39.024 mW
   * - Listening power, typical
     - 4.474 / 4.475 mW
     - 4.311 / 4.311 mW
   * - Listening power of the ECO, slow / typical / fast (fast an estimate)
     - 3.722 / 4.475 / 5.491 mW
     - 3.592 / 4.311 / 5.283 mW
   * - Requirement 7 on the routed netlist
     - 50.90 dB
     - 50.90 dB
   * - Wire length
     - 2.373 / 2.377 m
     - 2.337 / 2.340 m
   * - Mutants, all modules, control logic
     - 25 / 26 of 30, 16 / 16 of 20
     - 24 / 25 of 30, 16 / 16 of 20 (run mutants-09)
   * - Spares, ECO's use and nets rerouted
     - 54 clusters, 23 used, 75 nets
     - 47 clusters, 21 used, 71 nets
   * - Scan chains
     - 638 to 654 flops
     - 637 to 647 flops

The worst setup path at the slow corner moved from the estimator's division to the FFT's
butterfly multiplier, ``u_fft.operand_br[0]`` to ``u_fft.product_rr[28]``, at +0.797 ns. The
worst hold path at every corner is still the reset synchronizer's second stage (+0.110 ns at the
fast corner). The workload fell by 0.18 mW and listening by 0.16 mW, mostly in the 16 fewer
spare flops, which are clocked in every cycle. The release 1.6 figures by corner are those of run
power-03 and of ``make corner-listen-power`` on release 1.6's ECO layout, both made with the same
scripts. The layer-by-layer antenna reading (``make antenna-strict``) finds no item on
either layout (1,164 and 1,211 s).

Not checked
-----------

The M2 burst's losses without the rule were run in the bench at one alignment. Whether the
equalizer's bank writes in consecutive cycles could overflow the queue was not checked, since the
proof assumes, as the chapter says, that they never happen. The ECO's mutant draw no longer
proves mutant 29 (run mutants-09).
