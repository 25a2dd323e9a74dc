mutants-01: survivors of the mutant check
=========================================

Sign-off's ``mutants`` check passed in its recent runs with a few survivors that were named
nowhere: 26 of 30 over all modules, and 15 or 16 of 20 in control logic. Each draw below is
``signoff run signoff/rxfe.toml --only mutants --out build/so-mutants-N``, run one at a time on
three cores, with ``--seed`` where the table gives one.

=====  ======  ==============================  ============  ============  =====================
Run    Seed    Bench                           All           Control       Survivors
=====  ======  ==============================  ============  ============  =====================
1      none    as found (94b7f83)              26 of 30      15 of 20      4, 8, 11, 23, 99,
                                                                           103, 104, 106, 107
2      none    full-band irr run (3c47a25)     26 of 30      15 of 20      the same nine
3      2       full-band irr run               not run       not run       check stopped
4      3       full-band irr run               25 of 30      17 of 20      7, 16, 20, 23, 27,
                                                                           99, 102, 107
5      none    with the new checks             26 of 30      16 of 20      4, 8, 11, 23, 99,
                                                                           103, 104, 106
6      3       with the new checks             26 of 30      18 of 20      7, 16, 23, 27, 102,
                                                                           107
=====  ======  ==============================  ============  ============  =====================

The default draw moves only when a proof of equivalence finishes in one run and not in another.
In run 5 the proof of mutant 107 of the control draw finished, the mutant was replaced by 111
(``rxfe_delay.sv:376``), and ``test=backtoback`` caught that one. This is why the control figure
has been 15 or 16 of 20.

Each survivor was run again by hand with the check's own build of the bench and
``+signoff_mutant=N``, next to the same build with no mutant on, for all ten runs. For the nine
survivors of the default draw the logs were equal line for line, the cycle of every note
included, and each has a reason in the RTL why no port can show it. The verification chapter
lists them with their reasons. The proof of run 5 confirms the one for mutant 107.

The seed 2 draw stopped before any mutant ran::

    ERROR mutants      0 of 1 items passed, 32 s
            error run: with no mutant on, run test=multipath of rxfe_tb does not pass on the RTL as Yosys reads it: BENCH FAIL: cmd_ready high while the command port is in reset (test multipath, cycle 13493)

That draw puts a mutant on the asynchronous reset of the reset synchronizer (``rst_n | on[15]``
in the check's netlist). With the mutant off, ``cmd_ready`` still stays high after ``rst_n`` falls
in that build, while the RTL passes the same run in Verilator.
The bench was not changed for it.

The seed 3 draw failed the bar over all modules (25 of 30, 83.3% against 85%), and two of its
survivors had an effect at the ports that no run reached:

- Mutant 20, ``rxfe_cmd.sv:384``: bit 2 of the held ``train_shift`` of LMS stuck at 0 whenever
  the register is not being written. The reset value has that bit at 0, and no run wrote it as 1.
  ``test=commands`` now writes every field bit of CONTROL and LMS as 1 and as 0 and reads each
  back 20 cycles later. With the mutant: ``LMS written with 0fff0ff3 reads 0fff0fb3``.
- Mutant 99, ``rxfe_preamble.sv:194``: the check for the last L-LTF sample stuck at 1, so the
  estimates are released as soon as they are computed, before sample 329. The ABORTED packets of
  ``test=ht`` and ``test=irr`` had 250 samples, too few for the estimator to finish. They now
  have 329, one short of estimates, and in ``test=ht`` the cut packet comes from the other case,
  so CFO and SEED would change. With the mutant: ``ht_forced, then an ABORTED packet of ht_auto:
  CFO reads ffff3acc, expected 00008336``.

The other six survivors of that draw show nothing at the ports in any run. Four have a reason in
the RTL (7, 16, 23 and 107). Mutant 27 starts every packet's data path one slot later, which
moves every tone by 6 cycles and changes nothing else, and the specification gives the latency
only approximately. Mutant 102 inverts a bit of the count of packets inside the FFT, whose only
readers are ``busy`` and a read hold at 7 packets. These two are not caught and are listed as
such in the verification chapter.

Run 6 repeated the seed 3 draw with both checks in the bench, and both mutants were caught
(20 by ``test=commands`` and 99 by ``test=ht``), which lifts that draw above both bars.

With the new checks the bench still passes (``--only bench,coverage``, run so-bench-2):

::

    PASS  bench        13 of 13 items passed, 26 s
    PASS  coverage     3 of 3 items passed, 27 s

Coverage stays at 98.2% of lines and 97.6% of branches.

Not checked: no mutant was tried on a netlist, and the seed 2 draw could not be judged.
