area-01: tie cells shared, synthesis for area
=============================================

The first attempt at the starting utilization changes the flow only. The RTL is that of release
1.0. The layout was built with ``make gds`` on eight threads from commit ``93f91d8`` (the check
changes that followed touch no layout), and ``signoff run --only slack,electrical`` and
``--only power`` read it.

Cause and fix
-------------

At the start of placement, 5,441 pins were tied: the reset pins of flops without a reset, since
every flop of the kit has one. The stock floorplan step gave each of them a tie cell of its own
(39,416 um2), and placement later merged most of them again (1,353 left). The floorplan hook now
splits each tie net into groups of at most eight loads in name order, which keeps the bits of a
register together (``flow/ties.tcl``)::

    ties: 5441 tied pins on 689 tie cells (10 from synthesis, 679 added), at most 8 loads each

Synthesis now runs at high effort with area as its goal. Its own estimate keeps the clock met
with 7 ps to spare, against 130 ps before, and the placed design kept its setup margin.

A third change was tried and left out. Removing synthesis's 2,741 buffers before placement gave
57.48% at the start, but placement added them back: 59.77% after placement against 59.61% with
them kept, and 95 ps less setup margin. It moves area past the measuring point without saving
any.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - closure-01 (release 1.0)
     - area-01
   * - Utilization at the start of placement
     - 60.21%
     - 58.17%
   * - Utilization of the routed layout (fill left out)
     - 60.80%
     - 60.32%
   * - Synthesized cell area, cells
     - 799,298 um2, 57,826
     - 789,783 um2, 56,433
   * - Tie cells at the start, after placement
     - 5,449, 1,353
     - 689, 1,211
   * - Registers (equalizer, estimator, FFT, filter, others)
     - 6,546 (1,758, 1,422, 946, 672, 1,748)
     - unchanged
   * - Placed cells: inverters, AOI22, buffers, other logic
     - 10,819, 7,852, 5,205, 33,206
     - 9,362, 7,470, 5,326, 33,340
   * - Standard cells on the routed layout
     - 64,986
     - 63,262
   * - Setup WNS slow, hold WNS fast (sign-off)
     - +0.836 ns, +0.028 ns
     - +0.806 ns, +0.041 ns
   * - Global route overflow after repair
     - 0
     - 2 tracks on 2 edges, routed clean
   * - Power, workload, typical
     - 50.6 mW
     - 50.5 mW

The start utilization fell by 2.04 points, of which the tie cells give 1.60 and synthesis 0.44.
The rest of the way to 53.00%, about 112,000 um2, must come out of the RTL. DRC, LVS and the
whole sign-off run were not run on this layout.
