density-04: layer density of release 1.9's layouts
==================================================

Release 1.9's RTL change rebuilt both layouts, so the density table of the integration notes was
generated again from the merged GDS of the ECO, and the base was measured beside it. The layouts
are those of the build in which the first whole sign-off of the base ran; their final DEFs are
byte for byte those of the release build of run release-1.9. Each ran on one core beside the
release build, the ECO in 208 s and the base in 162 s::

    make density CPUS=6 DENSITY_GDS=build/eco/results/final.gds DENSITY_DIR=<scratch>/eco \
      DENSITY_TABLE=doc/density_table.rst \
      DENSITY_CAPTION="Layer density of release 1.9's ECO layout without fill (run density-04)"
    make density CPUS=6 DENSITY_GDS=build/flow/results/final.gds DENSITY_DIR=<scratch>/base \
      DENSITY_TABLE=<scratch>/base/density_table.rst DENSITY_CAPTION=base

::

    layer       global          lowest window         highest window  macros   cells  global limits  window limits
    Activ         32.0       31.1 at (400, 0)     33.7 at (800, 400)    38.8    30.6   35.0 to 55.0   25.0 to 65.0
    Metal1        25.2         24.1 at (0, 0)     26.7 at (400, 400)    38.4    22.5   35.0 to 60.0   25.0 to 75.0
    Metal2        12.4      9.6 at (962, 400)       16.8 at (400, 0)    38.6     7.2   35.0 to 60.0   25.0 to 75.0
    Metal5         7.4      6.0 at (962, 459)       11.0 at (400, 0)    12.7     6.3   35.0 to 60.0   25.0 to 75.0
    outside the kit's limits without fill: Activ global under 35.0% (66,771 um2 short), Metal1 global
    under 35.0% (218,439 um2 short), Metal1 window under 25.0%, Metal2 global under 35.0% (500,258 um2
    short), ... Metal5 global under 35.0% (611,761 um2 short), ... TopMetal2 global under 25.0%
    (554,500 um2 short)

The base's table is the same, and only the shortfalls on Metal2 to Metal5 differ, by less than
250 um2. Against release 1.7's ECO (run density-03) every global figure is within 0.1 points, and
the windows moved by at most 0.4 points (Metal1's lowest from 24.5 to 24.1%, its highest from
(800, 400) to (400, 400)). The integration notes' figures of the fill that the block needs were
taken from this run.
