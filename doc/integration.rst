Integration notes
=================

``rxfe`` is delivered as a hard block with its GDS, LEF, Liberty views at the three corners, the
routed netlist, its SPEF and the SDC of both modes. ``make views`` builds them into
``build/views/``.

Placement in the chip
---------------------

The block's pins are grouped by edge: samples on the left, tones and ``tone_ready`` on the right,
the command and status streams, ``clk`` and ``rst_n`` on the top, scan and BIST ports on the
bottom. Place the block so that each group faces its partner: the packet detector on the left,
the demapper on the right and the baseband controller above. The command and status budget
(5.4 ns outside the block) leaves no room for a pipeline stage on the chip's side.

Power
-----

The block's supply pins are its vertical TopMetal1 stripes (VDD and VSS). Metal5 carries the
horizontal straps inside the block, and nothing is drawn on TopMetal2, which belongs to the chip.
Connect the chip's TopMetal2 grid to the TopMetal1 stripes with vias along their whole length.

The IR-drop limit of 3% of the supply is shared between the levels, because their drops add.
The block's own figure, measured from its TopMetal1 pins, is in the README. The chip's grid must
keep its own share below 3% less that figure.

Timing
------

The block's SDC (``constraints/rxfe.sdc``) states the budgets as seen from outside. Every input
is captured by a flop at the boundary, and every output comes from a flop.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block
     - Clock
   * - ``smp_*``
     - 3.75 ns input delay
     - ``clk``
   * - ``tone_*`` out, ``tone_ready`` in
     - 3.3 ns
     - ``clk``
   * - ``cmd_*``, ``sts_*``
     - 5.4 ns in and out
     - ``clk``
   * - ``scan_*``, ``bist_*``
     - half the period
     - ``clk``

``rst_n`` is asynchronous. Drive it from the chip's reset tree and hold it low for at least
4 cycles of ``clk``.

Test
----

In scan shift, ``scan_en`` is 1 and ``clk`` runs at 25 MHz. The 8 chains run from
``scan_in[i]`` to ``scan_out[i]``. The chain lengths are in the README. The memory BIST runs in
functional mode at the core clock, started by a rising edge of ``bist_start``.
