fill-01: metal fill on the ECO layout of release 1.7
=====================================================

The block ships without fill, and the integration notes leave the chip to fill inside its
outline. This run fills a copy of release 1.7's final ECO layout and measures what the fill does
to density, to the kit's decks and to timing. The input was release 1.7's build of the ECO
(``FILL_LAYOUT=<release 1.7>/eco/results``), whose final DEF (SHA-256 ``78ba777d...``) and merged
GDS (``115f453c...``) are the inputs of run release-1.7's last sign-off. Two fills were made: the
flow platform's fill rules as they stand (``platform``), and Metal1 to Metal5 at the kit's own
limits with the kit's filler on Activ and GatPoly (``dense``). Every figure below is from sign-off
1.6d or from ``make density``, pinned to six cores.

Fill
----

``make fill`` runs ``density_fill -rules`` in the router on a copy of the final database
(``flow/fill.tcl``), writes the filled database and DEF, and adds the fill shapes of the DEF's
FILLS section to the top cell of the merged GDS on each layer's filler datatype
(``scripts/fill_gds.py``, with the platform's layer map). The platform's rules cover Metal1 to
Metal5 (2 x 5 um, 1.2 um apart, 1.0 um from other metal) and TopMetal1 and TopMetal2 (5 x 10 um,
3.0 um apart, 4.9 um from other metal). They have no rules for Activ or GatPoly, so the
``platform`` fill leaves both empty. Each shape runs along its layer's routing direction.

``FILL_STYLE=dense`` writes a run-time copy of the platform's rules with the kit's values for
Metal1 to Metal5 (``scripts/fill_rules.py``): 0.42 um from metal (MFil.c), 0.6 um apart (MFil.b),
and shapes of 5 x 5, 2 x 5, 2 x 3 and 2 x 2 um, the widest first (MFil.a2 caps the width at 5 um,
and MFil.a and MFil.a1 give 4 um2 and 2 um as the smallest). Of these rules the kit's deck checks
MFil.a2 and MFil.c. TopMetal1 and TopMetal2 keep the platform's rules. Activ and GatPoly take the
kit's own filler (``filler.py`` with ``no_metal`` and ``no_topmetal``, read in place), which fills
only inside a seal ring, so ``scripts/fill_kit.py`` draws a scratch EdgeSeal frame around the block
for it and moves its shapes into the top cell of the filled GDS. That fill lives in the GDS alone.

.. list-table:: Fill shapes added (um2; the outline is 2,218,000.6 um2)
   :header-rows: 1
   :widths: 16 14 16 14 16

   * - Layer
     - Platform, shapes
     - Platform, area
     - Dense, shapes
     - Dense, area
   * - Activ
     - 0
     - 0
     - 7,893
     - 91,243
   * - GatPoly
     - 0
     - 0
     - 7,893
     - 55,251
   * - Metal1
     - 9,345
     - 93,450
     - 44,186
     - 493,235
   * - Metal2
     - 21,796
     - 217,960
     - 34,465
     - 507,672
   * - Metal3
     - 26,794
     - 267,940
     - 33,074
     - 533,523
   * - Metal4
     - 31,433
     - 314,330
     - 37,305
     - 647,171
   * - Metal5
     - 56,793
     - 567,930
     - 54,195
     - 1,030,800
   * - TopMetal1
     - 5,605
     - 280,250
     - 5,605
     - 280,250
   * - TopMetal2
     - 20,770
     - 1,038,500
     - 20,770
     - 1,038,500

``density_fill`` took under a second for either style, and ``make fill`` 7 s (platform) and
18 s (dense, with the Activ fill already made). The kit's Activ and GatPoly filler took about
9 minutes on one core, and at least 6.7 GB.

Density
-------

``make fill-density`` measures the unfilled and the filled GDS as run density-02 does. Before fill
the figures are a little above run density-02's, which measured the layout of run area-02.

.. list-table:: Global density and lowest 800 um window, in percent
   :header-rows: 1
   :widths: 14 14 14 14 14 14 16

   * - Layer
     - No fill
     - Platform
     - Dense
     - Lowest window, no fill
     - Lowest window, platform
     - Lowest window, dense
   * - Activ
     - 32.0
     - 32.0
     - 36.1
     - 31.1
     - 31.1
     - 35.6
   * - GatPoly
     - 21.5
     - 21.5
     - 24.0
     - 19.1
     - 19.1
     - 23.2
   * - Metal1
     - 25.2
     - 29.4
     - 47.4
     - 24.5
     - 27.8
     - 46.4
   * - Metal2
     - 12.5
     - 22.3
     - 35.4
     - 9.4
     - 19.7
     - 33.7
   * - Metal3
     - 14.5
     - 26.6
     - 38.6
     - 11.4
     - 23.3
     - 35.5
   * - Metal4
     - 13.6
     - 27.7
     - 42.7
     - 10.7
     - 23.6
     - 39.0
   * - Metal5
     - 7.3
     - 32.9
     - 53.7
     - 5.8
     - 30.4
     - 50.4
   * - TopMetal1
     - 32.5
     - 45.2
     - 45.2
     - 32.2
     - 44.9
     - 44.9
   * - TopMetal2
     - 0.0
     - 46.8
     - 46.8
     - 0.0
     - 46.6
     - 46.6

The kit asks for 35 to 55% of Activ and 35 to 60% of Metal1 to Metal5 over the outline, at least
25% in every 800 um window of those layers, and 25 to 70% of TopMetal1 and TopMetal2. The
platform's fill brings only TopMetal2 into its range and leaves Activ and Metal1 to Metal5 under
the global minimum. The dense fill meets every limit, with Metal2 at 35.4% the closest. Note that
the density script's last line reads "outside the kit's limits without fill" for a filled GDS
too. Each measurement took about 3 minutes on one core.

As a further reference, the kit's metal filler with its default distances (1.5 to 2.0 um between
squares of 1 and 3.5 um, ``make fill-kit``) reached only 29.6, 21.1, 22.0, 22.2 and 21.1% on
Metal1 to Metal5, so a chip that fills with it fails the same rules over the block.

