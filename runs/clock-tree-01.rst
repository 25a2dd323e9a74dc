clock-tree-01: a clock trunk built from the floorplan's groups
==============================================================

The stock tree of run route-01 left the tree builder to find the whole structure from ``clk``:
1,039 buffers and inverters, 18 to 22 cells from the clock pin to a register and about 1.9 ns of
insertion delay at the slow corner. This run replaces its upper part with a trunk that
``flow/clock_tree.tcl`` builds from the floorplan's groups before the tree builder runs, and
leaves only the leaves under each tap to the tree builder. Both trees were built from the same
placement of the committed netlist with ``make gds CPUS=10-12 THREADS=3``, and each routed
layout was measured the same way: sign-off's ``slack``, ``electrical`` and ``clocks`` checks, its
``power`` check for the clock's share, ``make check-clock-tree`` for insertion delay and the SRAM
margins, and a count of the cells between ``clk`` and every clock pin on the final database.

Design
------

The script sorts the clock pins of ``clk`` by the instance at the head of each name into six
groups along the data flow, finds the three clock gates by their master and the five SRAMs by
their macro views, and builds the trunk from the leaves upwards with ``insert_buffer``:

=====================  ===========================================================  =============
Level                  Cells and places                                             Cell
=====================  ===========================================================  =============
Root                   One cell at the ``clk`` pin, top centre                      buf_16
Branches and gates     West (delay line, filter), south (FFT), east (equalizer,     buf_16,
                       store), north (command), each halfway between the pin and    slgcp_1
                       its groups; each clock gate halfway to its domain's taps
Groups and domains     Six group drivers at the middle of their taps; a driver      buf_16
                       beside each gate for its domain
Taps                   39 taps over clusters of 24 to 244 registers within 450 um   buf_8 to
                                                                                    buf_2
SRAM drivers           One at each SRAM's clock pins, on its group's driver         buf_4
=====================  ===========================================================  =============

The 44 registers outside the six groups (``u_mbist``, ``u_reset_sync``) join the group whose
registers lie nearest. Clusters are cut in two across their longer side where the two parts
spread least, so that a clump of far registers becomes a tap of its own instead of stretching
one. The trunk nets get a rule of double width and spacing. The tree builder then runs with
``-clk_nets`` on the 39 tap nets alone and builds two levels under 35 of them, one or three
under the rest.

The tree builder balances each tap's tree but not the taps against each other. After the tree,
``balance_taps`` routes the design globally and reads each tap's mean latency. A tap more than
100 ps early steps down from buf_8 to buf_4 and then buf_2, and a tap 50 to 100 ps early, or one
already at buf_2, gets a buf_2 ahead of it. This repeats, one step a round, until no tap is 50
ps early. The tree is then held with ``set_dont_touch`` through the repairs::

    clock_tree: balance round 1, taps from 0.894 to 1.263 ns against 1.263 ns, 31 slowed
    clock_tree: balance round 2, taps from 0.993 to 1.324 ns against 1.263 ns, 19 slowed
    clock_tree: balance round 3, taps from 1.071 to 1.325 ns against 1.263 ns, 7 slowed
    clock_tree: balance round 4, taps from 1.169 to 1.334 ns against 1.263 ns, 4 slowed
    clock_tree: balance round 5, taps from 1.214 to 1.330 ns against 1.263 ns, 0 slowed

It left 16 taps at buf_8, 10 at buf_4, 13 at buf_2, and 25 pads.

Each SRAM hangs on its group's driver, two levels above the registers, so it is clocked about
0.4 ns ahead of its read registers at the slow corner::

    check_clock_tree: slow: u_delay_ram.u_macro            clock 0.791 ns,   32 read registers 1.168 to 1.293 ns, margin 0.377 ns
    check_clock_tree: fast: u_delay_ram.u_macro            clock 0.340 ns,   32 read registers 0.497 to 0.549 ns, margin 0.158 ns

Before and after
----------------

=============================================  ======================  ======================
Figure                                         Stock tree              Designed tree
=============================================  ======================  ======================
Clock buffers and inverters                    1,039                   1,107 (83 of the
                                                                       script's)
Cells from ``clk`` to a register               18 to 22                5 to 8 (4 to an SRAM)
Insertion delay at the registers, slow         1.854 to 1.975 ns       1.168 to 1.322 ns
Insertion delay at the registers, fast         0.804 to 0.871 ns       0.497 to 0.577 ns
Register skew, slow and fast                   0.120 ns, 0.068 ns      0.154 ns, 0.079 ns
Skew, sign-off                                 0.143 ns                0.191 ns
Mean clock arrival, sign-off, slow             1.893 ns                1.265 ns
SRAM ahead of its read registers, slow         31 to 77 ps             377 to 462 ps
SRAM ahead of its read registers, fast         6 to 35 ps              158 to 196 ps
Largest clock slew at a register, typical      89.6 ps                 79.0 ps
Clock power, workload at typical               7.84 mW                 7.75 mW
Total power                                    48.47 mW                48.44 mW
Hold buffers after the tree, at global route   405 and 100             346 and 37
Setup WNS, sign-off (slow)                     +0.872 ns               +1.024 ns
Hold WNS, sign-off (fast)                      +0.044 ns               +0.037 ns
=============================================  ======================  ======================

Insertion delay and skew at the registers are ``check-clock-tree``'s on the flow's nominal SPEF.
The skew, arrival, slew, slack and power lines are sign-off's (``--only
slack,electrical,clocks`` and ``--only power``). Sign-off's three timing checks passed on both
layouts, its port skew grew from 67 to 95 ps against a limit of 500 ps, and ``check-clock-tree``
passed at both corners. In a timing session on the nominal SPEF the delay-line read gained 0.31
ns (+1.031 to +1.343 ns), because the macro is clocked earlier, and the SRAMs' write inputs kept
2.71 ns of setup slack or more (3.26 ns before).

