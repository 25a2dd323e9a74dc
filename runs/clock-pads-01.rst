clock-pads-01: the latest taps lifted up the trunk, tried and not kept
======================================================================

Release 1.2's tree balances its 85 taps to 1.431 ns at the slow corner on global routes and puts
130 pads ahead of the early ones (run power-02). This run reads which taps set that target, meets
them at the taps themselves, and compares the two trees at sign-off. Both were built from the RTL,
constraints and flow of commit ``729a83b`` in one build folder::

    make gds THREADS=4 CPUS=6-9
    taskset -c 6-9 signoff run signoff/rxfe.toml -j 4 --only timing,electrical,power --out build/so-NAME
    make check-clock-tree THREADS=4 CPUS=6-9

The rebuilt layout of the release flow is release 1.2's own, with 52,136 placed cells and 761,048
um2 of cell area, 30.895 mW, +0.873 ns of setup and +0.128 ns of hold at sign-off, and the same
1,352 clock cells. It is the run ``base`` below. The tap latencies before balancing were read in
a timing session on the tree builder's snapshot before the hook (``CTS_SNAPSHOTS=1``), with
global routes as ``balance_taps`` reads them. That session is not committed.

Cause
-----

The first round of the balancing reads the taps from 0.901 to 1.431 ns::

    clock_tree: 29 trunk nets, 85 taps, 66 bank gates
    clock_tree: balance round 1, taps from 0.901 to 1.431 ns against 1.431 ns, 83 slowed
    clock_tree: balance round 7, taps from 1.384 to 1.491 ns against 1.431 ns, 0 slowed

.. list-table:: Taps before balancing, by their path from the clock pin (slow corner, global routes)
   :header-rows: 1

   * - Path
     - Taps
     - Arrival at the tap's input
     - Mean arrival at its registers
   * - Root, branch, sub-buffer, group driver, tap
     - 7
     - 0.764 to 0.845 ns
     - 1.083 to 1.426 ns
   * - Root, branch, sub-buffer, bank gate, tap
     - 57
     - 0.810 to 0.887 ns
     - 1.025 to 1.337 ns
   * - Root, branch, sub-buffer, bank gate, level of tap cells, tap
     - 4
     - 0.983 to 1.037 ns
     - 1.316 to 1.431 ns
   * - Root, unit gate, domain driver, tap
     - 9
     - 0.704 to 0.756 ns
     - 1.061 to 1.247 ns
   * - Root, north branch, bank gate or group driver, tap
     - 8
     - 0.570 to 0.650 ns
     - 0.901 to 0.993 ns

A bank gate takes the place of a group driver on its branch. The gate takes 0.190 ns on average
and the driver 0.144 ns, so a gated tap's input comes about 40 ps later, but its registers are no
later on average (1.180 ns against 1.174 ns), because a bank's registers lie closer together than
a group's remainder. The gate's own delay does not set the target. Six taps lie above the rest:

.. list-table:: The latest taps before balancing
   :header-rows: 1

   * - Tap
     - Mean arrival
     - Cause
   * - ``u_equalizer.u_gate_divider``, taps 0 and 1
     - 1.431 and 1.358 ns
     - The divider's quotient and remainder registers lie about 500 um apart, so its 50 registers
       need two taps and the gate drives them through a level of tap cells (0.17 ns)
   * - Store group's own tap
     - 1.426 ns
     - After the bank gates took the banks, 23 registers of ``u_reorder`` and ``u_chan_ram`` are
       left, spread over 470 by 800 um. Fewer than twice 24 registers are never cut, so the tap
       takes 0.21 ns and its leaves 0.37 ns
   * - ``u_iq_filter.u_gate_input``, taps 1 and 0
     - 1.353 and 1.316 ns
     - A level of tap cells, since 18 control registers of the filter (``block_count``,
       ``countdown``, ``step_shift``) lie about 450 um from its sample registers
   * - ``u_equalizer.u_gate_multiply``
     - 1.337 ns
     - 224 registers on one tap, whose leaves take 0.29 ns

Without these six taps the latest is 1.296 ns. The command taps lie early because the north
branch, beside the clock pin, drives its eight loads from one level, where the other branches
need a level of sub-buffers.

Fix tried
---------

