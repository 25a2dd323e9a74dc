place-00: utilization at the start of placement
===============================================

The first run of ``make ci-flow`` on the full RTL failed the floorplan check. At that time the
file list lacked ``rtl/rxfe_twiddle.sv``, which the run added to its list in the build folder.

::

    check_floorplan: FAIL utilization at the start of placement 54.69% (53%)

The floorplan had been sized for 53.00% from the synthesized cells, the scan flops and the macros.
The flow then gives every tied pin its own tie cell before placement (5,124 ``sg13g2_tiehi`` and
144 ``sg13g2_tielo``), because 5,124 flops have no reset and their reset pins are tied high. That
is about 38,000 um2, 1.7 points of utilization. The fix: the floorplan script counts a tie cell for
each tied pin.

The floorplan stage also runs a setup repair before any placement, on wire-load models. A
separate floorplan of the same netlist showed what it does: it found 1,473 endpoints with setup
violations, where the placed design has none, removed 1,216 buffers, inserted 1,207 and resized
21 cells, for 0.17 points less utilization. The flow now runs that repair with a margin that
leaves every path alone. Placement's repair, on placed wires, still runs in full.

=============================  ========  ========
Figure                         place-00  place-01
=============================  ========  ========
Utilization, floorplan target  53.00%    53.00%
Utilization, start of place    54.69%    53.00%
Core width (um)                1780.80   1805.28
Core height (um)               1270.08   1292.76
Setup WNS, slow (ns)           0.811     0.959
Placed cells                   58,031    57,412
=============================  ========  ========

The same CI runs also settled the equivalence job. Without a named reset the check ended with no
answer. With ``rst_n`` held low for four clocks it compared the designs, and because the
reference holds an x constant, the job lets the RTL's x take any value. One run compared against
a netlist that was older than the RTL, which had changed during the run, and reported a
difference on ``sts_data[14]``. Run place-01 passed with the netlist and the RTL of one commit.
The checker's lines are in ``tools/log-excerpts.rst``.
