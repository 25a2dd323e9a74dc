views-02: hand-off views of the closure layout
==============================================

``make views`` built the views again from the final layout of run closure-01 (1 min 53 s on eight
threads), and ``make check-views`` read them back as run views-01 describes. 52 items passed and 6
failed. The GDS is the file that sign-off's DRC and LVS passed, the LEF matches the die, the pins
and the supply stripes, the two netlists hold the same 64,989 cells (the netlist with supply pins
adds the 2 antenna diodes), the SPEF of each corner reads back, and the SDC of each mode reads in
a plain session with every budget a number.

The six failures are one arc at every corner and mode: the hold time of ``sts_ready``.

.. list-table:: Largest difference between the Liberty views and flat timing (func; shift is equal)
   :header-rows: 1
   :widths: 15 35 50

   * - Corner
     - ``sts_ready`` hold, view against flat
     - Largest difference on any other arc
   * - slow
     - 38.4 ps more hold required by the view
     - 1.6 ps (``scan_in[6]``)
   * - typical
     - 24.1 ps more
     - 1.8 ps (``bist_done``)
   * - fast
     - 15.6 ps more
     - 1.0 ps (``scan_in[5]``)

::

    check_views: liberty: slow func against flat timing: FAIL (largest difference 38.4 ps, hold of sts_ready; 0 ports timed on one side only)
    check_views: 52 passed, 6 failed

``sts_ready`` feeds only the enables of the status output register. The view asks for more hold time than the flat
block needs, so a chip that meets the view also meets the block's own hold there. The cause was
not found. With the tree builder's own tree (run views-01) every arc agreed within 4.4 ps. The
check keeps its 10 ps tolerance and fails on this arc, which the integration notes state.
