release-1.3: clean rebuild of the base and its ECO, views and release runs
==========================================================================

Release 1.3 was cut from commit ``ad1462d``. A fresh clone of it, with an empty build folder, ran
``make signoff`` on the machine's fifteen cores (the base's sign-off on eight, the ECO's beside it
on seven) in 35 minutes, then ``make views`` and ``make check-views``, and then the release run of
each sign-off configuration, side by side. An earlier clean rebuild at ``f705880`` stopped the
ECO's sign-off at once, because ``make signoff`` did not yet apply the patch or synthesize the
patched RTL; ``ad1462d`` makes it do both.

make signoff
------------

Both final DEFs are byte for byte those of run change-01, and every figure of both sign-off runs
equals ``runs/signoff.csv`` (the ``record`` check, 18 of 18 on each)::

    PASS  drc          3 of 3 items passed, 1506 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN rxfe (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed, 269 s
    OPEN  mutants      1 of 2 items passed, 1161 s
    PASS  drc          3 of 3 items passed, 1465 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN rxfe_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

Every check of both runs passed but the mutant draw over all modules, 25 of 30 against a bar of 26
on each, which ``signoff/pending`` lists. Every project check passed: on the base the unit
benches (front end 22, back end 66 faults caught, command handler and BIST benches), the per-tone
EVM (worst -27.4 dB), the spare cells (1,920 kept), scan shift through 8 chains, the four-state
reset check (69 clock gate enables on the RTL, 72 on the netlist), requirement 7 on the routed
netlist (50.90 dB), the clock tree at three corners, TopMetal2, listening power (4.312 mW),
the workload with counted SRAM states (31.682 mW) and the start utilization (51.02% with the
spares, target 53.00%); on the ECO, with its layout and the patched RTL, scan shift, the
four-state check, requirement 7 (50.90 dB), the clock tree, TopMetal2, listening power (4.314 mW)
and the counted SRAM states (31.684 mW). ``make signoff`` therefore ends in ``signoff: FAIL``
only because the verdicts are SIGNOFF OPEN, as it must.

Views
-----

``make views`` wrote every view from the ECO's layout in 1 min 39 s, and ``make check-views``
passed 58 of 58 items in 1 min 17 s. The Liberty views agree with flat timing of the routed ECO
within 3.0 ps at the slow corner, 1.8 ps at the typical and 1.2 ps at the fast one, in both modes.

Release runs
------------

``signoff run signoff/rxfe.toml --release`` (13.7 minutes) and ``signoff run
signoff/rxfe_eco.toml --release`` (16.2 minutes) ran side by side on the same build. A release
admits no open item, so the mutant check that ``make signoff`` counted as open fails in both, with
the same figure and the same survivors (3, 12, 18, 22 and 33), and every other check passes with
every figure equal to the record::

    PASS  drc          3 of 3 items passed, 587 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  mutants      1 of 2 items passed, 712 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL rxfe (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       9 of 9 items passed, 270 s
    PASS  drc          3 of 3 items passed, 677 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  mutants      1 of 2 items passed, 846 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL rxfe_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The release runs leave out the kit's extra DRC rules for a block of over 10,000 cells, which
``make signoff`` ran and passed on both layouts.

Release 1.3 is therefore not signed off, for the same cause as release 1.2: the mutant check's
draw over all modules catches 25 of 30 on the base and on the ECO (runs mutants-04 to mutants-06,
change-01). Every target of the specification, every aim of release 1.2, the ECO's own targets
and every other check of the sign-off command are met on both layouts. Release 1.1 remains the
last release signed off. The two items on the image-rejection seed stay open beside the verdict.