In the first round, ``balance_taps`` lifted every tap that lay more than half a pad past the
latest tap that cannot move. The first cell above the tap that hangs on a trunk buffer under
another buffer was moved onto that upper buffer's net, so that the gate's or the tap's own delay
replaces a sub-buffer and its wire. A gate moved with its level of tap cells. The taps under the
unit gates cannot move, because those gates hang on the root, and a move that would give a net a
ninth load was refused. The rounds after it slowed the early taps as before::

    clock_tree: clk_tap_u_equalizer_u_gate_divider_07508 at 1.430 ns, u_equalizer.u_gate_divider.u_cell onto clk_branch_east7559
    clock_tree: clk_tap_store_07525 at 1.426 ns, clk_tap_store_07818 onto clk_branch_east_17556
    clock_tree: clk_tap_u_iq_filter_u_gate_input_17479 at 1.353 ns, u_iq_filter.u_gate_input.u_cell onto clk_branch_west7551
    clock_tree: clk_tap_u_equalizer_u_gate_multiply_07516 at 1.337 ns, u_equalizer.u_gate_multiply.u_cell onto clk_branch_east7559
    clock_tree: 4 cells lifted above the latest fixed tap at 1.246 ns
    clock_tree: balance round 2, taps from 0.901 to 1.306 ns against 1.306 ns, 78 slowed
    clock_tree: balance round 7, taps from 1.256 to 1.355 ns against 1.306 ns, 0 slowed

The constraints were also read after the balancing in this run (``lift2``). Read before it, as
the flow reads them, the port budgets count from a register chosen near the mean of the
unbalanced tree, which ended 0.11 ns past the mean of the balanced one on both trees.

.. list-table:: Release 1.2's tree (base) against the lifted taps (lift2)
   :header-rows: 1

   * - Figure
     - base
     - lift2
   * - Taps before balancing, slow, global routes
     - 0.901 to 1.431 ns
     - 0.901 to 1.306 ns after the lift
   * - Clock cells, pads
     - 1,352, 130
     - 1,306, 84
   * - Taps at buf_8, buf_4, buf_2
     - 5, 11, 69
     - 25, 33, 27
   * - Insertion at the registers, slow, typical, fast
     - 1.336 to 1.531, 0.859 to 0.978, 0.571 to 0.652 ns
     - 1.195 to 1.356, 0.774 to 0.869, 0.523 to 0.583 ns
   * - Skew at the registers, slow, typical, fast
     - 0.195, 0.119, 0.081 ns
     - 0.161, 0.096, 0.060 ns
   * - Sign-off clock skew, mean arrival (slow), port skew
     - 0.192, 1.435, 0.098 ns
     - 0.162, 1.304, 0.075 ns
   * - Largest clock slew at a register, typical
     - 93.0 ps
     - 94.0 ps
   * - Delay-line macro ahead of its read registers, slow and fast
     - 0.581, 0.246 ns
     - 0.389, 0.164 ns
   * - Setup WNS, func, slow, typical, fast
     - +0.873, +1.750, +2.068 ns
     - +0.807, +1.743, +2.066 ns
   * - Hold WNS, func, slow, typical, fast
     - +0.383, +0.239, +0.128 ns
     - +0.354, +0.235, +0.134 ns
   * - Setup WNS, shift, slow
     - +17.196 ns
     - +17.377 ns
   * - Workload power, its clock tree and gates
     - 30.895 mW, 4.105 mW
     - 30.878 mW, 4.128 mW
   * - Clock power of pads, taps, trunk
     - 0.082, 0.454, 0.874 mW
     - 0.057, 0.505, 0.877 mW
   * - Hold cells after the tree, at global route, in the ECO stage
     - 347, 112, 490
     - 376, 95, 377
   * - Placed standard cells, cell area
     - 52,136, 761,048 um2
     - 52,070, 759,424 um2

Insertion, register skew and the macro's margin are ``check-clock-tree``'s, on the flow's
nominal SPEF. Slack, skew, slew and power are sign-off's. Sign-off's timing, electrical and power
groups passed on both layouts, as did ``check-clock-tree``, and ``make check-scan`` passed on
lift2's netlist (8 chains of 633 or 634 flops). Global routing had no overflow, and detailed
routing no violation.

Why it is not kept
------------------

The lift takes 0.13 ns off the insertion at the slow corner, 30 ps off the skew at sign-off and
46 pads out of the tree, and hold gains 6 ps at the fast corner. Setup at the slow corner lost 66
ps and the clock's power rose by 0.023 mW, so by the rule of this change the flow keeps release
1.2's tree.

