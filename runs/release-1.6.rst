release-1.6: clean rebuild with the polling rule, views and release runs
=========================================================================

Release 1.6 was cut from commit ``1726a45``. Against release 1.5 it changes no RTL, constraint,
flow or layout script. It adds the controller's rule for reading status during packet traffic
to the interface chapter and the integration notes, ``test=report_polling`` to the base bench
and to ``test=lost_reports`` of the patched bench (run report-polling-01), the bench model's
limit of 16 entries in the FFT engine's queue, ``make antenna-strict``, ``make corner-power`` and
``make probe-queue-overflow``, and a ``make ci`` that draws only the ECO's mutants (run
mutants-08). A fresh clone with an empty build folder ran ``make signoff SPARE_CORES=0``, which
runs the base's sign-off and then the ECO's, each alone on eight cores. Then came ``make views``
and ``make check-views`` in the same clone, and the release run of each configuration.

make signoff
------------

Both final DEFs are byte for byte those of release 1.5 and run marker-room-01 (SHA-256
``192f07cd...`` for the base, ``18a30e3b...`` for the ECO), and every figure of both sign-off
runs equals ``runs/signoff.csv`` (the ``record`` check, 18 of 18 on each). The final GDS files
differ from release 1.5's in 3,296 bytes, all of them in the dates of the library and structure
headers: read record by record with those dates set to zero, each equals its release 1.5
counterpart, while base and ECO still differ from each other::

    PASS  bench        15 of 15 items passed, 43 s
    PASS  gatesim      24 of 24 items passed, 633 s
    OPEN  mutants      1 of 2 items passed, 1057 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 2000 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN rxfe (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  frozen       9 of 9 items passed, 447 s
    PASS  mutants      2 of 2 items passed, 1093 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxfe_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone stood outside the folder that holds the locked limits, so ``lock`` had nothing to
compare there. The release runs below ran from a clone of the same commit beside that folder and
compared it.

The base's draw left mutant 29 undecided at the check's CPU limit, as in every whole draw of this
RTL, and caught 25 of 30 (survivors 3, 12, 18, 22 and 29). The ECO's draw proved 29 equivalent
and reached 26 of 30 (survivors 3, 12, 18 and 22), and both drew 16 of 20 in control logic. The
bench's 12 runs, ``test=report_polling`` among them, pass on the RTL and on the synthesized and
routed netlists of both layouts (``bench`` and ``gatesim``), the patched bench's
``test=lost_reports`` with the polling cases included.

Every project check passed on both layouts: the unit benches (front end 22, back end 73 items,
command handler and BIST benches), the per-tone EVM (worst -27.4 dB), the spare cells (2,382
kept), ``check-forward-item``, scan shift through 8 chains of 638 to 654 flops (5,153 with the 81
spare flops), the four-state reset check (69 clock gate enables on the RTL, 72 on the netlist),
requirement 7 on the routed netlist (50.90 dB), the clock tree at three corners, TopMetal2,
listening power (4.474 and 4.475 mW), the workload with counted SRAM states (31.949 and 31.950
mW) and the start utilization (51.10% with the spares, target 53.00%). ``make signoff`` took 81
minutes and ends in FAIL, because the base's verdict is OPEN::

    signoff: the verdict of build/signoff/rxfe is not SIGNOFF PASS
    signoff: FAIL

Views
-----

``make views`` took 1 min 58 s and ``make check-views`` 1 min 46 s, and the check passed 58 of 58
items. The Liberty views agree with flat timing of the routed ECO within 1.8 ps at the slow
corner, 1.6 ps at the typical and 1.2 ps at the fast one, in both modes, as in release 1.5. The
LEF equals the one of run marker-room-01 byte for byte. The other views were not compared byte
for byte with release 1.5's, whose build folder was not kept, but they come from the same DEFs
through the same scripts.

Release runs
------------

``signoff run signoff/rxfe_eco.toml --release`` (22 minutes, alone on eight cores) and then
``signoff run signoff/rxfe.toml --release`` (22 minutes, on the same cores) ran from a second
clone of ``1726a45`` on the same build folder, where the lock was compared. The release bars
admit no open item, so the base's tool item fails there::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 422 s
    PASS  drc          3 of 3 items passed, 856 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1008 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxfe_eco: 31 passed; not applicable: rebuilt, levels, faults

    FAIL  mutants      1 of 2 items passed, 1005 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: tool: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL rxfe (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The release runs leave out the kit's extra DRC rules for a block of over 10,000 cells, which
``make signoff`` ran. Release 1.6 is therefore signed off for its ECO, whose views are handed
over, and not as a whole. Release 1.1 remains the last release that ``make signoff`` passed.

The bench check's simulator CPU time was 18.1 s on the base and 19.2 s on the ECO in ``make
signoff`` (37.3 s together), and 18.0 s and 22.4 s in the release runs (40.4 s together), so the
two benches stay under 40 s together in the first and not in the second.

Not checked
-----------

The views other than the LEF were not compared byte for byte with release 1.5's. The base's mutant
draw was undecided on mutant 29 in all three of its draws of this release (``make signoff``, the
release run and run mutants-08), so its tool item stands.
