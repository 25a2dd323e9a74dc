clock-tree-02: the two trees at the size of the closure layout
===============================================================

Run clock-tree-01 compared the designed tree with the tree builder's own tree on the netlist of
the freeze. The netlist has since grown by a quarter, and the equalizer's gated domain needs nine
taps, so the designed tree drives it through one more level of buffers (run closure-01). To see
whether the choice still holds, the layout of run closure-01 was built again in a scratch
worktree with ``flow/cts.mk`` and ``flow/cts_repair.tcl`` as they were before the trunk (the tree
builder from ``clk`` with buffers every 200 um at most), everything else equal, and measured with
``signoff run signoff/rxfe.toml --only slack,electrical,clocks,power`` and ``make
check-clock-tree``. Both layouts pass those checks.

.. list-table:: Trees at the closure size (slow corner unless noted)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Designed tree (closure-01)
     - Tree builder's own tree
   * - Insertion delay at the registers
     - 1.293 to 1.604 ns (fast 0.551 to 0.679)
     - 1.763 to 1.952 ns (fast 0.775 to 0.848)
   * - Register skew, ``check-clock-tree``
     - 0.311 ns (fast 0.128)
     - 0.189 ns (fast 0.073)
   * - Clock skew, port skew, sign-off
     - 0.283 ns, 0.140 ns
     - 0.199 ns, 0.119 ns
   * - Largest clock slew at a register, typical
     - 83.7 ps
     - 93.2 ps
   * - Hold buffers after the tree, at global route
     - 403, 69
     - 446, 125
   * - Setup WNS, sign-off
     - +0.836 ns
     - +0.551 ns
   * - Hold WNS, sign-off, fast
     - +0.028 ns
     - +0.050 ns
   * - Clock power, total power, workload at typical
     - 8.23 mW, 50.62 mW
     - 8.16 mW, 50.53 mW

The designed tree stays in the flow. It gives 0.285 ns more setup slack, a third less insertion
delay for the chip to balance, 99 fewer hold buffers and less clock slew. It costs 84 ps of skew,
22 ps of hold slack at the fast corner and 0.07 mW of clock power. Most of the skew comes from the
coarse balancing of the taps (a pad adds about 100 ps), which leaves the taps' mean latencies up
to 107 ps apart on global routes, and from the extra level in the equalizer's domain. A balancing
that measures each step's delay was not tried.