The clock power rose because a lower target leaves more taps strong. In release 1.2's tree, 69
early taps stepped down to buf_2, which saves more than the 130 pads draw (0.08 mW in all), so
its padding costs little power.

The setup loss lies in the logic, not in the clock. Both worst paths run from the FFT's operand
registers to its products. Their launch clock arrives 0.153 ns after the capture clock in base
and 0.142 ns in lift2, less 0.065 ns of reconvergence credit in each, but the logic takes 6.775
ns in base and 6.855 ns in lift2. It is shaped by the repair after the tree, and the repair
stops at different points on different trees. Before repair, read in a timing session on the
balanced databases with placement parasitics, the slack at the registers' data pins is the same
on both trees (median difference +0.003 ns, 373 endpoints under 1.5 ns on each). The worst of
them is 87 ps lower on lift2, from the equalizer's multiply bank into its fold registers,
because the lifted multiply tap ends 62 ps after the fold tap and the two now part at the
branch instead of its sub-buffer. Every variant of this run, each a reasoned change of the tree
or of the flow's constraints, spread the slow setup slack over 0.29 ns:

.. list-table:: Variants, with the flow's slack after its repairs and sign-off's figures (setup at the slow corner, hold at the fast one, func)
   :header-rows: 1

   * - Variant
     - Repair after the tree, WNS
     - Global route, WNS
     - Setup
     - Hold
     - Clock power
     - Clock skew
     - Pads
   * - base, the release flow
     - +1.116 ns
     - +1.034 ns
     - +0.873 ns
     - +0.128 ns
     - 4.105 mW
     - 0.192 ns
     - 130
   * - sdc, constraints read after balancing
     - +1.020 ns
     - +1.008 ns
     - +0.911 ns
     - +0.111 ns
     - 4.102 mW
     - 0.174 ns
     - 127
   * - lift1, lifted taps, constraints read before balancing
     - +0.433 ns
     - +0.58 ns
     - +0.618 ns
     - +0.127 ns
     - 4.123 mW
     - 0.178 ns
     - 83
   * - lift2, lifted taps, constraints read after balancing
     - +0.780 ns
     - +0.765 ns
     - +0.807 ns
     - +0.134 ns
     - 4.128 mW
     - 0.162 ns
     - 84
   * - lift3, lift2 with one pad ahead of a trunk cell whose taps are all a pad early
     - +1.026 ns
     - +1.012 ns
     - +0.892 ns
     - +0.105 ns
     - 4.208 mW
     - 0.186 ns
     - 77

The shared pads of lift3 kept the taps at buf_8 (51 of them) and cost 0.10 mW of clock power.
Reading the constraints after balancing (sdc) gained setup and lost 17 ps of hold on release
1.2's tree, so it is not kept either. A fourth variant stepped down every tap at least half a pad
early before padding it, and it ended 77 ps past its target already at the tree's stage, so it
went no further. No variant is better than base on setup, hold and clock power together.

Sign-off lists the recovery paths first in its setup report, as a path group of their own. The
worst of them, from ``u_reset_sync.stages[1]`` to the estimator's registers, has +2.821 ns in
base. The worst setup path at the slow corner is the FFT's multiplier in every layout of this
run, at +0.873 ns in base. In these runs the insertion did not decide the setup slack.

Kept
----

``flow/cts_repair.tcl`` now reports the worst setup slack and its total before the repair, so
that a tree can be judged at its own stage apart from the repair. On release 1.2's tree the worst
is the enable of ``u_gate_fft``, whose clock pin hangs on the root::

    worst slack max -1.55
    tns max -1.83

The report changes no layout. The final DEF and netlist of the flow with it equal base's byte for
byte, and the GDS differs in its time stamps only. The tree and its balancing are release 1.2's,
and ``check-clock-tree`` and ``check-scan`` pass on that layout.

Not checked
-----------

Only sign-off's timing, electrical and power groups ran, so DRC, LVS, the bench and the rest of
``make signoff`` were not run on lift2. ``check-clock-tree`` did not run on lift1, and
``check-scan`` only on lift2. The threshold of the lift (half a pad) and the choice of the one
level were not varied. A balancing that measures each step before it keeps it, and a repair
after the tree with a setup margin, which would make the comparison of trees less dependent on
where the repair stops, were not tried. The variants' code and the timing sessions are not
committed.
