mutants-02: survivors of the mutant check on the current RTL
=============================================================

The RTL has changed since run mutants-01: the equalizer fits a 16-tap channel, the estimator and
the filter take a pair seed and an adaptive LMS step, and unused registers are gone. The draw of
the ``mutants`` check follows the text of each expression, so most mutants moved to new lines and
some were replaced. This run repeats the default draw on that RTL and checks each survivor
again.

The draw was ``signoff run signoff/rxfe.toml --only mutants -j 6 --out build/so-mutants-1``, on
six cores, with no seed::

    PASS  mutants      2 of 2 items passed, 225 s
            note: control: set aside by rule, without proof, and redrawn: 109. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

===================================  ============  ============  ===============================
Run                                  All           Control       Survivors
===================================  ============  ============  ===============================
Whole sign-off run of this RTL       26 of 30      16 of 20      3, 11, 22, 34, 99, 103, 105,
                                                                 107
mutants-02 (this run)                26 of 30      16 of 20      the same eight
===================================  ============  ============  ===============================

Both draws hold the same 50 mutants with the same verdicts, except that control mutant 109
(``rxfe_equalizer.sv:560``, ``step`` not cleared when the raw estimate ends) is marked equivalent
in the whole sign-off run and set aside by rule in this one. It was replaced either way and does
not change the figures.

Survivors run again
-------------------

Each survivor was run again with the check's own build of the bench
(``mutants/bench0/obj/bench``) and ``+signoff_mutant=N``, with the options of the check's second
pass (``+verilator+seed+1 +verilator+rand+reset+1``), for all ten runs, next to the same build
with no mutant on. Every run of every survivor ended in BENCH PASS, and its log was equal to the
unmutated one line for line, the cycle of every note and the end time included. No survivor
shows anything at the ports in any run, so no test was added.

Seven survivors repeat a row of run mutants-01, most at a moved line:

=============  =============  ==============================  ==========================
Earlier        Now            Place now                       Reason on the current RTL
=============  =============  ==============================  ==========================
4, all         3, all         ``rxfe_cmd.sv:469``             holds
11, all        11, all        ``rxfe_sram_2p256x32.sv:46``    holds, restated
23, all        22, all        ``rxfe_fft.sv:247``             holds
99, control    99, control    ``rxfe_fft.sv:721``             holds, restated
103, control   103, control   ``rxfe_iq_filter.sv:555``       holds
104, control   105, control   ``rxfe_preamble.sv:756``        holds, checked by a probe
106, control   107, control   ``rxfe_equalizer.sv:605``       holds
=============  =============  ==============================  ==========================

The reasons were read again in the current RTL. Two are restated more fully. For mutant 11, the
BIST refuses new packets from the cycle of acceptance until three cycles after BIST_EN falls,
which covers both guarded cycles. For mutant 99, an end marker that arrives with the first sample
sets ``end_pending`` instead of ``in_packet``, and either keeps ``busy`` high. The coverage of
run so-bench still never reaches the inner ``take_packet`` branch at ``rxfe_cmd.sv:471``, which
is what mutant 3 needs. Earlier row 8 (``rxfe_derotator.sv:253``) is no longer drawn as a
survivor, and earlier row 107 (``step`` in the equalizer) is today's mutant 109, which the check
replaced.

Mutant 105 depends on timing that the pair seed could have moved. It sets ``est_done`` after
every start, which marks a new packet as estimated from its first sample, and that is harmless
only if the real release still reaches the delay line before the read phase of the slot in which
the packet joins. The release needs the seed to be ready when sample 329 arrives. A probe bound
to the estimator in a separate build (not committed) printed every release in the ten runs. All
61 releases came one cycle after sample 329 reached the estimator, with the estimates ready for
18 cycles or more (22 in one release), so ``est_done`` meets the join in the read phase of the
same slot. The argument still covers only the sample rate of one sample a slot, which the delay
line enforces.

Mutant 34 is new. It holds bit 3 of ``item`` at 0 while the equalizer waits for the forward
transform. That phase starts only from the end of the channel fit, where ``item`` equals
``count`` (128), and the counter does not move while they are equal, so the bit is already 0.
The check's proof did not finish within its time limit, since the fact needs an invariant over
several phases. The same probe build checked it in every cycle of that phase in the ten runs,
and found ``item`` at 128 throughout. It also found ``transform_set`` equal to ``work_set`` at
all 68 ends of the channel fit, which is the reason for mutant 107. Both probes were seen to fire
in ``test=workload`` with their conditions inverted (1458 cycles and 6 fit ends).

Bench and coverage
------------------

``signoff run signoff/rxfe.toml --only lock,design,bench,coverage --out build/so-bench`` on the
same bench::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        13 of 13 items passed, 19 s
    PASS  coverage     3 of 3 items passed, 21 s

Coverage is 98.6% of lines (2976 of 3019) and 97.4% of branches (1256 of 1289).

Not checked: the reasons of mutants 3, 11, 22, 99 and 103 are arguments from the RTL, and those
of 34, 105 and 107 are arguments with a probe, none of them a proof. The probes are not part of
the bench and were not committed, and the probe of mutant 105 reports measured margins rather
than a pass or fail, so it was not tried on a bad input. The seed 2 and seed 3 draws were not
repeated on the current RTL, and no mutant was tried on a netlist. The lock check was not
applicable in that run, so nothing was compared there.
