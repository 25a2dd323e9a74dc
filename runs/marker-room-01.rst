marker-room-01: end-marker room and pacing in the RTL, both layouts rebuilt
==========================================================================

Release 1.4 lost a packet report when five packets ended close together behind a packet still
being equalized: the equalizer took an end marker while fewer than four were held in the reorder
unit, the unit counted it only from the second cycle after the take, and a fifth marker entered
the room of four (run tone-timing-01). This run changes the RTL after freeze to remove that
defect, reviews the change, carries it through both benches and the back-end unit bench, and
rebuilds the base and the ECO from the new RTL with the flow of release 1.3.

The change
----------

The reorder unit's new output ``marker_free`` counts the markers held and the one in
``packet_end``, the marker that the equalizer took in the cycle before, and the equalizer reads it
in place of ``marker_space``. ``marker_space`` and the assertion ``marker_room`` stay as they
were. This alone did not make ``test=marker_burst`` pass: with the room counted, its six markers
were popped in six consecutive cycles, and the command handler's report queue of four lost the
sixth report with ``sts_ready`` at 1. The tone port therefore pops an end marker only when no end
marker was popped in the three cycles before (``marker_wait``), four cycles being the time of a
report on a free status stream. The reorder chapter (section End-marker room and pacing) gives
the plan and its cost.

Two further versions were built and withdrawn after review. Holding each marker until its report
had room let abort markers pile up past the FFT engine's queue when packets end faster than a
polled stream reports them. Holding a response while two reports were queued let a run of short
packets on a throttled stream hold off RESTART. With plain turns between responses and reports, a
controller that polls STATUS through a burst of eight or more markers can still lose a report,
counted in ``STATUS.lost_reports``, which ``signoff/pending`` lists as report-burst-polling. Rows
M1 to M9 of the design review give the cases.

Benches
-------

The bench's timing model was written from the interface chapter alone, without the RTL, and pops
markers 4 cycles apart as section Tone port now says. ``test=marker_burst`` is a sign-off run of
the base bench, and in the patched bench ``test=lost_reports`` carries it, since that bench is at
the tool's twelve runs and the run already counts lost reports and reads STATUS after them. The
run checks every tone and report of the burst, that the fifth marker waits for room and each abort
marker for the pop spacing, that no report is lost in the model or in ``STATUS.lost_reports``, and
two BIST edges around the last paced pop. ``make check-marker-burst`` is removed, because
sign-off's gate-level runs now take the run through every netlist.

In the four-state simulator, ``+test=marker_burst`` on the RTL of each release::

    release 1.4 (f7d8c37)  ERROR: rtl/rxfe_reorder.sv:458: end marker without room
                           BENCH FAIL: status timing: a report header predicted on the status
                           port in cycle 5613, not there
    release 1.5            BENCH PASS

Copies of the reorder unit with bad pacing fail it too: without the spacing the report predicted
in cycle 5613 is missing, and with pops 3 cycles apart the block accepts the BIST edge one cycle
before the last pop, which the rules refuse (BIST_BUSY report ``90010400`` in cycle 14766, not
predicted). A copy of the bench that polls STATUS with one-register READs through a burst of
thirteen markers read one lost report (``STATUS`` word ``00020104``) on the release 1.5 RTL, the
case that stays open.

The back-end unit bench follows the markers at the ports in every run: it counts those held, checks
each take against the room rule both ways, and checks that pops are at least 4 cycles apart. Its
new ``markers`` run takes markers in consecutive cycles with three held and refuses a take with
three held and one taken, with and without a pop in that cycle. Six injected faults on the count
and the pacing are each caught with their own message, and release 1.4's equalizer and reorder
unit fail the new run (``end marker taken with 3 held and 1 taken in the cycle before`` in cycle
3769, then ``marker_room``) and five older runs (``end markers popped 1 cycles apart``).
``make unit-back``: 73 passed, 0 failed, 4 minutes 40 seconds on eight cores from an empty build.

Simulator CPU time, four runs side by side in sign-off's bench check: 13.9 s for the 11 runs of
the base bench and 14.9 s for the 12 of the patched bench, 28.8 s together, within 40 s. Under
other load the same benches took up to 38.6 s together.

Layouts
-------

``make gds`` rebuilt the base from the new RTL with the flow of release 1.3, and ``make eco-gds``
made the metal-only change on it. A first comparison of the new LEF with release 1.4's showed the
signal pins moved within their stretches, since the pin placer orders them by the placement,
which the new netlist changed. The chip's floorplan holds routes to release 1.4's pins, so the
flow now places every signal pin at its release 1.3 position from ``flow/pin_positions.tcl``,
generated by ``scripts/pin_positions.py`` from release 1.3's final DEF (rebuilt from
``ad1462d``), and the pin placer moves none. The new LEF then equals release 1.4's in its outline,
every pin shape and every obstruction. Only the antenna values of the pins differ, because the
wires inside the block that reach each pin changed.

