release-1.1: clean rebuild and release run
==========================================

Release 1.1 was cut from commit ``b6337a9``, whose RTL, constraints, flow and scripts are those
of run area-02. A fresh clone of that commit, with an empty build folder, ran ``make signoff`` on
eight threads (27 minutes), then ``make views`` and ``make check-views``, and then ``signoff run
signoff/rxfe.toml --release``. The later commits on main change only documents, run records and
the folder of the trial synthesis table's script, none of which enters the layout.

make signoff
------------

::

    PASS  lock         3 of 3 items passed
    PASS  drc          3 of 3 items passed, 1448 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_symbol_cycles=409.42 bench_symbol_tones=56 bench_image_rejection_db=50.9
      synth_cells=47051 ... power_mw=45.044 setup_slack_ns=1.0103 hold_slack_ns=0.004669
    SIGNOFF PASS rxfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check_utilization: PASS (core utilization 50.34%, ...; target at most 53.00%)
    check_utilization: measured (core utilization 52.07%, ...; no target at this stage)
    signoff: PASS

Every figure of the sign-off command equals ``runs/signoff.csv`` from run area-02 (the
``record`` check), and the final DEF is byte for byte the one of run area-02, so the layout is
rebuilt exactly from the committed files. Every project check passed: scan shift through 8
chains, the four-state reset check on the RTL and the routed netlist, requirement 7 on the routed
netlist (50.90 dB), the clock tree at three corners, TopMetal2 empty, the per-tone EVM on flat
and two-path channels (worst -27.4 dB), and the utilization at the start of placement against
its 53.00% target.

Views
-----

``make views`` rebuilt every view in 2 min 42 s together with the read-back, and ``make
check-views`` passed all 58 items. The Liberty views agree with flat timing of the routed block
within 2.7 ps at the slow corner, 1.2 ps at the typical and 0.7 ps at the fast one, in both
modes, including the hold time of ``sts_ready``.

Release run
-----------

``signoff run signoff/rxfe.toml --release`` on the same build (13.5 minutes) applied the release
bars and gave the same verdict, with every figure equal to the record::

    PASS  drc          3 of 3 items passed, 651 s
    PASS  mutants      2 of 2 items passed, 704 s
    PASS  rtl          7 of 7 items passed, 804 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run notes that it leaves out the kit's extra DRC rules for a block of over 10,000
cells, which ``make signoff`` ran and passed. The sign-off command does not judge the items that
``signoff/pending`` lists under the project's own keys, so two stay open beside the verdict: the
IQ seed on an echo with no carrier offset (35.4 dB) and full-band data at a 618 kHz offset
(28.0 dB), both outside requirement 7's case, which passes at 50.90 dB on the routed netlist.
