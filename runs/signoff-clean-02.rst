signoff-clean-02: make signoff of main after release 1.2
========================================================

``make signoff`` ran in a fresh clone of commit ``2347a1f``, with an empty build folder, on eight
threads, in 31 minutes. Since release 1.2 the commit changed only tests, make targets, records and
documents, and ``make signoff`` now also runs ``make unit``. The final DEF is byte-identical to
that of the release 1.2 rebuild, and every figure of the sign-off command equals
``runs/signoff.csv`` (the ``record`` check passed, 18 of 18).

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  bench        13 of 13 items passed, 23 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  placement    3 of 3 items passed, 30 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 51 s
    PASS  crossings    3 of 3 items passed, 68 s
    PASS  coverage     3 of 3 items passed, 92 s
    PASS  parasitics   3 of 3 items passed, 97 s
    PASS  electrical   19 of 19 items passed, 97 s
    PASS  slack        42 of 42 items passed, 102 s
    PASS  corners      12 of 12 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  macros       15 of 15 items passed, 168 s
    PASS  clocks       10 of 10 items passed, 168 s
    PASS  constrained  19 of 19 items passed, 168 s
    PASS  exceptions   3 of 3 items passed, 168 s
    PASS  sdc          20 of 20 items passed, 169 s
    PASS  power        3 of 3 items passed, 320 s
    PASS  routing      6 of 6 items passed, 333 s
    PASS  gatesim      20 of 20 items passed, 400 s
    PASS  ir           2 of 2 items passed, 446 s
    PASS  lvs          12 of 12 items passed, 563 s
    OPEN  mutants      1 of 2 items passed, 761 s
    PASS  rtl          7 of 7 items passed, 771 s
    PASS  drc          3 of 3 items passed, 1400 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    SIGNOFF OPEN rxfe (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The mutant draw is the one of runs power-02 and mutants-05: mutant 29 was proved equivalent, 33
survived, and the proof of 18 did not finish. Every project check of ``make signoff`` passed:

::

    66 passed, 0 failed                      (unit, back end; front end 22, tb_cmd and tb_mbist pass)
    check-scan: PASS (8 chains in build/flow/results/final.v)
    check-xstate: PASS (RTL and build/flow/results/final.v)
    check-irr-netlist: PASS (image_rejection_db 50.90 in 13.6 s)
    check-clock-tree: PASS (slow, typical and fast)
    check_topmetal: PASS (nothing on TopMetal2, no spacing violation)
    tone_check: PASS, worst tone at -27.4 dB
    listen-power: PASS (3.722 mW, aim at most 8.455 mW)
    sram-power: PASS (31.193 mW with the counted SRAM states, aim at most 36 mW)
    check_utilization: PASS (core utilization 50.07%, ...; target at most 53.00%)

``make signoff`` exits with an error because the verdict is SIGNOFF OPEN, not SIGNOFF PASS.

Not run: ``make views``, ``make check-views`` and the release run, since the layout is the release's.