The spare cells follow the rules of release 1.3 (250 um grid, 125 um over the control regions,
the same mix), but their places follow the control regions' registers, which moved: the FFT
control region grew from 346 x 100 um to 251 x 390 um, and the clusters rose from 45 to 54, with
1,674 gates, 81 flops and 3 clock gates (1,351, 62 and 3 before). The ECO uses 23 of them, the
change's 20 gates and 3 relief buffers.

Both layouts then ran the sign-off command whole with ``--record`` (``make signoff
SIGNOFF_OPTIONS=--record``, base and ECO side by side, 41 minutes), which wrote
``runs/signoff.csv``, and the project's checks::

    SIGNOFF FAIL rxfe (not signed off): 28 passed; failed: mutants
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  frozen       9 of 9 items passed, 400 s
    PASS  goals        11 of 11 items passed, 0 s    (nets_rerouted 75, at most 100)
    SIGNOFF PASS rxfe_eco: 30 passed

The base's draw lost mutant 29, whose proof of equivalence stopped at its CPU limit beside the
ECO's run, and the ECO's draw proved it and caught 33, so 26 of 30, as in run mutants-07.
Survivors on both: 3, 12, 18 and 22, as before. Every other check passed on both, DRC (862
rules) and LVS included, and every project check passed: unit benches, per-tone EVM (worst
-27.4 dB), scan shift through 8 chains, four-state reset (69 and 72 clock gate enables known),
requirement 7 on the routed netlists (50.90 dB), clock tree at three corners, TopMetal2 empty,
listening power and the SRAM states.

.. list-table:: Release 1.3's layouts (run change-01) against release 1.5's (this run)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3, base / ECO
     - Release 1.5, base / ECO
   * - Cells synthesized (sign-off's count)
     - 45,980 / 46,033
     - 45,641 / 45,876
   * - Placed standard cells, cell area
     - 54,303, 780,981 um2
     - 54,336, 783,645 um2
   * - Utilization at the start of placement (spares counted), routed
     - 51.02%, 53.16%
     - 51.10%, 53.28%
   * - Setup, func, slow / typical / fast
     - +0.703 / +1.574 / +1.965 ns
     - +0.964 / +1.699 / +2.041 ns
   * - Hold, func, slow / typical / fast
     - +0.355 / +0.234 / +0.129 ns
     - +0.329 / +0.190 / +0.110 ns
   * - Scan shift setup, slow
     - +17.011 ns
     - +17.879 ns
   * - Static IR drop, worst rail
     - 0.079% (0.94 mV)
     - 0.080% (0.96 mV)
   * - Workload power (typical), with counted SRAM states
     - 31.383 / 31.385 mW, 31.682 / 31.684 mW
     - 31.651 / 31.652 mW, 31.949 / 31.950 mW
   * - Listening power
     - 4.312 / 4.314 mW
     - 4.474 / 4.475 mW
   * - Requirement 7 on the routed netlist
     - 50.90 dB
     - 50.90 dB
   * - Wire length
     - 2.306 / 2.310 m
     - 2.373 / 2.377 m
   * - Mutants, all modules
     - 25 / 25 of 30 (26 from release 1.4)
     - 25 / 26 of 30 (29 unproved on the base)
   * - ECO: spares used, nets rerouted
     - 24 gates, 81 nets
     - 23 gates, 75 nets

The workload and listening power rose by 0.27 and 0.16 mW, most of it the 19 more spare flops'
clock. Both stay within release 1.2's aims (36.0 and 8.455 mW).

The worst setup path at the slow corner moved from an equalizer multiplication to the estimator's
division, ``u_preamble.remainder[2]`` to ``u_preamble.quotient_re[0]``, at +0.964 ns. The worst
hold path at every corner is the reset synchronizer's second stage (+0.110 ns at the fast corner),
and the worst output hold path ``tone_index[3]`` at the slow and typical corners and
``sts_data[3]`` at the fast one. The cause of the 261 ps gain in setup was not analysed beyond
these reports.

Not checked
-----------

No run sends commands during a burst of markers, and the loss that a polling controller meets
there is worked through the rules and shown by one bench copy only. The latency figures of the
budget chapter were not measured again; the bench's model, which holds every tone to the rules,
passes. The unit bench meets the refusal with a pop in the same cycle once a run, and through a
timed release. The BIST edges of ``test=marker_burst`` are the only check that sees pops 3 cycles
apart.
