release-1.9: clean rebuild of the mended RTL, views and release runs
====================================================================

Release 1.9 was cut from commit ``656ff16``, which carries the RTL, bench and chapters of run
port-faults-01 and the renewed ``runs/signoff.csv``. A fresh clone beside the folder of locked
limits, with an empty build folder, ran ``make signoff`` with the default split: the base's
sign-off on cores 7 to 14 and the ECO's on cores 0 to 6, side by side, then the project checks
of both. It took 43 minutes. The release run of the base ran on cores 0 to 6 once the ECO's
sign-off had ended, that of the ECO on cores 7 to 14 once the project checks had ended, each with
its own ``--out``, and ``make views`` and ``make check-views`` ran on cores 4 to 6 beside them.

make signoff
------------

The final DEFs are byte for byte those of the build in which run port-faults-01's layouts were
made (SHA-256 ``ca03c2e5...`` for the base, ``06f31544...`` for the ECO). The record check
passed 18 of 18 on each, against the figures renewed before the cut, and the lock was compared::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 923 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1594 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN rxfe (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 267 s
    OPEN  mutants      1 of 2 items passed, 1350 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1631 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN rxfe_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

Both draws proved mutant 17 and left 29 undecided at the check's CPU limit. The control draws
gave 15 of 20 against a bar of 14: the survivors 98, 103, 104 and 106 are release 1.8's 98, 102,
103 and 105 under new numbers, and 101, ``lag16_valid`` left out of the delay line's busy, is new
with the new term. Every other check passed on both layouts.

Every project check passed on both layouts: the unit benches, the per-tone EVM, the spare cells,
``check-forward-item``, ``check-fill-set``, ``check-queue-room``, ``check-spaced-writes``, scan
shift through 8 chains of 637 to 647 flops (634 or 635 without the spares), the four-state reset check (69 clock gate enables
on the RTL, 72 on the netlist), requirement 7 on the routed netlists (52.04 dB), the clock tree
at three corners, TopMetal2, listening power (4.273 mW on both), the workload with counted SRAM
states (31.739 mW on both) and the start utilization (50.82%, target 53.00%)::

    signoff: the verdict of build/signoff/rxfe is not SIGNOFF PASS
    signoff: the verdict of build/signoff/rxfe_eco is not SIGNOFF PASS
    signoff: FAIL

Views
-----

``make views`` and ``make check-views`` took 18 min together on three cores shared with the
release runs, and the check passed 58 of 58 items. The Liberty views agree with flat timing of
the routed ECO within 2.4 ps at the slow corner, 1.3 ps at the typical and 1.0 ps at the fast
one, in both modes.

Release runs
------------

The release bars admit no open item::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 1016 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: tool: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL rxfe (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 227 s
    PASS  mutants      2 of 2 items passed, 736 s
            note: nothing fails under the pending row rxfe_eco:mutants:all in signoff 1.6d: remove the row if its fault is mended
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxfe_eco: 31 passed; not applicable: rebuilt, levels, faults

In the ECO's release run the proof of mutant 29 finished and the draw caught 26 of 30, so the
ECO, whose views are handed over, passes the release bars. The ECO's draw in ``make signoff``
minutes earlier did not, so the pending row stays for the reason that run release-1.8 gives.
The base's three sign-off draws of this RTL did not prove 29, while ``make ci``'s draw on a clean
clone of commit ``e7d836a``, after the release, proved it for the base and the ECO alike (both
PASS 2 of 2, 528 and 196 s).

Proof added after the release
-----------------------------

``make check-delay-busy`` and its self-test were added to ``make ci`` and to ``make signoff``'s
project checks after the release runs, to show that control survivor 101 is equivalent. They read
the delay line from ``rtl/``, which is release 1.9's, and passed on commit ``efb32f7``::

    check-delay-busy: PASS (the five strobes come only with another term of busy, proved by k-induction; all five seen by cycle 1987)
    check-delay-busy-selftest: pass (dp_end comes alone in step 18)

CI
--

``.ci/run`` on a clean clone of ``e7d836a`` (documents and run records on top of the release
commit), with an empty ``HOME``, passed in 23 min 34 s, beside other work on cores 4 to 6. On a
clean clone of ``eb4ef1a`` (the unit benches' busy checks, ``make check-delay-busy`` and the
documents and records of the release), alone on the machine with an empty ``HOME``, it passed in
15 min 8 s. The base's mutant draw there left mutant 29 at the limit (OPEN, 25 of 30, 228 s) and
the ECO's proved it (PASS 2 of 2, 226 s)::

    ci-mutants: base
    OPEN  mutants      1 of 2 items passed, 228 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent); ... [open: tool: ...]
    ci-mutants: eco
    PASS  mutants      2 of 2 items passed, 226 s
    check-delay-busy: PASS (the five strobes come only with another term of busy, proved by k-induction; all five seen by cycle 1987)
    check-delay-busy-selftest: pass (dp_end comes alone in step 18)

On a clean clone of ``2b87f6b`` (this record's CI section), alone with an empty ``HOME``, it
passed in 15 min 48 s, the base's draw again leaving 29 at the limit (OPEN, 25 of 30) and the
ECO's proving it (PASS 2 of 2). On a clean clone of ``28762fb`` (the interface and command
handler chapters' rule for ``STATUS`` bit 3), alone with an empty ``HOME``, it passed in
18 min 50 s with both draws leaving 29 at the limit, which the two tool items keep from failing
CI::

    ci-mutants: base
    OPEN  mutants      1 of 2 items passed, 242 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent); ... [open: tool: ...]
    ci-mutants: eco
    OPEN  mutants      1 of 2 items passed, 228 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent); ... [open: tool: ...]
    ci-mutants: pass

On a clean clone of ``158acd1`` (the draw counts above), alone with an empty ``HOME``, it passed
in 17 min 33 s with both draws proving 29 (PASS 2 of 2, 217 and 211 s). Of the five draws of
``make ci`` on clean clones after the release, the base's proved 29 in two and the ECO's in four.

Not checked
-----------

The GDS files were not compared with an earlier build, since the layouts are new. The views were
not compared with release 1.8's, which are not on this machine.