Kit decks
---------

``make fill-drc`` writes a study configuration from ``signoff/rxfe_eco.toml`` into the fill folder,
with ``files.def`` and ``files.gds`` on the filled layout and the kit's density rules on, and
runs ``signoff run ... --only drc`` on four cores. The main and the extra rules ran on both
(862 rules and density).

The platform's fill fails the decks (27 min 19 s), on density alone. Every other rule holds, so
the fill itself keeps the kit's spacing to the block's shapes::

    FAIL  drc          3 of 12 items passed, 1635 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (881.04, 629.37) in rxfe
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (881.04, 629.37) in rxfe
            fail rule/M2Fil.h: 11 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...

.. list-table:: Markers with the platform's fill
   :header-rows: 1
   :widths: 18 10 44

   * - Rule
     - Markers
     - Worst marker
   * - AFil.g
     - 1
     - 32.018% of the outline, 66,150 um2 short
   * - M1.j, M2.j, M3.j, M4.j, M5.j
     - 1 each
     - 29.399, 22.292, 26.594, 27.741 and 32.875%
   * - M2Fil.h
     - 11
     - 19.701% in the window (800, 400) to (1600, 1200)
   * - M3Fil.h
     - 5
     - 23.284% in the same window
   * - M4Fil.h
     - 3
     - 23.630% in the same window

The cause is the platform's rules, not the block. Keeping 1.0 um from every wire and 1.2 um between
2 um wide shapes, fill reaches at most about 50% of an empty area and next to nothing between the
routed wires of the standard-cell area, which is 83% of the outline. It has no Activ fill at all.
The dense fill passes the decks with density on (26 min 59 s), Activ and GatPoly fill included::

    PASS  drc          3 of 3 items passed, 1616 s

``make fill-lvs`` runs sign-off's ``lvs`` on the same study configuration. Both filled GDS files
pass, so no fill shape shorts a net of the block (9 min each, on four and on two cores)::

    PASS  lvs          12 of 12 items passed, 542 s

