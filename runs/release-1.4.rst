release-1.4: clean rebuild with the tone timing checks, views and release runs
==============================================================================

Release 1.4 was cut from commit ``f7d8c37``. Its RTL, constraints, flow and layout scripts are
those of release 1.3, and it adds the tone timing rules of the interface chapter, the bench's
timing model, the ``check-marker-burst`` check and the documents. A fresh clone with an empty
build folder ran ``make signoff`` on the machine's fifteen cores (the base's sign-off on eight,
the ECO's beside it on seven) in 43 minutes, then ``make views`` and ``make check-views``, and then
the release run of each sign-off configuration, side by side.

make signoff
------------

Both final DEFs are byte for byte those of release 1.3, rebuilt from ``ad1462d`` in a clean clone
for this comparison (SHA-256 ``fb597193...`` for the base, ``1bb4b8ce...`` for the ECO), and every
figure of both sign-off runs equals ``runs/signoff.csv`` (the ``record`` check, 18 of 18 on
each)::

    PASS  bench        13 of 13 items passed, 32 s
    PASS  gatesim      20 of 20 items passed, 569 s
    PASS  mutants      2 of 2 items passed, 1023 s
    PASS  drc          3 of 3 items passed, 1872 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  bench        15 of 15 items passed, 76 s
    PASS  frozen       9 of 9 items passed, 379 s
    PASS  gatesim      24 of 24 items passed, 809 s
    PASS  mutants      2 of 2 items passed, 1436 s
    PASS  drc          3 of 3 items passed, 1799 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxfe_eco: 31 passed; not applicable: rebuilt, levels, faults

Both draws caught 26 of 30 over all modules and 16 of 20 in control logic, with mutant 33 caught
by the tone timing check, as in run mutants-07. The bench's runs, timing model included, pass on
the synthesized and routed netlists of both layouts (``gatesim``).

Every project check passed but one: on the base the unit benches (front end 22, back end 66
faults caught, command handler and BIST benches), the per-tone EVM (worst -27.4 dB), the spare
cells (1,920 kept), scan shift through 8 chains, the four-state reset check (69 clock gate enables
on the RTL, 72 on the netlist), requirement 7 on the routed netlist (50.90 dB), the clock tree at
three corners, TopMetal2, listening power (4.312 mW), the workload with counted SRAM states
(31.682 mW) and the start utilization (51.02% with the spares, target 53.00%); on the ECO the same
set with its layout and the patched RTL (50.90 dB, 4.314 mW, 31.684 mW). ``check-marker-burst``
failed on both, as ``signoff/pending`` lists::

    check-marker-burst: FAIL (simulator exit 1), listed in signoff/pending as marker-burst
    signoff: check-marker-burst failed
    check-marker-burst: FAIL (simulator exit 1), listed in signoff/pending as marker-burst
    signoff: check-marker-burst of the ECO failed
    signoff: FAIL

Views
-----

``make views`` wrote every view from the ECO's layout in 1 min 42 s, and ``make check-views``
passed 58 of 58 items in 1 min 33 s. The Liberty views agree with flat timing of the routed ECO
within 3.0 ps at the slow corner, 1.8 ps at the typical and 1.2 ps at the fast one, in both modes.

Release runs
------------

``signoff run signoff/rxfe.toml --release`` (16.7 minutes) and ``signoff run
signoff/rxfe_eco.toml --release`` (18.9 minutes) ran side by side on the same build, and both pass
the release bars, which admit no open item::

    PASS  drc          3 of 3 items passed, 693 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 845 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       9 of 9 items passed, 299 s
    PASS  drc          3 of 3 items passed, 801 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 962 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxfe_eco: 31 passed; not applicable: rebuilt, levels, faults

Each release run drew the mutants again and caught 26 of 30 over all modules (survivors 3, 12, 18
and 22) and 16 of 20 in control logic. The release runs leave out the kit's extra DRC rules for a
block of over 10,000 cells, which ``make signoff`` ran and passed on both layouts.

Verdict
-------

The sign-off command passes on both configurations, in ``make signoff`` and at the release bars,
for the first time since release 1.1: with the tone timing check the mutant draw reaches its bar.
The project's own ``check-marker-burst`` fails on both, on the end-marker defect of the frozen RTL
that run tone-timing-01 found, so ``make signoff`` ends in FAIL and release 1.4 is not signed off.
Release 1.1 remains the last release signed off. The defect, ``marker-burst``, and the two items on
the image-rejection seed stay open in ``signoff/pending``.
