density-01: layer density of the release-1.0 layout
===================================================

The flow puts no fill into the block and did not measure density before. ``make density``
(``scripts/density.py``) now measures the merged GDS of release 1.0, whose final DEF is the one
of run closure-01, against the kit's density rules. It reads the rule values and the window size
from the kit's rule files and the layer numbers from the kit's layer properties, and takes each
layer as the kit's density deck does: drawing and filler shapes (and Activ's mask shapes), less
any slits, merged and measured over the outline and over windows of 800 x 800 um stepped by
400 um, with a last row and column that end on the outline. The block has no prBoundary, so the
outline is the layout's extent, the die of 1762.08 x 1258.74 um. The run took 8 min on one shared
core (2 min 40 s of CPU time).

::

    density: [   9.3 s] top cell rxfe, outline from extent: 1762.08 x 1258.74 um, 2,218,000.6 um2
    density: [  15.6 s] 5 macros cover 371,827.7 um2 (16.8% of the outline)
    layer       global          lowest window         highest window  macros   cells  global limits  window limits
    Activ         32.9       31.7 at (400, 0)     34.3 at (800, 400)    38.8    31.8   35.0 to 55.0   25.0 to 65.0
    Metal2        13.9     11.2 at (962, 400)       17.5 at (400, 0)    38.6     8.9   35.0 to 60.0   25.0 to 75.0
    Metal5         7.5      5.5 at (962, 459)       10.6 at (400, 0)    12.9     6.5   35.0 to 60.0   25.0 to 75.0
    TopMetal2      0.0          0.0 at (0, 0)          0.0 at (0, 0)     0.0     0.0   25.0 to 70.0         - to -
    outside the kit's limits without fill: Activ global under 35.0%, Metal1 global under 35.0%, ...

The full table stands in the integration notes under Density and fill. Without fill the block is
under the global minimum on Activ, Metal1 to Metal5 and TopMetal2, and under the window minimum
on Metal2 to Metal5 in all 12 windows. The standard-cell area is the sparse part, and the SRAMs
are dense on Metal1 to Metal4.

Cross-check with the kit's deck
-------------------------------

The kit's own runner was run on the same GDS with ``--density_only`` and one thread, pinned to
the same core (30 min, exit 1 because rules are violated). Its global figures and its lowest and
highest window on each metal layer equal the script's to the printed digit.

.. list-table:: The kit's deck against the script (percent)
   :header-rows: 1
   :widths: 16 16 24 16 28

   * - Layer
     - Kit, global
     - Kit, windows it lists
     - Script, global
     - Script, windows
   * - Activ
     - 32.94
     - none listed
     - 32.9
     - 31.7 to 34.3
   * - Metal1
     - 27.45
     - none listed
     - 27.4
     - 26.8 to 28.1
   * - Metal2
     - 13.85
     - 11.24 to 17.52
     - 13.9
     - 11.2 to 17.5
   * - Metal3
     - 15.74
     - 12.50 to 20.32
     - 15.7
     - 12.5 to 20.3
   * - Metal4
     - 14.47
     - 10.99 to 17.84
     - 14.5
     - 11.0 to 17.8
   * - Metal5
     - 7.54
     - 5.49 to 10.60
     - 7.5
     - 5.5 to 10.6
   * - TopMetal1
     - 32.54
     - no window rule
     - 32.5
     - 32.2 to 33.8
   * - TopMetal2
     - 0.00
     - no window rule
     - 0.0
     - 0.0

The kit lists a window only where it breaks a rule, so it gives no window for Activ and Metal1,
and all 12 for Metal2 to Metal5, at the same places as the script (for example Metal5 lowest at
(962.08, 458.74) to (1762.08, 1258.74) um).

::

    Violated rules are : {'M3Fil.h', 'AFil.g', 'M4.j', 'M3.j', 'M2.j', 'M5Fil.h', 'TM2.c', 'M2Fil.h', 'M1.j', 'M4Fil.h', 'M5.j'}

These eleven rules are exactly the misses that the script lists. The kit's run also checks the
slit rule (Slt.i) on every metal, which found nothing, and reports GatPoly at 19.79%, over its
15% minimum. The runner is not part of the project's targets, because it took almost four times
as long.

Self-test
---------

``make density-selftest`` runs the target on a missing file and on a file that is not a layout,
and passes only if both fail with their cause::

    density: FAIL (missing build/density/selftest/missing.gds)
    density: FAIL (cannot read build/density/selftest/bad.gds: Stream has unknown format: build/density/selftest/bad.gds in Layout.read)
    density-selftest: pass

A GDS cut after its first megabyte fails too (``Unexpected end-of-file``). With the script
replaced by a command that always passes, the self-test fails (``density-selftest: FAIL,
build/density/selftest/missing.gds was not rejected``). It is part of ``make ci``.

Not checked
-----------

No fill was generated, so the figures after fill, the fill's own rules and the effect of fill on
the block's timing are not known. The chip's windows will not lie on the block's grid, so its
extremes can differ from the 12 windows here. Pin, label and text shapes are left out, as the
kit's deck leaves them out. The window range of GatPoly, TopMetal1 and TopMetal2 is reported
for information, because the kit has no window rule for them.
