signoff-clean-01: make signoff from a clean checkout
===================================================

``make signoff`` ran in a fresh clone of commit eaf37a8 (RTL as frozen), with an empty build
folder, on seven threads: synthesis, floorplan, placement, clock tree, routing, GDS, the sign-off
command whole and then the project's own checks, in 31 minutes. Every figure of the sign-off
command came out equal to ``runs/signoff.csv`` (its ``record`` check passed), so the layout of
run route-01 is rebuilt exactly from the committed files.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  bench        13 of 13 items passed, 35 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  placement    3 of 3 items passed, 73 s
    PASS  antenna      1 of 1 items passed, 89 s
    PASS  crossings    3 of 3 items passed, 101 s
    PASS  coverage     3 of 3 items passed, 128 s
    PASS  grid         7 of 7 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  electrical   19 of 19 items passed, 192 s
    PASS  parasitics   3 of 3 items passed, 194 s
    PASS  slack        42 of 42 items passed, 196 s
    PASS  corners      12 of 12 items passed, 207 s
    PASS  exceptions   3 of 3 items passed, 363 s
    PASS  constrained  19 of 19 items passed, 363 s
    PASS  clocks       10 of 10 items passed, 363 s
    PASS  sdc          20 of 20 items passed, 368 s
    PASS  power        3 of 3 items passed, 397 s
    PASS  routing      6 of 6 items passed, 411 s
    PASS  ir           2 of 2 items passed, 620 s
    PASS  macros       15 of 15 items passed, 621 s
    PASS  gatesim      20 of 20 items passed, 627 s
    PASS  lvs          12 of 12 items passed, 740 s
    PASS  mutants      2 of 2 items passed, 1252 s
    PASS  rtl          7 of 7 items passed, 1470 s
    PASS  drc          3 of 3 items passed, 1699 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks that followed:

=====================================  ==================================================
Check                                  Result
=====================================  ==================================================
Scan shift (routed netlist)            pass, 8 chains of 710 flops
Four-state reset                       pass on the RTL and on the routed netlist
Requirement 7 (routed netlist)         pass, 47.70 dB in 2.9 s
Clock tree                             pass at the slow and fast corners
TopMetal2                              pass, nothing drawn
Utilization                            53.00% at the start of placement, 53.49% final
Per-tone EVM, flat and two-path        fail on the two-path channel (-23.7 dB legacy,
                                       -17.4 dB HT-mixed, limit -25 dB), listed as open
=====================================  ==================================================

``make signoff`` therefore ends in FAIL, on the tone check alone, which stands in
``signoff/pending`` as tone-evm-two-path.
