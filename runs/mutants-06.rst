mutants-06: the proofs' time limit under a larger patience
==========================================================

Two survivors of the draw over all modules, 18 and 29, are equivalent by their reading in run
mutants-04, and survive only where the check's proof stops before it decides. The configuration's
``patience`` multiplies the time-outs of the sign-off command's tools for a large design. This run
reads the limit that the mutant proofs get, and repeats the default draw of the release 1.2 RTL
with a patience of 10 in place of 3.

The proofs' limit
-----------------

Each proof is a run of ``yosys-abc`` under ``prlimit``, and its command sits beside its log in the
check's ``mutants/proofs`` folder. The limits read there are the same at every patience tried:

==============================  ===================================  =====================
Run                             Proof (``proofN``)                   Spread (``spreadN``)
==============================  ===================================  =====================
patience 3 (run mutants-05)     ``prlimit --cpu=20``                 ``prlimit --cpu=16``
patience 10 (this run)          ``prlimit --cpu=20``                 ``prlimit --cpu=16``
==============================  ===================================  =====================

Trials with patience 12 and 30 on the same RTL in the previous session also showed
``--cpu=20`` in every proof command and gave 25 of 30. The patience therefore does not reach the
proofs' CPU limit of 20 seconds, and no value of it lets the proof of 18 decide.

The draw
--------

``signoff run`` of a copy of ``signoff/rxfe.toml`` with ``patience = 10``, ``--only mutants``, at
commit ``729a83b`` (the RTL of release 1.2), two threads, 588 s::

    OPEN  mutants      1 of 2 items passed, 588 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)

The survivors are 3, 12, 18, 22 and 33, as in runs power-02 and mutants-05. Mutant 29 was proved
equivalent and replaced, and the proof of 18 stopped at its limit again. In control logic 16 of
20 were caught, with 98, 102, 103 and 105 surviving as before.

Outcome
-------

The patience stays at 3, since a larger one changes neither the proofs nor the draw, and the
row ``rxfe:mutants:all`` stays in ``signoff/pending``. Release 1.1 remains the last release
signed off.
