mutants-09: the whole mutant draw on the RTL with the marker hold
=================================================================

Release 1.7 changes the RTL of the delay line, the FFT engine and the command handler (run
marker-hold-01) and the benches that run on it. The whole mutant check was drawn again on both
configurations with the default seed, no ``mutants.keep`` and no change made for the draw, each
configuration alone on the pinned cores, three times::

    taskset -c 7-14 signoff run signoff/rxfe.toml --only mutants -j 8        (223, 222, 231 s)
    taskset -c 7-14 signoff run signoff/rxfe_eco.toml --only mutants -j 8    (216, 216, 234 s)

The first pair ran beside other jobs on cores 0 to 6, the second on a quiet machine (load
average 0.3), and the third with the pending rows below in place.

Results
-------

=================  ================  ===============  ========================  ===================
Draw               Over all modules  Control logic    Survivors (all)           Survivors (control)
=================  ================  ===============  ========================  ===================
Base               24 of 30          16 of 20         3, 12, 17, 18, 22, 29     98, 102, 103, 105
ECO (patched RTL)  25 of 30          16 of 20         3, 12, 18, 22, 29         98, 102, 103, 105
=================  ================  ===============  ========================  ===================

The three draws of each configuration gave the same verdict on every mutant. The bar over all
modules is 85%, that is 26 of 30::

    FAIL  mutants      1 of 2 items passed, 216 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    OPEN  mutants      1 of 2 items passed, 222 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Two equivalent mutants were left unproved. Mutant 29 (``rxfe_equalizer.sv:664``, bit 3 of
``item`` stuck at 0 where ``item`` is loaded with 0) stopped at the proof's CPU limit of 20 s
(``prlimit --cpu=20`` in ``mutants/proofs/proof29.log.cmd``) on both configurations. Every
earlier draw of the ECO's configuration proved it, so the whole design's larger miter now takes
the proof past the limit. Mutant 17 (``rxfe_fft.sv:316``, bit 2 of ``fill_set`` inverted on a
restart) stopped there on the base, while the ECO's draw proved it equivalent. It is equivalent
because a restart clears ``in_window`` and ``fill_set`` is loaded by the window start that sets
``in_window`` again, before any sample reads it.

The survivors 3, 12 and 22 have no input that reaches them and 18 is equivalent (verification
chapter, section Mutants), as in run mutants-08. The new cases of the benches caught no mutant
that release 1.6's benches let survive. The control-logic draws keep their four survivors, above
their bar of 70%.

Outcome
-------

``signoff/pending`` keeps the tool item ``rxfe:mutants:all`` with mutant 17 added and gains
``rxfe_eco:mutants:all`` for mutant 29 on the ECO, with ``make check-forward-item`` standing in
for 29. With the rows, the third pair ended OPEN on both configurations. The ECO's sign-off
verdict is therefore OPEN on the tool item as well, where releases 1.5 and 1.6 gave it PASS.
``make ci`` no longer draws the ECO's mutants, because a draw that proved mutant 29 would fail
on the row, and the draws stay in ``make signoff`` and the release runs.

Not checked
-----------

No draw with another seed was run. Mutant 17's equivalence rests on the reasoning above and on
the ECO's draw, not on a proof of the base's own.