The dense GDS was written again after these runs, when ``make fill-timing`` found a script newer
than it. Its DEF is byte for byte the one the decks checked (SHA-256 ``6e2c5490...``), the Activ
and GatPoly fill has the same count and area, and two GDS files written from the same inputs hold
the same shapes (KLayout's layout comparison). Only the time stamp in the GDS header differs.

Does the extractor count fill
-----------------------------

``make fill-extract-case`` draws three Metal2 wires 50 um long and 10 um apart
(``tests/cases/fill/make_case.py``) and extracts each case with OpenRCX and the kit's rules file,
with one process corner, as sign-off's extraction does (``tests/cases/fill/extract.tcl``). The fill
shapes are those of the platform's rules: Metal2 fill 1.0 um beside the middle wire, and Metal3
fill over it. Two more cases turn the Metal2 fill across the routing direction, and draw 5 um
squares 0.42 um from the wire, as the dense style does. Each fill is extracted floating (DEF
FILLS, read as fill) and grounded (``flow/fill_ground.tcl``, which moves every fill shape onto VSS
as a special wire)::

    fill_case: case                   total fF  coupled fF   change
    fill_case: none                     4.0937      0.0000   +0.00%
    fill_case: beside                   4.0937      0.0000   +0.00%
    fill_case: beside_ground            4.4728      0.0000   +9.26%
    fill_case: over                     4.0937      0.0000   +0.00%
    fill_case: over_ground              4.9647      0.0000  +21.28%
    fill_case: across                   4.0937      0.0000   +0.00%
    fill_case: across_ground            4.3970      0.0000   +7.41%
    fill_case: across_drawn_ground      4.0937      0.0000   +0.00%
    fill_case: square                   4.0937      0.0000   +0.00%
    fill_case: square_ground            5.3993      0.0000  +31.89%

The extractor leaves floating fill out altogether, and counts grounded metal over a wire. Beside
a wire it counts grounded metal only where the shape is longer along the layer's routing direction
than across it: the turned fill drawn as ground wires as it is (``across_drawn_ground``) adds
nothing, and so did 5 um and 2 um squares in a first version of the grounding script. The script
therefore cuts every square or turned shape into strips along the routing direction, with the
same outline, which the extractor then counts (``across_ground``, ``square_ground``). The
platform's fill has only shapes along the direction, so its grounded layout is the same with or
without the cut. The whole case takes 3 s. The comparison fails on a missing SPEF or net, which
was seen once each.

Timing
------

Because floating fill is not extracted, the filled DEF times exactly as the unfilled one:
``signoff run --only slack,clocks`` on either filled DEF gave SPEF files equal to release 1.7's,
apart from the date line, and the same figures. ``make fill-timing`` bounds the effect
instead with every fill shape taken as grounded metal (``flow/fill_ground.tcl`` on a copy of the
filled database), which overstates what floating fill adds to each net. The figures below are
that bound. The before column is release 1.7's sign-off run of the same layout with the same checks
(sign-off 1.6d). Each timing run took about 6.5 minutes on two cores, and ``scripts/fill_timing.py``
compares the runs (``timing.txt`` in each fill folder).

.. list-table:: Setup and hold slack, grounded-fill bound (ns; TNS is 0 in every case)
   :header-rows: 1
   :widths: 10 14 12 12 12 12 12 12

   * - Mode
     - Corner
     - Setup, no fill
     - Setup, platform
     - Setup, dense
     - Hold, no fill
     - Hold, platform
     - Hold, dense
   * - func
     - slow
     - 0.7967
     - 0.7597
     - 0.6597
     - 0.3308
     - 0.3313
     - 0.3147
   * - func
     - typical
     - 1.6352
     - 1.6296
     - 1.6177
     - 0.1913
     - 0.1916
     - 0.1920
   * - func
     - fast
     - 1.9884
     - 1.9840
     - 1.9767
     - 0.1105
     - 0.1106
     - 0.1108
   * - shift
     - slow
     - 18.0390
     - 17.9087
     - 17.7760
     - 0.3308
     - 0.3313
     - 0.3148
   * - shift
     - typical
     - 18.7022
     - 18.6673
     - 18.6041
     - 0.1913
     - 0.1916
     - 0.1920
   * - shift
     - fast
     - 19.0554
     - 19.0510
     - 19.0437
     - 0.1105
     - 0.1106
     - 0.1108

.. list-table:: Clock tree and wire load, grounded-fill bound
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - No fill
     - Platform
     - Dense
   * - Mean clock arrival at the registers, slow (ns)
     - 1.3945
     - 1.4323
     - 1.4790
   * - Mean clock arrival, typical (ns)
     - 0.9020
     - 0.9255
     - 0.9538
   * - Mean clock arrival, fast (ns)
     - 0.6148
     - 0.6305
     - 0.6489
   * - Clock skew, ``clock_skew_ns`` (ns)
     - 0.1951
     - 0.2080
     - 0.2491
   * - Port register skew, slow (ns)
     - 0.1024
     - 0.1210
     - 0.1489
   * - Clock pin slew, typical (ps)
     - 77.99
     - 78.42
     - 80.83
   * - Wire capacitance, slow (pF)
     - 377.79
     - 395.89
     - 422.08

Setup and hold stay positive in every mode at every corner. The slow corner in ``func`` loses
37 ps of setup with the platform's fill and 137 ps with the dense one, of 797 ps. The worst
endpoint is the FFT multiplier's, whose paths are short and local and lose little: with the
platform's fill ``u_fft.operand_ci[1]`` to ``u_fft.product_ri[32]`` (0.7597 ns) overtakes release
1.7's worst, ``u_fft.operand_br[0]`` to ``u_fft.product_rr[28]`` (0.7967 to 0.7615 ns), which is
again the worst with the dense fill (0.6597 ns). Long nets over open areas and the SRAMs lose
most, far from the limit::

    dense, func, slow_1p08V_125C, setup: worst 0.6597 ns at u_fft.product_rr[28]$_DFF_P_/D from u_fft.operand_br[0]$_DFF_P_/Q; mean move -79.5 ps
       -769.8 ps    2.7732 ->   2.0033  u_mbist.compare_even$_DFF_PN0_/Q to u_mbist.fail_seen[4]$_DFF_PN0_/D
       -720.6 ps    3.1919 ->   2.4713  u_cmd.restart$_DFFE_PN0P_/Q to u_gate_estimator.u_cell/GATE

Hold moves little, because the clock tree slows with the data. The worst hold path at the fast
corner stays the reset synchronizer's two stages (0.1105 to 0.1108 ns). At the slow corner the
dense fill makes a scan path into ``spare_grid25_sdfrbpq_0`` the worst (0.3147 ns). The paths that
lose most are scan paths into spare flops, by 14.5 ps (platform) and 33.6 ps (dense) at the fast
corner::

    dense, func, fast_1p32V_m40C, hold: worst 0.1108 ns at u_reset_sync.stages[1]$_DFF_PN0_/D from u_reset_sync.stages[0]$_DFF_PN0_/Q; mean move +6.6 ps
       -33.6 ps    0.1904 ->   0.1568  u_cmd.queue[0][6]$_DFFE_PP_/Q to spare_command3_sdfrbpq_0/SCD

In ``shift`` the slow corner's worst moves from the ``bist_fail[0]`` output (18.039 ns) to the scan
input ``scan_in[2]`` into ``u_equalizer.fit_im_hold[7]`` (17.909 and 17.776 ns). The mean clock
arrival, from which the port budgets count, rises by 38 ps (platform) and 85 ps (dense) at the slow
corner. ``signoff run --only electrical`` on both grounded layouts passed 19 of 19 items. The
worst capacitance stays at ``u_chan_ram.u_macro/A_DOUT[16]`` (36.68, 39.77 and 42.73 fF, at most
64), and the worst slew at ``u_fft_bank0.u_macro/B_BIST_ADDR[0]`` (0.2856, 0.3059 and 0.3274 ns,
at most 0.5952). The first grounding script, which left squares whole, gave the dense layout
0.6600 ns of setup at the slow corner and 1.4759 ns of mean clock arrival, so the squares' lateral
load adds little.

Commands
--------

The targets ran from a make file included after the Makefile (``make -f Makefile -f fill.mk``),
on cores 7 to 12, with ``FILL_LAYOUT`` on release 1.7's ``eco/results`` and, for the timing, with
``FILL_BEFORE`` on release 1.7's sign-off folder. The two density runs of the platform's fill ran
side by side as ``make density`` with each GDS, before the ``fill-density`` target existed::

    make fill                                              7 s
    make density DENSITY_GDS=... DENSITY_DIR=...           2 min 56 s, 3 min 3 s
    make fill-drc THREADS=4                                27 min 19 s
    make fill-timing THREADS=2                             6 min 21 s (ground), 6 min 38 s (float)
    make fill-electrical THREADS=2                         3 min 36 s
    make fill-lvs THREADS=2                                8 min 54 s
    make fill-extract-case THREADS=1                       3 s
    make fill-kit THREADS=2                                11 min 53 s
    make fill FILL_STYLE=dense                             18 s
    make fill-density FILL_STYLE=dense THREADS=1           5 min 50 s
    make fill-drc FILL_STYLE=dense THREADS=4               27 min 0 s
    make fill-timing FILL_STYLE=dense THREADS=4            17 min (kit's Activ filler again, float, ground)
    make fill-electrical FILL_STYLE=dense THREADS=4        3 min 3 s
    make fill-lvs FILL_STYLE=dense THREADS=4               9 min 5 s

Outcome
-------

No target of the block fails with either fill: setup and hold stay positive at every corner in
both modes, and the electrical limits hold. The kit's density rules fail with the platform's fill
alone, because of its clearances, and pass with fill at the kit's limits. The integration notes
(section Density and fill) give the fill that passes and the margin from the grounded bound.
Release 1.8 keeps shipping without fill, with unchanged views. The block's own fill on Activ,
GatPoly and Metal1 to Metal5, which a later release should carry, needs a recipe without the
TopMetal1 and TopMetal2 fill of both styles here, since the LEF leaves those layers to the chip.

Not checked
-----------

- Floating fill was not extracted, because the extractor leaves it out. The grounded bound
  overstates each net's load, but it leaves out the coupling between two nets through a shared
  floating shape, so crosstalk with fill was not analysed.
- The kit's metal filler at its defaults was measured for density only, not run through the decks
  or timed.
- Power and IR drop with fill were not run. Fill adds no switching node, and grounded fill would
  only add load to switching nets.
- The Activ and GatPoly fill live in the GDS alone and have no model in the extractor, so they
  add nothing to the timing figures.
- TopMetal1 and TopMetal2 took the platform's rules in both styles, and the kit's filler was not
  run on them.
