release-1.0: clean rebuild and release run
==========================================

Release 1.0 was cut from commit ``9f042ee``. A fresh clone of that commit, with an empty build
folder, ran ``make signoff`` on eight threads (33 minutes), then ``make views`` and ``make
check-views``, and then ``signoff run signoff/rxfe.toml --release``. The later commits on main
change only the CI plumbing (``make check-tools``), the default make goal and the documents, none
of which enters the layout.

make signoff
------------

::

    PASS  record       18 of 18 items passed, 0 s
    figures: bench_symbol_cycles=409.42 bench_symbol_tones=56 bench_image_rejection_db=50.9
      synth_cells=57826 ... power_mw=50.624 setup_slack_ns=0.83639 hold_slack_ns=0.028172
    SIGNOFF PASS rxfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check-scan: PASS (8 chains in build/flow/results/final.v)
    check-xstate: PASS (RTL and build/flow/results/final.v)
    check-irr-netlist: PASS (image_rejection_db 50.90 in 16.2 s)
    check-clock-tree: PASS (slow, typical and fast)
    check_topmetal: PASS (nothing on TopMetal2, no spacing violation)
    tone_check: PASS, worst tone at -27.4 dB
    check_utilization: PASS (core utilization 60.21%, ...)
    signoff: PASS

Every figure of the sign-off command equals ``runs/signoff.csv`` from run closure-01 (the
``record`` check), and the final DEF is byte for byte the one of run closure-01, so the layout is
rebuilt exactly from the committed files. The README's figures are those of this run.

Views
-----

``make views`` rebuilt every view, and ``make check-views`` gave the result of run views-02: 52
items passed and 6 failed, the six being the hold time of ``sts_ready`` in the Liberty views,
38.4 ps (slow), 24.1 ps (typical) and 15.6 ps (fast) more than flat timing needs.

Release run
-----------

``signoff run signoff/rxfe.toml --release`` on the same build (17 minutes) applied the release
bars and gave the same verdict, with every figure equal to the record::

    PASS  rtl          7 of 7 items passed, 1014 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report marks the run as a release with nothing left unrun. The sign-off command does not
judge the items that ``signoff/pending`` lists under the project's own keys, so these stay open
beside the verdict: the starting utilization of 60.21% against 53%, the IQ seed on an echo with
no carrier offset (35.4 dB), full-band data at a 618 kHz offset (28.0 dB), and the ``sts_ready``
hold arc of the Liberty views. The block is therefore released with its verdict and those open
items, and it is not signed off at every target of the specification.
