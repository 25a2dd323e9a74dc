release-1.8: clean rebuild of release 1.7's layouts with the new proofs, views and release runs
===============================================================================================

Release 1.8 was cut from commit ``f283b16``. Against release 1.7 it adds ``make check-fill-set``
and ``make check-spaced-writes`` to ``make ci`` and to the project checks of ``make signoff``,
draws the mutants of both configurations in ``make ci`` (run mutants-10), and adds the metal fill
study (run fill-01) and the integration notes' figures of release 1.7's layout (runs density-03
and clock-power-01). The RTL, the constraints and the flow are release 1.7's. A fresh clone beside
the folder of locked limits, with an empty build folder, ran ``make signoff SPARE_CORES=0``, which
runs the base's sign-off and then the ECO's, each alone on cores 7 to 14. The release run of each
configuration ran on cores 0 to 6 as soon as the base's sign-off had ended, with its own
``--out``, and ``make views`` and ``make check-views`` followed in the same clone.

make signoff
------------

Both final DEFs are byte for byte those of release 1.7 (SHA-256 ``daf25498...`` for the base,
``78ba777d...`` for the ECO), and the merged GDS files differ from release 1.7's only in the dates
of their library and structure headers (compared record by record with the dates blanked).
``record`` passed 18 of 18 on each, and the lock was compared::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 991 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1741 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN rxfe (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 429 s
    PASS  mutants      2 of 2 items passed, 967 s
            note: nothing fails under the pending row rxfe_eco:mutants:all in signoff 1.6d: remove the row if its fault is mended
    PASS  drc          3 of 3 items passed, 1985 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxfe_eco: 31 passed; not applicable: rebuilt, levels, faults

The base's draw left mutants 17 and 29 undecided at the check's CPU limit, as in every draw of
release 1.7's RTL. The ECO's draw proved 29 equivalent within the limit this time, as every draw
of releases 1.5 and 1.6 did and no draw of release 1.7's RTL before it, and reached the bar of 26
of 30, so the ECO's verdict is SIGNOFF PASS. Every other check passed on both layouts.

Every project check passed on both layouts: the unit benches, the per-tone EVM, the spare cells,
``check-forward-item``, ``check-fill-set``, ``check-queue-room``, ``check-spaced-writes``, scan
shift through 8 chains of 637 to 647 flops, the four-state reset check (69 clock gate enables on
the RTL, 72 on the netlist), requirement 7 on the routed netlists (50.90 dB), the clock tree at
three corners, TopMetal2, listening power (4.311 mW on both), the workload with counted SRAM
states (31.774 mW on both) and the start utilization (51.01%, target 53.00%). ``make signoff``
took 78 minutes and ends in FAIL, because the base's verdict is not SIGNOFF PASS::

    signoff: the verdict of build/signoff/rxfe is not SIGNOFF PASS
    signoff: FAIL

Views
-----

``make views`` and ``make check-views`` took 3 min 23 s together, and the check passed 58 of 58
items, the Liberty views within 2.0, 1.5 and 1.1 ps of flat timing at the slow, typical and fast
corners. Every view equals release 1.7's byte for byte (LEF, Liberty, netlists, SDC), but for
the date line of each SPEF and the header dates of the GDS.

Release runs
------------

::

    taskset -c 0-6 signoff run signoff/rxfe.toml --release -j 7 --out build/release/rxfe          21 min
    taskset -c 0-6 signoff run signoff/rxfe_eco.toml --release -j 7 --out build/release/rxfe_eco  22 min

::

    PASS  drc          3 of 3 items passed, 847 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  mutants      1 of 2 items passed, 992 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL rxfe (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       9 of 9 items passed, 461 s
    PASS  drc          3 of 3 items passed, 867 s
    FAIL  mutants      1 of 2 items passed, 1050 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: tool: ...]
    SIGNOFF FAIL rxfe_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The ECO's release run left mutant 29 undecided at the limit, so it fails on the tool item, as does
the base's on 17 and 29. Release 1.8 is therefore not signed off at the release bars. Its ECO
reached SIGNOFF PASS in ``make signoff``, and every check but the mutant draws passes on both
configurations in every run.

Mutant draws
------------

=======================  ================  ===============  ========================
Draw                     Over all modules  Control logic    Survivors (all)
=======================  ================  ===============  ========================
Base, make signoff       24 of 30          16 of 20         3, 12, 17, 18, 22, 29
ECO, make signoff        26 of 30          16 of 20         3, 12, 18, 22
Base, release run        24 of 30          16 of 20         3, 12, 17, 18, 22, 29
ECO, release run         25 of 30          16 of 20         3, 12, 18, 22, 29
=======================  ================  ===============  ========================

The ECO's pending row ``rxfe_eco:mutants:all`` was not removed, although the command notes that
nothing failed under it in ``make signoff``: the proof of 29 stopped at the limit in the release
run a few minutes later, in the three draws of run mutants-09 and in the draw of ``make ci`` (run
mutants-10), and without the row each of those fails, ``make ci`` included. CI's draw on the
clean clone after the release proved 29 again (section CI). The row now names this run.

CI
--

``.ci/run`` (``make check-tools`` and ``make ci``) passed on a clean clone of ``8e64a33``, which
adds only documents and run records to the release commit, in 19 min 21 s alone on the machine
with an empty home folder. Its mutant draws ran side by side on cores 0 to 6 and 7 to 14 (run
mutants-10 gives the method): the base's ended OPEN at 24 of 30 on its row, and the ECO's proved
mutant 29 within the limit and passed at 26 of 30, with the command's note to remove the row::

    ci-mutants: base
    OPEN  mutants      1 of 2 items passed, 231 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    ci-mutants: eco
    PASS  mutants      2 of 2 items passed, 212 s
    ci-mutants: pass

Of the seven draws of the ECO on release 1.7's RTL run alone on their cores, two proved 29.

Not checked
-----------

The release runs shared the machine with the ECO's ``make signoff`` run, on cores of their own,
which can only slow the time-limited proofs of the mutant draws. ``runs/signoff.csv`` was not
renewed, since every figure lies within 2% of it.
