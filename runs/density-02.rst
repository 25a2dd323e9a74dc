density-02: layer density of the layout of run area-02
======================================================

``make density DENSITY_GDS=...`` measured the merged GDS of run area-02, the layout after the
area recovery, in the same way as run density-01 (the kit's rule values and windows, 12 windows
of 800 um stepped by 400 um, the outline from the layout's extent). It took 2 min 17 s of CPU
time on one core.

::

    layer       global          lowest window         highest window  macros   cells  global limits  window limits
    Activ         31.9       30.9 at (400, 0)     33.4 at (800, 400)    38.8    30.5   35.0 to 55.0   25.0 to 65.0
    Metal1        24.9         24.1 at (0, 0)     26.1 at (400, 400)    38.4    22.2   35.0 to 60.0   25.0 to 75.0
    Metal2        12.4      9.7 at (962, 400)       16.6 at (400, 0)    38.6     7.2   35.0 to 60.0   25.0 to 75.0
    Metal5         6.9      5.2 at (962, 459)       10.4 at (400, 0)    12.8     5.8   35.0 to 60.0   25.0 to 75.0
    TopMetal2      0.0          0.0 at (0, 0)          0.0 at (0, 0)     0.0     0.0   25.0 to 70.0         - to -

The full table is in the integration notes under Density and fill. With 20% less standard-cell
area than release 1.0, every metal layer is 0.6 to 2.5 points less dense than in run density-01,
and Metal1's lowest window (24.1% at the lower left) now falls under the 25% window minimum too.
What the chip's fill must do is unchanged: fill inside the block's outline on Activ, Metal1 to
Metal5 and TopMetal2. The kit's own deck was not run again on this layout.
