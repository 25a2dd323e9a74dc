mutants-10: the whole mutant draws of both configurations in make ci
=====================================================================

``make ci`` draws both configurations again (target ``ci-mutants``), with the default seed, no
``mutants.keep`` and no change made for the draw, each on cores of its own, so that the proofs'
CPU-time limit meets no other work on the same cores. On a 15-core machine with 8 threads the base
takes the first 7 cores and the ECO the last 8. A draw that ends OPEN on its pending row passes
the target. The first run used the cores that other work had left free::

    make ci-mutants MUTANT_BASE_CPUS=2-6 MUTANT_CORES=5 CPUS=7-14 THREADS=8     5 min 0 s

::

    ci-mutants: base
    OPEN  mutants      1 of 2 items passed, 299 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    ci-mutants: eco
    OPEN  mutants      1 of 2 items passed, 262 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    ci-mutants: pass

=================  ================  ===============  ========================  ===================
Draw               Over all modules  Control logic    Survivors (all)           Survivors (control)
=================  ================  ===============  ========================  ===================
Base               24 of 30          16 of 20         3, 12, 17, 18, 22, 29     98, 102, 103, 105
ECO (patched RTL)  25 of 30          16 of 20         3, 12, 18, 22, 29         98, 102, 103, 105
=================  ================  ===============  ========================  ===================

Every mutant has the verdict of the three draws of run mutants-09 on each configuration. The
proofs of mutants 11 and 14 (and 17 on the ECO) finished; those of 29 on both and 17 on the base
stopped at the limit. The pending rows stay, each naming its stand-in proofs, ``make
check-forward-item`` for 29 and ``make check-fill-set`` for 17 (verification chapter, section
Mutants).

Not checked
-----------

The draws ran with only five cores for the base, beside other work on the remaining cores. The
timing of the draws in CI from a clean clone is in run release-1.8.
