rtl-pairing-01: register pairing with the RTL
=============================================

Sign-off's ``rtl`` check failed on the layout of run route-01, with every other check passing. It
compares the final netlist with the RTL register by register, and it could not pair about 80
registers that synthesis removes, merges or names differently::

    FAIL  rtl          5 of 6 items passed, 691 s
            fail registers: 1172 of 5627 registers' next states differ from the RTL: u_equalizer.access_point[0], ...
            note: 46 registers of the RTL have no partner: u_cmd.held_train_shift[3], u_cmd.held_track_shift[2], ...
            note: 37 registers of the final netlist have no partner: u_delay.fifo[0][0], u_delay.fifo[0][10], ...

The same run proved all 81 outputs, every register's clock and reset and all 1,080 macro inputs
equal to the RTL. The unpaired registers are the command handler's held configuration bits, of
which synthesis keeps only some, and the delay line's FIFO entries, which the netlist names by bit
and the RTL by field. The registers reported as differing lie in the units that hold them or
read them: most in ``u_equalizer``, and the rest in ``u_delay``, ``u_mbist`` and ``u_cmd``. The project's
equivalence check, which does not pair registers by name, proves the placed netlist equal to the
RTL, and sign-off's ``equiv`` check proves the final netlist equal to the synthesized one.

The fix lists the four units under ``[[retimed]]`` in ``signoff/rxfe.toml``. Their registers are
then compared through what they feed, on 20,000 random cycles where no proof is found, and the
rest stays proved. The check passed on the same layout:

::

    PASS  rtl          7 of 7 items passed, 602 s
            note: not a full proof: 333 of 18366 compare points rest on 20000 random cycles (u_derotator.scaled_x[18], ...)

=======================================  ==========  ==============
Figure                                   route-01    with the entry
=======================================  ==========  ==============
Items of the rtl check passed            5 of 6      7 of 7
Registers reported as differing          1,172       0
Compare points on random cycles alone    not given   333 of 18,366
=======================================  ==========  ==============

The whole sign-off then ran twice on the same layout. The first run failed only because the
pending row for this item was still listed::

    FAIL  rtl          7 of 8 items passed, 1184 s
            fail pending/registers: nothing fails under the pending row rxfe:rtl:registers: remove the row

With the row removed, ``make signoff`` passed, 25 minutes in all::

    SIGNOFF PASS rxfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: PASS

Its figures equal those of run route-01 and are in ``runs/signoff.csv``.

A synthesis that keeps those registers under the RTL's names would let the check prove them
without the entry. That was not tried.
