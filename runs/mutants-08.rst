mutants-08: the whole mutant draw with the polling run
======================================================

Release 1.6 adds ``test=report_polling`` to the base bench and carries it in ``test=lost_reports``
of the patched bench (run report-polling-01), and leaves the RTL of release 1.5 as it is. The
whole mutant check was drawn again with the new benches, with the default seed, no
``mutants.keep`` and no change made for the draw, each configuration alone on the pinned cores::

    taskset -c 7-14 signoff run signoff/rxfe.toml --only mutants -j 8        (234 s)
    taskset -c 7-14 signoff run signoff/rxfe_eco.toml --only mutants -j 8    (after it, 241 s)

Results
-------

=================  ================  ===============  ====================  =================================
Draw               Over all modules  Control logic    Survivors (all)       Survivors (control)
=================  ================  ===============  ====================  =================================
Base               25 of 30          16 of 20         3, 12, 18, 22, 29     98, 102, 103, 105
ECO (patched RTL)  26 of 30          16 of 20         3, 12, 18, 22         98, 102, 103, 105
=================  ================  ===============  ====================  =================================

The base's check ended OPEN on its pending row, whose reason is the tool item::

    OPEN  mutants      1 of 2 items passed, 234 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

The proof of mutant 29 (``rxfe_equalizer.sv:664``, bit 3 of ``item`` stuck at 0 where ``item`` is
loaded with 0) stopped at the check's CPU limit on the base once more, as in every whole run of
release 1.5, while the ECO's draw proved it equivalent (4 proved, 26 of 30). The row
``rxfe:mutants:all`` stays, with ``make check-forward-item`` standing in. The new runs caught no
mutant that the benches of release 1.5 let survive, and lost none that they caught: the survivors
are those of run marker-room-01.

The survivors 3, 12 and 22 have no input that reaches them and 18 is equivalent (verification
chapter, section Mutants). The control-logic draw keeps its four survivors, above its bar of 70%.

Not checked
-----------

No draw with another seed was run, and no mutant was tried on a netlist. The release run draws
both configurations again.
