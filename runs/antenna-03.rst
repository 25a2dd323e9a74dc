antenna-03: layer-by-layer antenna reading and the LEF of release 1.9
======================================================================

Release 1.9's RTL change rebuilt both layouts, so the layer-by-layer antenna reading of run
antenna-02 (``make antenna-strict``) ran again on the merged GDS files of the release build of
run release-1.9: ``90a928e1...`` for the base and ``3ada1894...`` for the ECO, the GDS files that
both sign-off runs record. The two readings ran side by side on one core each, with the deck's own
thread count at 1 and the work folders in a scratch folder::

    make antenna-strict CPUS=4 THREADS=1 ANTENNA_THREADS=1 ANTENNA_GDS=<rel19>/flow/results/final.gds \
      ANTENNA_DIR=<scratch>/antenna-03/base
    make antenna-strict CPUS=5 THREADS=1 ANTENNA_THREADS=1 ANTENNA_GDS=<rel19>/eco/results/final.gds \
      ANTENNA_DIR=<scratch>/antenna-03/eco

The two decks written are equal byte for byte. Neither layout has an item under any rule::

    antenna_strict: PASS (no item on final.gds top rxfe; 31 rules, 1139 s, 2.7 GB at peak)
    antenna_strict: PASS (no item on final.gds top rxfe; 31 rules, 974 s, 2.7 GB at peak)

.. list-table:: Layer-by-layer reading of release 1.9
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Base
     - ECO
   * - Items
     - 0
     - 0
   * - Time, cores
     - 18 min 59 s, one
     - 16 min 14 s, one
   * - Memory at the peak
     - 2.7 GB
     - 2.7 GB

As on releases 1.2, 1.5 and 1.7, no gate inside either layout depends on a diode or a driver that
only a higher metal joins. Sign-off's own ``antenna`` check passed on both layouts in run
release-1.9 (0 nets).

LEF
---

The LEF that ``make views`` wrote in the release build (``<rel19>/views/rxfe.lef``) was read
with a short script in the scratch folder and compared with the integration notes' tables, which
were release 1.7's, and with ``flow/pin_positions.tcl``. Release 1.7's LEF is not on the machine,
so it was not compared byte for byte::

    Samples           34 pins, layers ['Metal3'], edges ['left'], x 0.00 to 0.72, y 883.16 to 943.84
    Tones             41 pins, layers ['Metal3'], edges ['right'], x 1761.36 to 1762.08, y 187.64 to 526.36
    Command           34 pins, layers ['Metal2'], edges ['top'], x 819.26 to 851.14, y 1258.02 to 1258.74
    Clock and reset    2 pins, layers ['Metal2'], edges ['top'], x 861.50 to 901.06, y 1258.02 to 1258.74
    Status            35 pins, layers ['Metal2'], edges ['top'], x 1040.06 to 1136.26, y 1258.02 to 1258.74
    Scan and BIST     24 pins, layers ['Metal2'], edges ['bottom'], x 336.38 to 358.66, y 0.00 to 0.72
    VDD POWER 29 rects, layers ['TopMetal1'] centres 24.6 to 1704.6 count 29 step [60.0] widths [10.0] ...
    VSS GROUND 29 rects, layers ['TopMetal1'] centres 54.6 to 1734.6 count 29 step [60.0] widths [10.0] ...
    pin_positions: 170 pins equal, 0 differ

The SIZE is 1762.08 x 1258.74 um. Every one of the 170 signal pins is the 0.2 x 0.72 um shape
that ``flow/pin_positions.tcl`` places, on its layer, so every pin stands where release 1.3 put
it and inside the stretch that the floorplan's log gives its group. The supply stripes are those
of the notes' table, and the obstructions cover the whole die on Metal1 to Metal5 and TopMetal1.
The antenna values differ from release 1.7's: the LEF has 307 partial metal areas, against the
304 of release 1.7's LEF (run marker-hold-01), with 81 gate areas and 97 diffusion areas.

Not checked
-----------

- The antenna values were counted, not compared value by value with release 1.7's, whose LEF is
  not on the machine.
- The reading has no check of its own on the ratios below the limit, so the margin of the worst
  net was not measured.