What limited it
---------------

The first trees were built without balancing, with the gates at their domains' centres and taps
of 256 registers cut at the median. Registers ranged over 0.9 ns, because the estimator's and
the FFT's registers spread over much of the core and a tap stretched to them grew to nine levels,
while the command taps beside the pin had two. Cutting where the parts spread least and moving
each gate halfway to its taps brought the spread to 0.57 ns on placement wires.

Balancing on placement wires then failed after routing: registers ranged from 1.210 to 1.525 ns,
and the taps far from the pin came out earliest. The placement estimate had priced the trunk's
long wires at up to twice their delay after global routing (0.40 to 0.58 ns a trunk stage,
against 0.23 to 0.27 ns), so the taps near the pin had been padded too much. Reading the
latencies on global routes fixed this.

That tree (1,246 cells) still drew 9.53 mW of clock power, because the tree builder drove the
registers from inv_4 and inv_8 leaves under the taps. Their inputs raised the clock's pin
capacitance from 25.7 to 33.7 pF on the routed SPEF. Restricting the leaves to inv_2, inv_4,
buf_2 and buf_4, dropping the buffer spacing that no tap needs, and taps of buf_8 instead of
buf_16 brought it to 8.01 mW with 1,148 cells and 66 pads, a sign-off skew of 0.157 ns and
hold WNS of +0.052 ns. Slowing early taps by weaker cells before padding them gave the tree
above. The variants were ranked with a ``report_power`` session on each routed SPEF at the
tool's default activities, which is not committed, and only the last two went through sign-off:

==================================================  =============  ==================
Variant, on the routed layout                       Clock cells    Register skew, slow
==================================================  =============  ==================
Buffers only (``-no_inverters``)                    1,200          0.292 ns
Any cell, no buffer spacing                         1,183          0.326 ns
Small cells, buf_16 taps                            1,313          0.327 ns
Small cells, buf_8 taps, pads only                  1,148          0.133 ns
Small cells, buf_4 taps                             1,519          0.239 ns
Small cells, buf_8 taps of 512 registers            1,332          0.256 ns
Small cells, one tap a group or domain              1,456          0.185 ns
buf_8 taps, spacing only on the trunk, buf_1 pads   1,151          0.157 ns
buf_8 taps stepping down to buf_4 and buf_2 (kept)  1,107          0.154 ns
buf_8 taps stepping down to buf_4 only              1,120          0.164 ns
==================================================  =============  ==================

The buffers-only tree cut switching power but doubled the cells' internal power. Spacing alone
on the trunk saved about 1% of clock power in that session, for more skew and 64 more hold
buffers, so the trunk keeps its wide wires.

The designed tree is kept in the flow. It cuts the depth from 18 to 22 cells to 5 to 8, takes a
third off the insertion delay at every corner, gains 0.152 ns of setup at sign-off, needs 122
fewer hold buffers and draws 0.09 mW less clock power. The leaves (826 cells, 4.44 mW) are
lighter than the stock tree's (736 cells, 4.78 mW) and the tree builder's levels above them cost
2.00 mW against 3.05 mW, while the trunk with the SRAM drivers takes 0.53 mW, the taps 0.70 mW
and the pads 0.07 mW. The registers' own power rose by 0.13 mW, so the block's total is nearly
unchanged. The power figures by part are summed from sign-off's power listing by instance.

Against the stock tree it has 68 more cells, 48 ps more skew at sign-off and 7 ps less hold
slack at the fast corner. The skew lies between the taps: on the routed layout each tap's own
tree spans 7 to 49 ps at the slow corner, but the taps' earliest registers range from 1.168 to
1.309 ns. The balancing stops within 50 ps of the target, but its steps are coarse. In its first
round a buf_2 ahead of a tap added 100 to 113 ps and a step down to a weaker cell 66 to 164 ps,
so the four taps that were 50 to 73 ps early and got a pad ended up to 61 ps late, as the latest
taps of the tree. Settling the pads on 60 ps instead of 50, or stepping the taps down to buf_4
only, gave more skew, not less (0.166 and 0.164 ns at the slow corner). Stepping late taps up to
buf_16 as well made the rounds swing a few taps back and forth until the twelfth, for 0.155 ns. The step from buf_8
pads to weaker taps cost 34 ps of sign-off skew and 15 ps of hold slack for 0.26 mW. Both trees
met hold after the flow's repair.

Other checks
------------

On the kept layout, sign-off's ``equiv``, ``structure``, ``placement``, ``macros``, ``grid``,
``routing``, ``antenna``, ``ir``, ``corners``, ``parasitics``, ``sdc``, ``constrained`` and
``exceptions`` checks passed (``--only``, into a folder of their own). Global routing ended with
no overflow, and detailed routing with no violation. The placed cells take 786,873 um2 (52,329
cells), against 788,226 um2 (52,339 cells) in run route-01.

Not checked
-----------

The whole sign-off was not run on the new layout, and with it DRC, LVS, the bench and the
mutants. ``make signoff``'s own checks other than ``check-clock-tree`` were not run either.
Sign-off's routing check holds the trunk nets to the LEF's spacing, not to their rule of double
spacing, so that rule was not checked. ``check-clock-tree`` fails only on the delay-line macro
(R8 of the design review). Run with ``DELAY_LINE='*'`` it holds all five SRAMs to the same rule,
and it passed so at both corners. The latest tap ended 67 ps past the balancing's
target. A balancing that measures each step's delay and picks the closest one was not tried.
