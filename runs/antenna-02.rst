antenna-02: the layer-by-layer antenna reading on both layouts of release 1.5
=============================================================================

Run antenna-01 read release 1.2's GDS with a stricter copy of the kit's antenna deck, in which each
layer's cumulative ratio counts a diode only when the metal up to that layer joins it, and every
gate is held to the limit for gates without a diode (200). The reading had no target of its own,
and it is now ``make antenna-strict``: ``scripts/antenna_strict.py`` writes the copy at run time
into the build folder, from the kit's ``antenna.drc`` with three edits (the diode flag held at 0,
the diode added to each layer's nets, and each layer's ratio set to 0 where a diode over 0.16 um2
is joined), runs it in KLayout in batch mode and fails on any item in the report. It fails as well
when an edit does not match the kit's deck exactly once, when the deck stops with an error or
before its last rule (Ant.i), and when the report lacks one of the deck's 31 rules. Note that
KLayout exits with 0 after an error in writing the report, so the script reads the log too. No copy
of the kit's deck is kept in the repository.

The GDS files were those of release 1.5 in the build folder, whose DEFs were checked with
``sha256sum`` before the run: ``192f07cd3c22974b...`` for the base and ``18a30e3b33e22aee...``
for the ECO, the DEFs of run release-1.5 (GDS ``bef913d8...`` and ``67db1d04...``). The two
readings ran side by side, one core each, with the deck's own thread count at 1::

    make antenna-strict CPUS=0 ANTENNA_DIR=<scratch>/antenna-base
    make antenna-strict CPUS=1 ANTENNA_GDS=build/eco/results/final.gds ANTENNA_DIR=<scratch>/antenna-eco

KLayout 0.30.8 (Ruby 3.2.3) read 21,968,417 polygons of the base and 21,969,277 of the ECO in
deep mode. The deck written equals run antenna-01's byte for byte.

Result
------

Neither layout has an item under any rule::

    antenna_strict: PASS (no item on final.gds top rxfe; 31 rules, 1133 s, 2.8 GB at peak)
    antenna_strict: PASS (no item on final.gds top rxfe; 31 rules, 1074 s, 2.8 GB at peak)

.. list-table:: Layer-by-layer reading, release 1.2 against release 1.5
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2 (antenna-01)
     - Release 1.5 base
     - Release 1.5 ECO
   * - Items
     - 0
     - 0
     - 0
   * - Ratio of the worst item (limit 200)
     - none
     - none
     - none
   * - Time, cores
     - 16 min, one
     - 18 min 53 s, one
     - 17 min 54 s, one
   * - Memory at the peak
     - 2.9 GB
     - 2.8 GB
     - 2.8 GB

So no gate inside either layout depends on a diode or a driver that only a higher metal joins, and
the spare cells, the ECO's rerouted nets and the 7 antenna diodes (``sg13g2_antennanp``) of each
layout leave the reading as it was in release 1.2. The nets that cross the block's edge are
finished by the chip, as the integration notes say under Placement.

Self-test
---------

``make antenna-strict-selftest`` writes a small GDS with ``tests/cases/antenna/make_case.py``
(KLayout's Python module) and reads each of its three top cells. Each holds one n-channel gate of
0.13 um2 whose poly is contacted on field oxide and joined by a Metal1 run and a Metal2 run of
20 um2 each, a ratio of 156 after Metal1 and 311 after Metal2. ``bare_gate`` has no diode,
``late_diode`` has a 1 um2 diode that only a Metal3 strap joins, and ``guarded_gate`` has one that
its own Metal1 joins. The target took 12 s on one core, so it could join ``make ci``::

    antenna-strict-selftest: bare_gate: antenna_strict: FAIL (6 items under Ant.b_Metal2, Ant.b_Metal3, ...)
    antenna-strict-selftest: late_diode: antenna_strict: FAIL (6 items under Ant.b_Metal2, Ant.b_Metal3, ...)
    antenna-strict-selftest: guarded_gate: antenna_strict: PASS (no item on case.gds top guarded_gate; ...)
    antenna-strict-selftest: pass

The kit's deck as it stands, run on the same GDS, finds the 6 items of ``bare_gate`` and none in
``late_diode``, which is the case that the stricter reading exists for. By hand, the script also
failed on a missing GDS, on a GDS cut short, on a top cell that the file lacks and on a copy of
the kit's deck in which the diode flag no longer matched its edit.

Not checked
-----------

- The merged chip GDS was not available, so the nets across the block's edge were not read.
- A ratio between 200 and 220, which may stand for this reading, would still fail the target,
  since it fails on any item. No such item came up.
- ``make antenna-strict`` is not part of ``make ci`` or ``make signoff``, and the self-test was not
  added to ``make ci``.
