antenna-01: the block's GDS under a layer-by-layer reading of the antenna rules
================================================================================

Sign-off's antenna check and the kit's antenna deck decide once for each net whether a diode
protects its gates, over the net as the finished metal joins it. During manufacture a gate is
exposed from the first metal layer on, and a diode that only a higher metal joins does not yet
protect it. This run reads the release 1.2 GDS with a copy of the kit's antenna deck, made at run
time in the build folder, in which each layer's cumulative ratio counts a diode only when the
metal up to that layer joins it, and every gate is held to the limit for gates without a diode.

The GDS was ``build/flow/results/final.gds`` of the clean rebuild of release 1.2 (run
release-1.2), read in batch mode by KLayout with top cell ``rxfe``. The deck ran for 16 minutes on
one core with 2.9 GB at its peak, through every rule from Ant.a to Ant.i.

========================================  ======
Result                                    Items
========================================  ======
Layer-by-layer reading, whole block       0
========================================  ======

No net of the block breaks the stricter reading, so no gate inside the block depends on a diode or
a driver that a higher metal joins. The nets that cross the block's edge are finished by the chip,
and the LEF's antenna values are meant for its repair (integration notes, Placement).

Not checked: the deck was not seen to fail on a bad layout in this run, so the zero rests on the
deck's own rules running to their end without an error. The merged chip GDS was not available.
