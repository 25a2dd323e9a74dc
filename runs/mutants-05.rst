mutants-05: the default draw on an idle machine, and the seed 2 draw again
==========================================================================

Release 1.2 fails sign-off's ``mutants`` check by one mutant in the draw over all modules. Its
survivors were answered in run mutants-04. This run repeats the default draw on an otherwise idle
machine, to see whether the time-limited proofs decide more there, collects the verdicts of every
whole draw of the same RTL, and tries the seed 2 draw again on the current version of the
sign-off command (1.6d).

Default draw
------------

``signoff run signoff/rxfe.toml --only mutants --out build/so-mut-probe`` at commit ``0aeef91``,
whose RTL is that of release 1.2, with no other job on the machine, took 161 s::

    OPEN  mutants      1 of 2 items passed, 160 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)

The survivors are those of run power-02: 3, 12, 18, 22 and 33 over all modules, and 98, 102,
103 and 105 in control logic (16 of 20). Mutants 11, 14, 17 and 29 were proved equivalent and
replaced. The proof of mutant 18 did not finish here either.

==============================================  =====================  ==================  ===========
Whole draw of the release 1.2 RTL               Mutant 29              Mutant 33           All
==============================================  =====================  ==================  ===========
power-02, make signoff                          proved equivalent      survived            25 of 30
release-1.2, make signoff from a clean clone    proved equivalent      survived            25 of 30
release-1.2, release run                        survived (undecided)   not drawn           25 of 30
CI of commits ``bbf46d8`` and ``1f9dee1``       proved equivalent      survived            25 of 30
mutants-05, idle machine                        proved equivalent      survived            25 of 30
==============================================  =====================  ==================  ===========

When the proof of 29 finishes, 29 is replaced by 33, which survives. When it does not, 29
survives and 33 is not drawn. The draw therefore gives 25 of 30 in every run.

Can a test of the top catch one more
------------------------------------

Mutants 3, 12 and 22 show at no port, and 18 and 29 are equivalent (run mutants-04). Mutant 33
delays an equalizer transform by one cycle when an input write to another set is in flight, which
only happens after stalls at the tone port have moved the phase of the estimate. The back-end
unit bench in mode burst gives the timing of that case (``tests/unit/back/run.py back``, RTL of
release 1.2)::

    tb_back: packet 5 (legacy): ... legacy estimate +2959, ... first tone +3084, ... stalls 1920
    tb_back: packet 6 (legacy): ... legacy estimate +3129, ... first tone +3254, ... stalls 1920

Every packet without stalls before it is estimated 2,959 cycles after its first sample, and in
this case the unmutated design is already 170 cycles later when the mutant acts (3,130 and first
tone +3,255 with the mutation made by hand, run mutants-04). The specification defines the tone
port by its handshake and gives the latency only as a budget, so no bound that it states can tell
+3,254 from +3,255. Only a reference of the design's own cycle timing could, and that is not a
test of the specification. The unit benches check the rule behind the mutant at the FFT's ports
(run mutants-04), which the check does not count.

Seed 2 draw
-----------

``signoff run signoff/rxfe.toml --only mutants --seed 2 --out build/so-mut-seed2`` stopped in
29 s, as in run mutants-03::

    ERROR mutants      0 of 1 items passed, 29 s
            error run: with no mutant on, run test=multipath of rxfe_tb does not pass on the RTL as
            Yosys reads it: BENCH FAIL: cmd_ready high while the command port is in reset
            (test multipath, cycle 13494)

The cause found in run mutants-03 (the check's build with Verilator 5.046 misses the asynchronous
reset of the synchronizer through the mutant's gate) still holds with the same Verilator version.
The seed 2 draw still cannot be judged.

Not checked: the proofs' own logs were not read beyond their verdicts in ``mutants.csv``, and the
seed 2 failure was not traced again.
