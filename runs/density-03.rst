density-03: layer density of release 1.7's layouts
==================================================

The density table in the integration notes was that of run density-02, release 1.1's layout of
run area-02, and an edit had split its window corners over three columns, so that Highest window,
Over the SRAMs and Elsewhere held pieces such as ``(800,`` and ``400)``. This run measures the
merged GDS of both layouts of release 1.7 again and makes the table a generated file.
``scripts/density.py`` now writes the table as an RST list-table when given ``--table`` and
``--caption``, and ``make density`` passes them from ``DENSITY_TABLE`` and ``DENSITY_CAPTION``.
The file starts with a comment that names the layout (path, top cell, SHA-256) and the command,
and the integration notes include it (section Density and fill). A second table, for example of a
filled layout, is written by the same target with another path and caption.

The GDS files are those of the release build of run release-1.7, whose SHA-256 its sign-off runs
record as inputs: ``115f453c...`` for the ECO and ``f13c2ee3...`` for the base (``<rel17>`` below).
Each ran on one core of cores 4 to 6 beside other work, the ECO in 183 s and the base in 168 s (160
s of CPU time in an earlier run of the ECO)::

    make density CPUS=4-6 DENSITY_GDS=<rel17>/eco/results/final.gds DENSITY_DIR=<scratch>/eco \
      DENSITY_TABLE=doc/density_table.rst \
      DENSITY_CAPTION="Layer density of release 1.7's ECO layout without fill (run density-03)"
    make density CPUS=4-6 DENSITY_GDS=<rel17>/flow/results/final.gds DENSITY_DIR=<scratch>/base \
      DENSITY_TABLE=<scratch>/base/density_table.rst DENSITY_CAPTION=...

::

    density: [   1.9 s] top cell rxfe, outline from extent: 1762.08 x 1258.74 um, 2,218,000.6 um2
    density: [   4.0 s] 5 macros cover 371,827.7 um2 (16.8% of the outline)
    layer       global          lowest window         highest window  macros   cells  global limits  window limits
    Activ         32.0       31.1 at (400, 0)     33.8 at (800, 400)    38.8    30.6   35.0 to 55.0   25.0 to 65.0
    Metal1        25.2         24.5 at (0, 0)     26.3 at (800, 400)    38.4    22.5   35.0 to 60.0   25.0 to 75.0
    Metal2        12.5      9.4 at (962, 400)       16.8 at (400, 0)    38.6     7.2   35.0 to 60.0   25.0 to 75.0
    Metal4        13.6     10.7 at (962, 400)       17.5 at (400, 0)    46.5     6.9   35.0 to 60.0   25.0 to 75.0
    Metal5         7.3      5.8 at (962, 459)       10.7 at (400, 0)    12.8     6.2   35.0 to 60.0   25.0 to 75.0
    TopMetal2      0.0          0.0 at (0, 0)          0.0 at (0, 0)     0.0     0.0   25.0 to 70.0         - to -
    outside the kit's limits without fill: Activ global under 35.0% (66,286 um2 short), Metal1 global under
    35.0% (217,781 um2 short), Metal1 window under 25.0%, Metal2 global under 35.0% (499,840 um2 short), ...

The list of misses now gives the area that each layer lacks of the kit's global minimum, which
the integration notes quote as the fill that the block needs. The base gives the same table but
for Metal4's lowest window, 10.6% against 10.7%, because the ECO rerouted 71 nets. Its shortfalls
differ by at most 0.06% (Metal4, 475,605 against 475,334 um2).

.. list-table:: Release 1.1's layout (run density-02) against release 1.7's ECO (this run), percent
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Layer
     - Global, 1.1
     - Global, 1.7
     - Lowest window, 1.1
     - Lowest window, 1.7
     - Highest window, 1.1
     - Highest window, 1.7
   * - Activ
     - 31.9
     - 32.0
     - 30.9
     - 31.1
     - 33.4 at (800, 400)
     - 33.8 at (800, 400)
   * - GatPoly
     - 21.7
     - 21.5
     - 19.3
     - 19.1
     - not recorded
     - 23.2 at (962, 400)
   * - Metal1
     - 24.9
     - 25.2
     - 24.1
     - 24.5
     - 26.1 at (400, 400)
     - 26.3 at (800, 400)
   * - Metal2
     - 12.4
     - 12.5
     - 9.7
     - 9.4
     - 16.6 at (400, 0)
     - 16.8 at (400, 0)
   * - Metal3
     - 14.4
     - 14.5
     - 11.0
     - 11.4
     - not recorded
     - 19.3 at (400, 0)
   * - Metal4
     - 13.1
     - 13.6
     - 9.9
     - 10.7
     - not recorded
     - 17.5 at (400, 0)
   * - Metal5
     - 6.9
     - 7.3
     - 5.2
     - 5.8
     - 10.4 at (400, 0)
     - 10.7 at (400, 0)
   * - TopMetal1
     - 32.5
     - 32.5
     - 32.2
     - 32.2
     - not recorded
     - 33.8 at (400, 400)
   * - TopMetal2
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0

Release 1.1's global and lowest-window figures are the two columns of the old table that the
split left intact, and its highest windows those that run density-02's record quotes. Metal1 to
Metal5 are 0.1 to 0.5 points denser than on release 1.1's layout. The rules that the block misses
without fill are the same: the global minimum on Activ, Metal1 to Metal5 and TopMetal2, every
window on Metal2 to Metal5 and the lowest window on Metal1. In the cell area Metal2 to Metal5 hold
6.2 to 8.8% (5.8 to 8.7% before) and Metal1 22.5% (22.2%). On Metal2 to Metal5 the highest
window is still the one at (400, 0) that holds both FFT banks, while on Metal1 it moved from (400,
400) to (800, 400). The fill that the block needs to reach the global minimum is 0.3 to 3.6% less
on Activ and Metal1 to Metal5 than the figures derived from run density-02 (Metal5 615,066
against about 623,000 um2), and the same on TopMetal2.

The table writer was tried on a small layout of one Metal1 box, where it gave 12.0% global and
18.8% in the window at (0, 0), as the box's area gives, and it failed with ``density: FAIL
(cannot write /nonexistent/dir/table.rst: ...)`` on a path that cannot be written.

Not checked
-----------

- The kit's own density deck was not run on these layouts. Run density-01 compared the script
  with it on release 1.0's GDS only.
- The table covers the layouts without fill. No fill was added or measured here.
- ``make density-selftest`` passed (1 s), but its inner runs call the target without
  ``DENSITY_TABLE``, so the table writer's failure on a path that cannot be written was seen
  only in the small case above.
