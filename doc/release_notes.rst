Release notes
=============

A release of ``rxfe`` is a commit of this repository that a clean clone builds and signs off.
Each release below gives its commit, the verdicts of the sign-off command from a clean clone
(``make signoff``) and in the release run, and the run that records them. Every earlier release
stays buildable from its commit. The outline is the one frozen at commit ``95b3a6c`` with the
RTL, and from release 1.3 the base layout carries spare cells and a metal-only ECO on them, whose
views are the ones handed over.

``make signoff`` passes only when both configurations give SIGNOFF PASS and every project check
passes. Release 1.1 is the last release that it passed. Releases 1.0 to 1.6 carry the FFT engine's
queue overflow that release 1.7 removes, and releases 1.0 to 1.8 carry the three faults at the
ports that release 1.9 removes.

Release 1.9
-----------

Release 1.9 mends three faults at the ports in the RTL and builds both layouts again with the
flow of release 1.5 (run port-faults-01). The ECO, whose views are handed over, passes the release
bars. The base does not, because the mutant draw's proof of an equivalent mutant still stops at
the sign-off command's CPU limit there.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Version, commit
     - 1.9, ``656ff16`` (later commits change only documents, run records, unit tests and a proof)
   * - Verdicts
     - SIGNOFF OPEN for the base (29 passed) and for the ECO (30 passed) from a clean clone beside
       the locked limits (``make signoff``, lock compared, record 18 of 18), both on the mutant
       draws' tool items alone. In the release runs, SIGNOFF PASS for the ECO (31 passed, mutant
       29 proved within the limit in this draw) and FAIL for the base on its tool item. Every
       project check passes on both layouts. ``make signoff`` ends in FAIL (run release-1.9).
   * - Changes at the ports
     - In auto format a packet is HT-mixed only when the imaginary sum of the format test exceeds
       twice the real sum, so legacy packets of every rate come out legacy (about half of those
       at 12 Mb/s and above were taken as HT-mixed). A ``bist_start`` edge is refused until an
       abort marker on its way to the FFT engine has been popped. A ``bist_start`` level held at
       1 through ``rst_n`` is no edge, and an edge with the pin at 0 in cycle -1 is accepted in
       cycle 0.
   * - RTL and layouts
     - The equalizer's format rule, the busy flags of the delay line, the estimator and the
       derotator, and the BIST controller's edge flops. Both layouts built again, final DEFs
       SHA-256 ``ca03c2e5...`` (base) and ``06f31544...`` (ECO). Setup +0.535 ns at the slow
       corner, hold +0.119 ns at the fast one. The ECO uses 23 spares and rewires 74 nets.
   * - Other changes from 1.8
     - The test vectors send every legacy data symbol at the packet's modulation, and the model's
       image figures moved by up to 1.5 dB (run format-01). The bench tests the three faults, and
       ``python3 -m model.format_margin`` measures the format test's margin. The interface,
       command handler, numerics and integration chapters state what the ports do in cases that
       they left open, and the integration notes' sentence on start samples during the BIST is
       corrected (BIST_BUSY, not an overflow).
   * - Views
     - Made from the new ECO layout. ``make check-views`` passes 58 of 58 items, the Liberty
       models within 2.4, 1.3 and 1.0 ps of flat timing (run release-1.9). Take every view again.
   * - Mutants
     - Base 25 of 30 (mutant 29 unproved, 17 proved) in its three sign-off draws and 26 of 30 in
       two of ``make ci``'s five draws after the release. ECO 26 of 30 in the release run and in
       four of ``make ci``'s five, 25 of 30 in ``make signoff`` and in the fifth. 15 of 20 in control logic on both. The
       new control survivor 101 (``lag16_valid`` left out of the delay line's busy) is equivalent,
       because another term of that busy flag holds in every cycle of the strobe (``make
       check-delay-busy``, added to ``make ci`` and ``make signoff`` after the release runs and
       passing on the release's RTL).
   * - Known limitations
     - The mutant draws reach their bar only where the proof of mutant 29 finishes. A RESTART
       ends the packets in the block without a count. IQ seed on an echo with no carrier offset
       35.3 dB. Full-band data at a 618 kHz offset 27.9 dB. No metal fill in the views. A
       noiseless legacy 64-QAM symbol crosses the format test's threshold by its data alone with
       a chance of 5.6e-9.

Release 1.8
-----------

Release 1.8 keeps the RTL and both layouts of release 1.7: its clean rebuild gives release 1.7's
final DEFs byte for byte. It adds proofs under the mutant draws' tool items and under the queue
proof's assumptions, draws the mutants in ``make ci`` again, brings the integration notes to the
handed-off layout, and measures what metal fill does to the block. Neither configuration is
signed off, because the mutant draw's proofs of equivalent mutants still stop at the sign-off
command's CPU limit on both.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Version, commit
     - 1.8, ``f283b16`` (later commits change only documents and run records)
   * - Verdicts
     - SIGNOFF OPEN for the base (29 passed, mutants 17 and 29 unproved) and SIGNOFF PASS for
       the ECO (31 passed, mutant 29 proved within the limit in this draw) from a clean clone
       beside the locked limits (``make signoff SPARE_CORES=0``, lock compared, record 18 of 18,
       final DEFs byte-identical to release 1.7's). FAIL in both release runs on the mutant
       draws' tool items (the ECO's proof of 29 stopped at the limit there). Every project check
       passes on both layouts, the new proofs included. ``make signoff`` ends in FAIL (run
       release-1.8).
   * - RTL and layouts
     - Unchanged from release 1.7. Final DEFs byte-identical (SHA-256 ``daf25498...`` for the
       base, ``78ba777d...`` for the ECO).
   * - Changes at the ports
     - None.
   * - Other changes from 1.7
     - ``make check-fill-set`` proves by k-induction that mutant 17 leaves every output of the
       FFT engine unchanged, and ``make check-spaced-writes`` proves on the equalizer, with its
       inputs free, the two rules that ``make check-queue-room`` assumes. Both run in ``make
       ci`` and ``make signoff`` with self-tests. ``make ci`` draws the mutants of both
       configurations side by side (run mutants-10). The density table of the integration notes
       is generated by ``make density`` from the ECO's GDS (run density-03), and the clock
       insertion, slew, port spread, clock power and power by class are measured on release
       1.7's layout (run clock-power-01). ``make fill`` and its targets fill a copy of the ECO's
       layout (run fill-01).
   * - Metal fill
     - Shipped without fill. Fill at the kit's limits passes the kit's density rules, DRC and
       LVS on the block, and taken as grounded metal leaves setup at +0.660 ns (slow) and hold at
       +0.111 ns (fast). The platform's fill rules leave the block under the density limits
       (run fill-01).
   * - Views
     - Equal to release 1.7's byte for byte but for the dates in the SPEF and GDS headers.
       ``make check-views`` passes 58 of 58 items, the Liberty models within 2.0, 1.5 and 1.1 ps
       of flat timing (run release-1.8).
   * - Mutants
     - Base 24 of 30 and 16 of 20 in every draw. ECO 26 of 30 in ``make signoff`` and in CI
       after the release, 25 of 30 in the release run and in run mutants-10 (29 unproved there),
       16 of 20. Mutant 17 and 29 are
       proved equivalent by the project's own proofs (runs mutants-10 and release-1.8).
   * - Known limitations
     - The mutant draws reach their bar only where the proofs of mutants 17 and 29 finish. A
       RESTART ends the packets in the block without a count. IQ seed on an echo with no carrier
       offset 35.4 dB. Full-band data at a 618 kHz offset 28.0 dB. No metal fill in the views.

Release 1.7
-----------

Release 1.7 changes the RTL of the delay line, the FFT engine and the command handler after freeze
to remove the FFT engine's queue overflow, which every earlier release carried (design review
row K5, run queue-overflow-01), and rebuilds both layouts from the new RTL with the flow of
release 1.5 (run marker-hold-01). A run of short packets behind a busy equalizer could push a
17th entry onto the queue of 16 and leave the state undefined, and a packet detector that fires
on noise makes such runs, so no earlier release could be recommended. Neither configuration is
signed off, because the mutant draw's proofs of equivalent mutants stop at the sign-off command's
CPU limit on both.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Version, commit
     - 1.7, ``3b6db99`` (later commits change only documents and run records)
   * - Verdicts
     - SIGNOFF OPEN for the base (29 passed, the mutant draw open as a tool item, mutants 17 and
       29 unproved) and for the ECO (30 passed, mutant 29 unproved) from a clean clone beside the
       locked limits (``make signoff SPARE_CORES=0``, lock compared, record 18 of 18, final DEFs
       byte-identical to run marker-hold-01), and FAIL on those items in both release runs.
       Every project check passes on both layouts, ``check-queue-room`` included. ``make
       signoff`` ends in FAIL (run release-1.7).
   * - RTL change after freeze
     - The data path holds end and abort markers while 11 or more entries wait in the FFT
       engine's queue (``marker_hold``), so no push finds the queue full, which ``make
       check-queue-room`` proves by k-induction. The delay line's abort counts saturate at 1023,
       and a packet lost past them is counted in ``PACKETS[31:16]`` and ``STATUS.lost_reports``
       (``aborts_lost``). A packet that would join the data path while another waits is aborted
       at its sample 329. The top level's ``marker_space`` is renamed ``marker_free``. Reason:
       run queue-overflow-01 and row K5; plan in the FFT engine chapter, section Room for end
       markers; review rows N1 to N7.
   * - Changes at the ports
     - Markers of a run of packet ends wait while the queue holds 11 entries, which moves the
       tones and reports behind them. The controller's gap after a response falls from 68 to 44
       cycles (20, 44, 72 and 148 to 164 by response length). Lost aborts count in ``PACKETS``
       and ``lost_reports``, a lost packet no longer holds off a ``bist_start`` edge, and a
       packet at its sample 329 while another waits is aborted.
   * - Other changes from 1.6
     - The bench's model follows the marker hold, the count limit and the drop: run
       queue-overflow-01's case in ``test=marker_burst``, the longest run of one-sample packets
       behind a held ``tone_ready`` in ``test=stalls``, ``test=report_polling`` at 44 and 43
       cycles. Both benches take about half their former simulator time (10.4 and 12.1 s).
       ``make probe-queue-overflow`` passes and runs in ``make ci``; ``make ci`` draws no
       mutants. ``make corner-listen-power``. Unit benches with nine new faults. Rows N1 to N7.
   * - Views
     - Made from the new ECO's layout. The LEF equals release 1.6's in its outline, 172 pin
       shapes and obstructions, and differs in antenna values only. ``make check-views`` passes
       58 of 58 items, the Liberty models within 2.0, 1.5 and 1.1 ps of flat timing (run
       release-1.7).
   * - Mutants
     - Base 24 of 30 (mutants 17 and 29 unproved at the CPU limit) and 16 of 20. ECO 25 of 30
       (29 unproved) and 16 of 20. Both open as tool items (run mutants-09).
   * - Power, timing, utilization
     - Workload 31.476 mW (typical, ECO), 26.1 mW slow and 39.0 mW fast (an estimate);
       listening 4.311 mW (typical), 3.6 and 5.3 mW. Setup +0.797 ns (slow, the FFT's butterfly
       multiplier), hold +0.110 ns (fast), IR 0.078%, start utilization 51.01% (runs
       marker-hold-01 and release-1.7).
   * - Project checks
     - All pass on both layouts, the scan chains 637 to 647 flops long with the spares, 47 spare
       clusters. The layer-by-layer antenna reading finds no item on either layout. The benches'
       simulator time is 24.7 s together in ``make signoff`` and 24.6 s in the release runs.
   * - Known limitations
     - The mutant draws reach their bar only where the proofs of mutants 17 and 29 finish. A
       RESTART ends the packets in the block without a count. IQ seed on an echo with no carrier
       offset 35.4 dB. Full-band data at a 618 kHz offset 28.0 dB. No metal fill.

Release 1.6
-----------

Release 1.6 keeps the RTL and both layouts of release 1.5 and closes the loss of packet reports
behind a controller that reads status during packet traffic at the interface, with a rule for
the controller's software that the interface chapter derives and the bench holds to. Its clean
rebuild gives release 1.5's final DEFs byte for byte. The ECO, whose views are handed over, is
signed off. The base is open on the same tool item as in release 1.5, so release 1.6 is not signed
off as a whole.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Version, commit
     - 1.6, ``1726a45`` (later commits change only documents, run records and the wording of
       the pending list)
   * - Verdicts
     - SIGNOFF PASS for the ECO (30 passed) from a clean clone (``make signoff SPARE_CORES=0``,
       record 18 of 18, final DEFs byte-identical to release 1.5's) and in its release run.
       SIGNOFF OPEN for the base (28 passed, the mutant draw open as a tool item), and FAIL in
       its release run on that item. The clone's sign-off found no lock to compare, and the
       release runs compared it. Every project check passes on both layouts. ``make signoff``
       ends in FAIL, because the base is not SIGNOFF PASS (run release-1.6).
   * - Changes at the ports
     - None. The interface chapter gives the controller's rule for reading status during packet
       traffic (section Reading status during packet traffic): ``sts_ready`` at 1, responses of
       one or two words, and 68 cycles from a response's last word to the next command header.
       Under it no report is lost through the largest backlog of end markers (20) and the
       one-sample packets behind it. The integration notes make it the controller's obligation.
   * - Other changes from 1.5
     - ``test=report_polling`` a sign-off run of the base bench (12 runs), carried in
       ``test=lost_reports`` of the patched bench. The bench's model fails on a 17th entry in the
       FFT engine's queue. ``make antenna-strict`` (with a self-test in ``make ci``) and
       ``make corner-power``. ``make probe-queue-overflow`` for the new open defect. ``make ci``
       draws the ECO's mutants, and ``make signoff`` both configurations'. The README cut short
       and these release notes. Rows K1 to K5 of the design review.
   * - Views
     - Made from release 1.5's DEFs by release 1.5's scripts. The LEF equals release 1.5's byte
       for byte, ``make check-views`` passes 58 of 58 items with the same figures (Liberty
       within 1.8 ps of flat timing), and the final GDS differs from release 1.5's only in its
       header dates (run release-1.6).
   * - Mutants
     - Base 25 of 30 and 16 of 20: the proof of the equivalent mutant 29 stopped at the check's
       CPU limit again, in the whole run and in a draw alone (run mutants-08). ECO 26 of 30 and
       16 of 20. The survivors are those of release 1.5.
   * - Power, timing, utilization
     - As release 1.5: workload 31.652 mW (typical), setup +0.964 ns (slow), hold +0.110 ns
       (fast), start utilization 51.10% (ECO). Workload 26.2 mW at the slow corner and 39.3 mW
       at the fast one, an estimate (run power-03).
   * - Project checks
     - All pass on both layouts, the scan chains 638 to 654 flops long with the spares. The
       layer-by-layer antenna reading finds no item on either layout (run antenna-02).
   * - Known limitations
     - The FFT engine's queue of 16 overflows when twelve or more one-sample packets follow a
       packet whose symbols still wait (engine-queue-overflow, in every release). The mutant draw
       reaches its bar only where the proof of mutant 29 finishes. IQ seed on an echo with no
       carrier offset 35.4 dB. Full-band data at a 618 kHz offset 28.0 dB. No metal fill.

Release 1.5
-----------

Release 1.5 removes the end-marker defect of release 1.4 with a change of the RTL after freeze,
and rebuilds both layouts from the new RTL with the flow of release 1.3 (run marker-room-01). The
ECO, whose views are handed over, is signed off. The base is open on one tool item, so release
1.5 is not signed off as a whole.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Version, commit
     - 1.5, ``33733ae`` (later commits change only documents and run records)
   * - Verdicts
     - SIGNOFF PASS for the ECO (31 passed) from a clean clone (``make signoff SPARE_CORES=0``,
       record 18 of 18, final DEFs byte-identical to run marker-room-01's) and in its release
       run. SIGNOFF OPEN for the base (29 passed, the mutant draw open as a tool item), and FAIL
       in its release run on that item. Every project check passes on both layouts.
       ``make signoff`` ends in FAIL, because the base is not SIGNOFF PASS (run release-1.5).
   * - RTL change after freeze, and its reason
     - The reorder unit's ``marker_free`` counts the end marker that the equalizer took in the
       cycle before, and the tone port pops end markers at most one every 4 cycles
       (``marker_wait``), the time of a report on a free status stream, so that a burst no longer
       overfills the command handler's report queue. Release 1.4 let a fifth marker into the
       room of four when five packets ended close together, and one packet report was lost (run
       tone-timing-01), which a MAC that counts a report for every packet cannot take.
       ``test=marker_burst`` failed on release 1.4's RTL and passes on this one, on the RTL and
       every netlist of both configurations (run marker-room-01).
   * - Changes at the ports
     - Up to release 1.4 the equalizer took end markers in consecutive cycles with three held,
       so a fifth could enter the reorder unit, one report was lost and the next tones came a
       cycle early. Now a take waits for room, counting the marker taken in the cycle before,
       and the markers of a burst leave 4 cycles apart. This moves the tones, the reports and
       the BIST acceptance behind a run of packet ends by up to 3 cycles a marker. The rules of
       the interface chapter give every cycle.
   * - Other changes from 1.4
     - Every signal pin held by the flow at its release 1.3 position. ``test=marker_burst`` a
       sign-off run of both benches (``make check-marker-burst`` removed). The back-end unit
       bench's marker run and six faults. Rows M1 to M9 of the design review.
   * - Views
     - The LEF equals release 1.4's in outline, pins and obstructions, and its antenna values
       are new. Take every view again.
   * - Mutants
     - Base 25 of 30 and 16 of 20. The proof of the equivalent mutant 29 stops at the check's
       CPU limit in every whole sign-off run, and of two draws run by themselves, as ``make ci``
       runs them, one proved it. ``make check-forward-item`` stands in for the proof. ECO 26 of
       30 and 16 of 20, in ``make signoff`` and in its release run.
   * - Power, timing, utilization
     - Workload 31.652 mW, listening 4.475 mW, setup +0.964 ns (slow), hold +0.110 ns (fast),
       start utilization 51.10% (ECO, run marker-room-01)
   * - Project checks
     - All pass on both layouts, ``check-forward-item`` and its self-test included.
       ``make check-views`` passes 58 of 58 items, and the Liberty views agree with flat timing
       within 1.8 ps.
   * - Known limitations
     - Reports lost behind a controller that polls STATUS through a burst of eight or more
       markers (counted). The mutant draw reaches its bar only where the proof of the
       equivalent mutant 29 finishes. IQ seed on an echo with no carrier offset 35.4 dB.
       Full-band data at a 618 kHz offset 28.0 dB. No metal fill.

Release 1.4
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Version, commit
     - 1.4, ``f7d8c37`` (later commits change only documents, run records and the way
       ``make ci`` runs the mutant draw, none of which enters the layout or ``make signoff``)
   * - Verdicts
     - SIGNOFF PASS for the base (30 passed) and for the ECO (31 passed) from a clean clone
       (``make signoff``, record 18 of 18 equal on each, final DEFs byte-identical to release
       1.3's), and SIGNOFF PASS in both release runs (``signoff run ... --release``).
       ``make signoff`` ends in FAIL, because the project's ``check-marker-burst`` fails on both,
       as ``signoff/pending`` then listed (run release-1.4).
   * - Changes from 1.3
     - The tone-timing rules in the interface chapter, their derivation in the back-end budget
       chapter and the receive latency in the integration notes. The bench's timing model checks
       every tone, status word and ``bist_done`` to the cycle in every run. READ_STORE during
       the equalizer's writes at the top. The end-marker run and its check. No change of RTL,
       constraints, flow or layout.
   * - Mutants
     - 26 of 30 over all modules and 16 of 20 in control logic on both, in ``make signoff`` and
       in both release runs. Mutant 33 is caught by ``test=backtoback``.
   * - Latency, last sample to last tone
     - 1461 to 1466 cycles (legacy) and 1477 to 1482 (HT-mixed) unstalled, 3381 to 3386 and
       3397 to 3402 with the stall allowance spent
   * - Power, timing, utilization
     - As release 1.3: workload 31.385 mW, listening 4.314 mW, setup +0.703 ns (slow), hold
       +0.129 ns (fast), start utilization 51.02%
   * - Project checks
     - All of release 1.3's pass on both layouts, and ``check-marker-burst`` fails on both.
       ``make check-views`` passes 58 of 58 items.
   * - Known limitations
     - The end-marker defect (a fifth marker into the reorder unit's room loses one packet
       report). The mutant draw reaches its bar only where the proof of the equivalent mutant
       29 finishes. IQ seed on an echo with no carrier offset 35.4 dB. Full-band data at a
       618 kHz offset 28.0 dB. No metal fill. Setup margin at the slow corner 170 ps below
       release 1.2's.

Release 1.3
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Version, commit
     - 1.3, ``ad1462d`` (later commits change only documents and run records)
   * - Verdicts
     - SIGNOFF OPEN for the base (29 passed) and for the ECO (30 passed) from a clean clone
       (``make signoff``, record 18 of 18 equal on each, final DEFs byte-identical to run
       change-01), and SIGNOFF FAIL in both release runs (``signoff run ... --release``), each
       failing only the mutant draw over all modules, 25 of 30 (run release-1.3)
   * - Spares
     - 1,351 gates, 62 scan flops and 3 clock gates. The ECO uses 24 gates, and 1,327 gates and
       every flop and clock gate are left.
   * - ECO
     - ``STATUS.lost_reports`` clears when a READ returns STATUS. 0 cells added, removed,
       resized or moved, 81 nets rerouted, ``[frozen]`` 9 of 9.
   * - Power
     - Workload 31.385 mW (aim 36.0), listening 4.314 mW (aim 8.455), on the ECO
   * - Timing
     - Setup +0.703 ns (slow), hold +0.129 ns (fast), shift setup +17.011 ns, on both
   * - Start utilization
     - 51.02% with the spares, 53.16% routed (fill left out)
   * - Project checks
     - On both layouts: scan shift, four-state reset with every clock gate's enable,
       requirement 7 on the routed netlist, clock tree, TopMetal2, listening power and the
       workload with counted SRAM states. On the base also the unit benches, per-tone EVM, the
       spare cells and the start utilization against 53.00%. ``make check-views`` on the ECO's
       views passes 58 of 58 items (run release-1.3).
   * - Known limitations
     - Mutant check 25 of 30 on both (bar 26). IQ seed on an echo with no carrier offset
       35.4 dB. Full-band data at a 618 kHz offset 28.0 dB. No metal fill. Setup margin at the
       slow corner 170 ps below release 1.2's.

Release 1.2
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Version, commit
     - 1.2, ``bbf46d8``. Its RTL, constraints, flow and scripts are those of run power-02 at
       ``d4333a3``, and later commits change only documents and run records.
   * - Verdict
     - SIGNOFF OPEN from a clean clone (``make signoff``: 29 passed, the mutant check's draw over
       all modules open, record 18 of 18 equal), and SIGNOFF FAIL in the release run
       (``signoff run signoff/rxfe.toml --release``: 29 passed, the same mutant figure failed,
       since a release admits no open item), run release-1.2
   * - Power
     - Workload 30.895 mW (aim 36.0 mW, release 1.1 45.044 mW), listening 3.722 mW (aim
       8.455 mW, release 1.1 16.909 mW)
   * - Project checks
     - Scan shift, four-state reset with every clock gate's enable, requirement 7 on the routed
       netlist, clock tree, TopMetal2, per-tone EVM, listening power, the workload with counted
       SRAM states and the start utilization against 53.00% all pass. ``make check-views``
       passes 58 of 58 items.
   * - Start utilization
     - 50.07% in the frozen outline, 52.24% routed (fill left out)
   * - Timing
     - Setup +0.873 ns (slow), hold +0.128 ns (fast), shift setup +17.196 ns
   * - Requirement 7 on the routed netlist
     - 50.90 dB, lowest of 8 full-band packets after 4,000 samples
   * - Changes from 1.1
     - 66 bank clock gates by load enable in every unit, and gated taps in the designed tree.
       SRAM read registers loaded only after a read, and BIST pins driven only with a request.
       The ECO stage extracts each corner and repairs hold to 0.1 ns. The FFT's write-data
       stages as separate registers. Checks of listening power, SRAM clock states, gate enables
       after reset and the flow against sign-off's hold.
   * - Known limitations
     - Mutant check 25 of 30 (bar 26). IQ seed on an echo with no carrier offset 35.4 dB.
       Full-band data at a 618 kHz offset 28.0 dB. No metal fill. Setup margin at the slow
       corner 137 ps below release 1.1's.

Release 1.1
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Version, commit
     - 1.1, ``b6337a9`` (later commits change only documents, run records and the folder of the
       trial synthesis table's script, none of which enters the layout)
   * - Verdict
     - SIGNOFF PASS from a clean clone (``make signoff``, 30 checks, record equal) and in the
       release run (``signoff run signoff/rxfe.toml --release``), run release-1.1
   * - Project checks
     - Scan shift, four-state reset, requirement 7 on the routed netlist, clock tree,
       TopMetal2, per-tone EVM and the start utilization against 53.00% all pass.
       ``make check-views`` passes 58 of 58 items.
   * - Start utilization
     - 50.34% in the frozen outline, 52.07% routed (fill left out)
   * - Timing
     - Setup +1.010 ns (slow), hold +0.005 ns (fast), shift setup +17.980 ns
   * - Requirement 7 on the routed netlist
     - 50.90 dB, lowest of 8 full-band packets after 4,000 samples
   * - Changes from 1.0
     - Tie cells shared and synthesis for area. The estimator, the equalizer and the data path
       with 1,484 fewer registers. The zero-estimate reciprocal fixed. The timing views'
       ``sts_ready`` hold arc mended. Utilization and floorplan checks compare with the target.
       Density measured.
   * - Known limitations
     - IQ seed on an echo with no carrier offset 35.4 dB. Full-band data at a 618 kHz offset
       28.0 dB. No metal fill (density under the kit's minimum without the chip's fill). Hold
       margin at the fast corner 5 ps beyond the 50 ps uncertainty.

The block was released with these open items, and the two items of ``signoff/pending`` stood
beside the verdict. Like every release up to 1.4, release 1.1 carries the end-marker defect
that release 1.5 removes.

Release 1.0
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Version, commit
     - 1.0, ``9f042ee`` (later commits change only CI plumbing and documents)
   * - Verdict
     - SIGNOFF PASS from a clean clone (``make signoff``, 30 checks, record equal) and in the
       release run (``signoff run signoff/rxfe.toml --release``), run release-1.0
   * - Project checks
     - Scan shift, four-state reset, requirement 7 on the routed netlist, clock tree, TopMetal2
       and per-tone EVM pass. The utilization check printed a pass at 60.21%, because it then
       compared with no target, which was a fault of the check (it now compares with 53.00%).
       ``make check-views`` passes 52 of 58 items.
   * - Requirement 7 on the routed netlist
     - 50.90 dB, lowest of 8 full-band packets after 4,000 samples
   * - Known limitations
     - Start utilization 60.21% against 53%. IQ seed on an echo with no carrier offset 35.4 dB.
       Full-band data at a 618 kHz offset 28.0 dB. The Liberty views ask 38.4 ps too much hold
       on ``sts_ready``. Metal density not checked.

The block was released with these open items and is not signed off at every target of the
specification. The ``sts_ready`` hold arc of the Liberty views was mended after the release, and
the views that ``make views`` writes now pass all 58 items of ``make check-views`` (run
views-03).
