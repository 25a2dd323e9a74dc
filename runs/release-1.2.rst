release-1.2: clean rebuild and release run
==========================================

Release 1.2 was cut from commit ``bbf46d8``, whose RTL, constraints, flow and scripts are those
of run power-02 (commit ``d4333a3``). A fresh clone of that commit, with an empty build folder,
ran ``make signoff`` on eight threads (31 minutes), then ``make views`` and ``make check-views``,
and then ``signoff run signoff/rxfe.toml --release``. The later commits on main change only
documents and run records, none of which enters the layout.

make signoff
------------

::

    PASS  lock         3 of 3 items passed
    PASS  power        3 of 3 items passed, 367 s
    PASS  rtl          7 of 7 items passed, 816 s
    OPEN  mutants      1 of 2 items passed, 830 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1613 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN rxfe (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    check-xstate: PASS (RTL and build/flow/results/final.v)          # 69 clock gate enables known
    check-irr-netlist: PASS (image_rejection_db 50.90 in 14.5 s)
    listen-power: PASS (3.722 mW, aim at most 8.455 mW)
    sram-power: PASS (31.193 mW with the counted SRAM states, aim at most 36 mW)
    check_utilization: PASS (core utilization 50.07%, ...; target at most 53.00%)
    signoff: FAIL

Every figure of the sign-off command equals ``runs/signoff.csv`` from run power-02 (the
``record`` check), and the final DEF is byte for byte the one of run power-02, so the layout is
rebuilt exactly from the committed files. Every project check passed: scan shift through 8
chains, the four-state reset check with every clock gate's enable on the RTL and the routed
netlist, requirement 7 on the routed netlist (50.90 dB), the clock tree at three corners,
TopMetal2 empty, the per-tone EVM on flat and two-path channels (worst -27.4 dB), the listening
power, the workload with the counted SRAM states, and the utilization at the start of placement
against its 53.00% target. Every check of the sign-off command passed except the mutant check's
draw over all modules, which ``signoff/pending`` lists, so the verdict is SIGNOFF OPEN and
``make signoff`` reports its failure, since only SIGNOFF PASS passes there. The survivors are the
five of run mutants-04, each rerun and answered there.

Views
-----

``make views`` rebuilt every view and ``make check-views`` passed all 58 items, in 3 min 14 s
together. The Liberty views, written one corner and mode a session, carry the timing through the
69 clock gates to the ports and agree with flat timing of the routed block within 3.1 ps at the
slow corner, 1.7 ps at the typical and 1.1 ps at the fast one, in both modes.

Release run
-----------

``signoff run signoff/rxfe.toml --release`` on the same build (16 minutes) applied the release
bars. A release admits no open item, so the mutant check that ``make signoff`` counted as open
fails here, with the same figure and the same survivors, and every other check passes with every
figure equal to the record::

    PASS  drc          3 of 3 items passed, 651 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  mutants      1 of 2 items passed, 747 s
    PASS  rtl          7 of 7 items passed, 958 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL rxfe (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The release run leaves out the kit's extra DRC rules for a block of over 10,000 cells, which
``make signoff`` ran and passed. Release 1.2 is therefore not signed off: the mutant check's draw
over all modules catches 25 of 30 against a bar of 26 (run mutants-04). Its power aims, every
target of the specification that sign-off and the project's checks measure, and every other
check of the sign-off command are met.

In the release run the time-limited proof of mutant 29 (bit 3 of the equalizer's ``item``) did
not finish, so 29 stayed a survivor and its replacement 33 was not drawn: survivors 3, 12, 18, 22
and 29, again 25 of 30. Mutant 29 holds the bit at 0 in the phase that waits for the forward
transform, where ``item`` is 128 and the bit is already 0, and no port can show it (runs
mutants-02 and mutants-04). The two items on the image-rejection seed stay open beside
the verdict, as in release 1.1.
