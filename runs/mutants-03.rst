mutants-03: the seed 2 draw of the mutant check
===============================================

The draw of the ``mutants`` check with ``--seed 2`` stopped before any mutant ran in run
mutants-01, because the unmutated design failed ``test=multipath`` in the check's own build. This
run repeats that draw on the current RTL, replays the check's build by hand and finds the cause.

The draw was ``signoff run signoff/rxfe.toml --only mutants --seed 2 -j 1 --out
build/so-mut-seed2``, on one core::

    ERROR mutants      0 of 1 items passed, 96 s
            error run: with no mutant on, run test=multipath of rxfe_tb does not pass on the RTL as Yosys reads it: BENCH FAIL: cmd_ready high while the command port is in reset (test multipath, cycle 13493)

Besides ``test=multipath``, ``test=ht`` failed the same way in cycle 13509, and
``test=reset +seed=3`` failed with ``tone_valid high while the block is in reset`` in cycle 6215.
The other seven runs passed. Each failure comes at a mid-run ``rst_n`` pulse.

The check's build
-----------------

The check's folder shows how the unmutated design is made and run. Yosys reads the RTL with
read_slang, flattens it and writes one netlist of ``rxfe`` (``mutants/mutated.v``), in which
every mutant is gated by a bit of ``on``, a vector set from ``+signoff_mutant=N``. The RTL top is
renamed out of the way (``mutants/rtl15.sv``). Verilator builds the locked testbench, the kit's
SRAM models and this netlist with ``--timing --x-initial unique --x-assign unique``, and each run
is ``obj/bench +verilator+seed+1 +test=NAME +period_ns=8.333 +signoff_mutant=150``, where 150
selects no mutant. Runs that pass are repeated with ``+verilator+rand+reset+1``. Run by hand,
the check's own binary failed ``test=multipath`` in cycle 13493 again.

This draw places mutant 15 on the asynchronous reset of the reset synchronizer. The check's
netlist therefore clears the synchronizer on a wire, not on the port::

    always @(posedge clk, negedge _04378_)
      if (!_04378_) _02354_ <= 2'h0;
      else _02354_ <= { _02354_[0], 1'h1 };
    assign _04378_ = rst_n | _04528_[15];

``_02354_`` is ``u_reset_sync.stages`` and ``_04528_`` is ``on``. With no mutant selected the
wire equals ``rst_n``. The default draw of the same RTL clears the same flop on
``negedge rst_n`` directly.

What differed
-------------

The check's file list was built again by hand with the same Verilator options and a probe bound
into ``rxfe`` that prints ``rst_n``, the wire, the synchronizer and ``cmd_ready`` around the
mid-run reset. The RTL was built the same way with the probe on ``u_reset_sync``, and the
check's netlist files were also run in the four-state simulator.

==========================================  =============  =====================  ================
Build of ``test=multipath``                 Result         Synchronizer cleared   ``cmd_ready`` 0
==========================================  =============  =====================  ================
RTL, Verilator                              BENCH PASS     112,434 ns             112,434 ns
Check's netlist, Verilator (check's build)  BENCH FAIL     112,441 ns             112,441 ns
Check's netlist, four-state simulator       BENCH PASS     112,434 ns             112,434 ns
==========================================  =============  =====================  ================

``rst_n`` falls at 112,434 ns, 1 ns after a rising edge in cycle 13493, and the wire falls with
it. The synchronizer's flops are the first signal to differ. In the check's build they stay at
11 until the next rising edge at 112,441 ns, and ``cmd_ready`` and the other outputs follow
them. The testbench samples the outputs a quarter period after the falling edge at 112,437 ns,
so it sees ``cmd_ready`` still high. The four-state simulator also passed ``test=ht`` and
``test=reset +seed=3`` on the check's netlist.

The C++ that Verilator 5.046 generated for the check's build shows why. ``_04378_`` is assigned
only in the settle pass at time 0. The trigger of ``negedge _04378_`` compares that stored value,
which does not change when ``rst_n`` falls, while the flop's body reads ``rst_n | on[15]``
directly. The asynchronous reset therefore acts only at the next rising edge of ``clk``. The
reset at the start of every run lasts 8 edges, so it hides the fault.

A small design with one flop on ``negedge rst_n`` and one on ``negedge (rst_n | on[1])``, with
``on`` set from a plusarg, gave the same result in Verilator 5.046 with the check's options. With
``rst_n`` written from a static task of a class, as the testbench's reset task is::

    28000 rst_n low for 2 ns: q_direct 0 q_derived 1

and with ``rst_n`` written from a module's task, both flops read 0. The probe and the small
design stayed in the build folder and are not part of the project.

Decision
--------

This is a fault of the check's build, not of the design. The RTL's synchronizer has its reset in
the sensitivity list, the netlist that Yosys writes keeps it, and the same netlist passes in an
event-driven simulator. Only Verilator's schedule of a reset that passes through the mutant's
gate loses the edge. Nothing was worked round: the RTL, the testbench and the check are
unchanged, and no module went under ``[[mutants.keep]]``, which would also move the draw. The
verification chapter describes what was seen.

The seed 2 draw could not be judged, so it has no score.

Bench and default draw
----------------------

``signoff run signoff/rxfe.toml --only lock,design,bench -j 1 --out build/so-bench`` on the same
RTL::

    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        13 of 13 items passed, 271 s

All ten runs, ``test=multipath`` included, end in BENCH PASS on the RTL. The lock check was not
applicable in that run, so nothing was compared there.

The default draw was run on the same RTL to show that its unmutated build passes,
``signoff run signoff/rxfe.toml --only mutants -j 2 --out build/so-mut-default`` on one core::

    PASS  mutants      2 of 2 items passed, 2109 s

It caught 26 of 30 and 16 of 20, and the survivors were the eight of run mutants-02 (3, 11, 22,
34, 99, 103, 105 and 107). Its netlist clears the synchronizer on ``negedge rst_n``.

Not checked: the seed 2 mutants were not run in any build, and mutant 15 itself was not tried.
The missed edge was seen in Verilator 5.046 only, and no other version was tried. The four-state
runs of the check's netlist were compared by their result and, for ``test=multipath``, by the
probe, not line by line. The repeat pass of the check with ``+verilator+rand+reset+1`` was not
reached for the three failing runs.
