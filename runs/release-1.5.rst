release-1.5: clean rebuild with the end-marker fix, views and release runs
=========================================================================

Release 1.5 was cut from commit ``33733ae``. Against release 1.4 it changes the RTL of the reorder
unit after freeze (the end-marker room counts the marker taken in the cycle before, and end
markers are popped at most one every 4 cycles), holds the signal pins at their release 1.3
positions in the flow, makes ``test=marker_burst`` a sign-off run of both benches, and adds the
formal check that stands in for the mutant draw's proof of mutant 29 (run marker-room-01). A fresh
clone with an empty build folder ran ``make signoff SPARE_CORES=0``, which runs the base's
sign-off and then the ECO's, each alone on eight cores, so that no proof of the mutant draw runs
beside another sign-off run. Then came ``make views`` and ``make check-views``, and the release run
of each configuration.

make signoff
------------

Both final DEFs are byte for byte those of run marker-room-01 (SHA-256 ``192f07cd...`` for the
base, ``18a30e3b...`` for the ECO), and every figure of both sign-off runs equals
``runs/signoff.csv`` (the ``record`` check, 18 of 18 on each)::

    PASS  bench        14 of 14 items passed, 41 s
    PASS  gatesim      22 of 22 items passed, 568 s
    OPEN  mutants      1 of 2 items passed, 1002 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1836 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN rxfe (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       9 of 9 items passed, 281 s
    PASS  mutants      2 of 2 items passed, 1022 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxfe_eco: 31 passed; not applicable: rebuilt, levels, faults

The base's draw left mutant 29 undecided at the check's CPU limit, alone on its cores as in the
two earlier whole draws of this RTL, so it caught 25 of 30 with the survivors 3, 12, 18, 22 and
29. The ECO's draw proved 29 equivalent, caught 33 and reached 26 of 30 (survivors 3, 12, 18 and
22), and 16 of 20 in control logic. The bench's 11 runs, ``test=marker_burst`` among them, pass
on the synthesized and routed netlists of both layouts (``gatesim``).

Every project check passed on both layouts: the unit benches (front end 22, back end 73 items,
command handler and BIST benches), the per-tone EVM (worst -27.4 dB), the spare cells (2,382
kept), ``check-forward-item`` (the proof for mutant 29), scan shift through 8 chains, the
four-state reset check (69 clock gate enables on the RTL, 72 on the netlist), requirement 7 on
the routed netlist (50.90 dB), the clock tree at three corners, TopMetal2, listening power (4.474
and 4.475 mW), the workload with counted SRAM states (31.949 and 31.950 mW) and the start
utilization (51.10% with the spares, target 53.00%). ``make signoff`` took 72 minutes and ends in
FAIL, because the base's verdict is OPEN::

    signoff: the verdict of build/signoff/rxfe is not SIGNOFF PASS
    signoff: FAIL

Views
-----

``make views`` and ``make check-views`` took 3 min 41 s together and passed 58 of 58 items. The
Liberty views agree with flat timing of the routed ECO within 1.8 ps at the slow corner, 1.6 ps
at the typical and 1.2 ps at the fast one, in both modes. The LEF equals release 1.4's line for
line once the ANTENNA lines are left out: the same outline, 172 pins with the same shapes and the
same obstructions. Only the pins' antenna values differ.

Release runs
------------

``signoff run signoff/rxfe.toml --release`` (19 minutes, on seven cores) and ``signoff run
signoff/rxfe_eco.toml --release`` (17 minutes, alone on eight cores afterwards) ran on the same
build. The release bars admit no open item, so the base's tool item fails there::

    FAIL  mutants      1 of 2 items passed, 957 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: tool: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL rxfe (not signed off): 29 passed; failed: mutants

    PASS  frozen       9 of 9 items passed, 378 s
    PASS  drc          3 of 3 items passed, 846 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 936 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxfe_eco: 31 passed; not applicable: rebuilt, levels, faults

The base's release draw again left mutant 29 undecided (25 of 30), and the ECO's proved it and
caught 26 of 30 and 16 of 20. Every other check of both release runs passed. The release runs
leave out the kit's extra DRC rules for a block of over 10,000 cells, which ``make signoff`` ran
and passed on both layouts.

Verdict
-------

The ECO, the configuration whose views are handed over, passes the sign-off command in ``make
signoff`` and at the release bars, and every project check passes on both layouts. The base passes
every check but the mutant draw, whose proof of the equivalent mutant 29 stops at the check's CPU
limit in every whole sign-off run of this RTL (of two draws run by themselves, as ``make ci`` runs
them, one proved it); ``signoff/pending`` lists it as a tool item, with ``make check-forward-item``
standing in, so its verdict is OPEN in ``make signoff`` and FAIL at the release bars. Because ``make
signoff`` passes only on SIGNOFF PASS from both configurations, it ends in FAIL, and release 1.5 is
not signed off as a whole. Release 1.1 remains the last release signed off. The end-marker defect of
release 1.4 is closed: its row left ``signoff/pending``, and ``test=marker_burst`` passes on the RTL
and every netlist of both. Open in ``signoff/pending``: the base's mutant draw (tool), reports lost
behind a controller that polls STATUS through a burst of markers, and the two items on the
image-rejection seed.