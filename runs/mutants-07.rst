mutants-07: the whole mutant draw with the tone timing check
============================================================

The draw over all modules had caught 25 of 30 in every whole run of the clock-gated RTL, one below
the bar of 26. Mutant 33 was the one survivor that a port can show, as a one-cycle delay of every
tone of a packet, and the bench compared tones by order and value (runs mutants-04 to mutants-06).
Release 1.4's bench checks every tone to the cycle and drives the case that 33 needs (run
tone-timing-01). This run draws the whole mutant check as it is, with the default seed, no
``mutants.keep`` and the RTL of release 1.3, on both configurations::

    signoff run signoff/rxfe.toml --only mutants -j 7        (cores 8 to 14)
    signoff run signoff/rxfe_eco.toml --only mutants -j 7    (after it, the same cores)

Results
-------

=======================  ===================  ==================  ====================  ==========================
Draw                     Over all modules     Control logic       Survivors (all)       Proved equivalent (all)
=======================  ===================  ==================  ====================  ==========================
Base, bench of round 2   25 of 30             16 of 20            3, 12, 18, 22, 29     3
Base                     26 of 30             16 of 20            3, 12, 18, 22         4 (29 among them)
ECO (patched RTL)        26 of 30             16 of 20            3, 12, 18, 22         4 (29 among them)
=======================  ===================  ==================  ====================  ==========================

The last two reached the bar, and the check said so::

    FAIL  mutants      2 of 3 items passed, 219 s
            fail pending/all: nothing fails under the pending row rxfe:mutants:all: remove the row

    all: 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent)
    control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

Mutant 33 (``rxfe_fft.sv:503``, ``'iw_row[7:5] == request_set' stuck at 1``) was caught by
``test=backtoback``. Both rows ``rxfe:mutants:all`` and ``rxfe_eco:mutants:all`` therefore leave
``signoff/pending``.

The first draw ran with the bench of an earlier round (the same 33 case), while other simulations
shared the machine. There the proof of mutant 29 (bit 3 of ``item`` stuck at 0 where ``item`` is
loaded with 0, so equivalent) did not finish, 29 survived, and 33, which replaces 29 when 29 is
proved, was not drawn. The draw then gives 25 of 30 whatever the bench does. Whether 29 is proved
is the check's own time limit, as runs mutants-05 and mutants-06 found, and neither the design nor
the draw is changed for it. The release run draws again.

The test command's sign-off of the sources, on a clean clone of ``8833fb1`` with nothing else on
the machine, ran the draw in the same ``signoff run`` as the coverage check, on every core. The
proof of 29 stopped again and the draw gave 25 of 30 (survivors 3, 12, 18, 22 and 29), so the
check failed. The draw alone on the same clone passed twice, pinned to eight cores with ``-j 8``
(208 s) and with the default jobs (150 s), 26 of 30 each time. ``make ci`` now runs the draw in
a ``signoff run`` of its own, after the other checks, on the pinned cores with ``-j`` of the
thread count, as ``make signoff`` runs each configuration. The draw and the check are unchanged,
and a draw under load can still give 25.

The survivors 3, 12, 18 and 22 are those of the verification chapter: 3, 12 and 22 have no input
that reaches them, and 18 is equivalent in every cycle with a proof that stops at its limit.

Not checked
-----------

The control-logic draw keeps its four survivors (98, 102, 103 and 105), above its bar. No draw
with another seed was run, and no mutant was tried on a netlist.
