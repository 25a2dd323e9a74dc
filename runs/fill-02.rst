fill-02: fill at the kit's limits on the ECO layout of release 1.9
==================================================================

Run fill-01 filled release 1.7's ECO layout and found that only fill at the kit's limits (the
``dense`` style) meets the kit's density rules. Release 1.9's RTL change rebuilt the layouts, so
the dense fill ran again on the final ECO layout of the release build of run release-1.9 (DEF
``06f31544...``, GDS ``3ada1894...``), with the same scripts and rules. The platform's style and
the kit's metal filler were not run again. Every figure is from sign-off 1.6d or ``make density``.

Fill
----

``make fill FILL_STYLE=dense`` drew the metal fill in a few seconds, and the kit's Activ and
GatPoly filler took 10 min on one core, with 6.9 GB at the peak of the whole target. The metal fill
differs from fill-01's by under 2% a layer, and the Activ and GatPoly fill is the same in count and
area::

    fill: Metal1        44261 shapes     494263.0 um2
    fill: Metal2        34464 shapes     508441.0 um2
    fill: Metal5        53099 shapes    1013943.0 um2
    fill_kit: 1/22      7893 shapes        91243.1 um2 from .../kit/activ.gds

.. list-table:: Dense fill shapes added (um2; the outline is 2,218,000.6 um2)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Shapes, fill-01
     - Area, fill-01
     - Shapes, this run
     - Area, this run
   * - Activ
     - 7,893
     - 91,243
     - 7,893
     - 91,243
   * - GatPoly
     - 7,893
     - 55,251
     - 7,893
     - 55,251
   * - Metal1
     - 44,186
     - 493,235
     - 44,261
     - 494,263
   * - Metal2
     - 34,465
     - 507,672
     - 34,464
     - 508,441
   * - Metal3
     - 33,074
     - 533,523
     - 33,110
     - 533,280
   * - Metal4
     - 37,305
     - 647,171
     - 37,298
     - 644,772
   * - Metal5
     - 54,195
     - 1,030,800
     - 53,099
     - 1,013,943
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

Density
-------

``make fill-density`` measured the unfilled and the filled GDS (2 min 21 s and 2 min 41 s on one
core). The unfilled figures are run density-04's. With the fill the script finds no layer
outside the kit's limits::

    Metal2        35.4     33.5 at (0, 400)       37.9 at (400, 0)    38.6    34.7   35.0 to 60.0   25.0 to 75.0
    outside the kit's limits without fill: none

.. list-table:: Global density and lowest 800 um window, in percent
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Layer
     - No fill
     - Dense, fill-01
     - Dense, this run
     - Lowest window, no fill
     - Lowest window, fill-01
     - Lowest window, this run
   * - Activ
     - 32.0
     - 36.1
     - 36.1
     - 31.1
     - 35.6
     - 35.7
   * - GatPoly
     - 21.6
     - 24.0
     - 24.1
     - 19.1
     - 23.2
     - 23.2
   * - Metal1
     - 25.2
     - 47.4
     - 47.4
     - 24.1
     - 46.4
     - 46.4
   * - Metal2
     - 12.4
     - 35.4
     - 35.4
     - 9.6
     - 33.7
     - 33.5
   * - Metal3
     - 14.5
     - 38.6
     - 38.5
     - 11.5
     - 35.5
     - 35.8
   * - Metal4
     - 13.6
     - 42.7
     - 42.6
     - 10.7
     - 39.0
     - 39.5
   * - Metal5
     - 7.4
     - 53.7
     - 53.1
     - 6.0
     - 50.4
     - 48.6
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

Metal2 stays the layer closest to its global minimum of 35%, at 35.4%.

Kit decks
---------

``make fill-drc`` and ``make fill-lvs`` wrote the study configuration from
``signoff/rxfe_eco.toml`` with ``files.def`` and ``files.gds`` on the filled layout and the kit's
density rules on, and ran ``signoff run ... --only drc`` on four cores and ``--only lvs`` on two,
side by side. LVS passed in 7 min 21 s, so no fill shape shorts a net of the block::

    PASS  lvs          12 of 12 items passed, 438 s

The kit's deck passed with density on, the main and the extra rules (862 rules and density), in
26 min 41 s, Activ and GatPoly fill included::

    PASS  drc          3 of 3 items passed, 1598 s
    deck pass ran 862 KLayout rules, density; markers in .../fill-02/signoff-drc/drc

Timing
------

``make fill-timing`` took the before column from the ECO's sign-off run of the release build
(``FILL_BEFORE=<rel19>/signoff/rxfe_eco``) and ran ``signoff run --only slack,clocks`` on the
filled DEF with floating fill (7 min 8 s on one core) and with every fill shape moved onto VSS
(``flow/fill_ground.tcl``, 228,607 shapes as 327,494 boxes, then 6 min 47 s). The floating fill
gave SPEF files equal to the sign-off run's at every corner, apart from the date line, and the
same figures. The grounded layout is the bound that fill-01 describes, and it overstates what
floating fill adds to each net::

    ground, func, slow_1p08V_125C, setup: worst 0.3318 ns at u_delay.close_request$_DFF_PN0_/D from u_preamble.seed_state[0]$_DFFE_PN0P_/Q; mean move -80.7 ps
       -710.3 ps    2.5074 ->   1.7971  u_mbist.element[1]$_DFFE_PN0P_/Q to u_reorder_ram.u_macro/A_BIST_WEN
    ground, func, fast_1p32V_m40C, hold: worst 0.1303 ns at spare_grid4_sdfrbpq_0/SCD from u_preamble.image_re[2]$_DFFE_PP_/Q; mean move +7.2 ps
      worst before fill: 0.1195 -> 0.1517 ns at u_delay_ram.u_macro/A_DIN[27]
       -35.7 ps    0.1971 ->   0.1613  u_fft.to_start[2]$_DFFE_PN0P_/Q to spare_fft2_sdfrbpq_1/SCD

.. list-table:: Setup and hold slack, grounded-fill bound (ns; TNS is 0 in every case)
   :header-rows: 1
   :widths: 10 14 14 14 14 14 14

   * - Mode
     - Corner
     - Setup, no fill
     - Setup, grounded
     - Hold, no fill
     - Hold, grounded
     - Setup lost, fill-01
   * - func
     - slow
     - 0.5350
     - 0.3318
     - 0.3682
     - 0.2997
     - 0.137
   * - func
     - typical
     - 1.7610
     - 1.7355
     - 0.2282
     - 0.1976
     - 0.018
   * - func
     - fast
     - 2.0776
     - 2.0611
     - 0.1195
     - 0.1303
     - 0.012
   * - shift
     - slow
     - 17.5164
     - 17.2286
     - 0.3683
     - 0.2998
     - 0.263
   * - shift
     - typical
     - 18.4417
     - 18.2764
     - 0.2283
     - 0.1975
     - 0.098
   * - shift
     - fast
     - 18.9672
     - 18.8742
     - 0.1194
     - 0.1303
     - 0.012

.. list-table:: Clock tree and wire load, grounded-fill bound
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - No fill
     - Grounded
     - Change
     - Change, fill-01
   * - Mean clock arrival at the port registers, slow (ns)
     - 1.4092
     - 1.4934
     - +0.0842
     - +0.0845
   * - Mean clock arrival, typical (ns)
     - 0.9080
     - 0.9597
     - +0.0517
     - +0.0518
   * - Mean clock arrival, fast (ns)
     - 0.6178
     - 0.6514
     - +0.0336
     - +0.0341
   * - Clock skew, ``clock_skew_ns`` (ns)
     - 0.2616
     - 0.3463
     - +0.0847
     - +0.0540
   * - Port register skew, slow (ns)
     - 0.1518
     - 0.2289
     - +0.0771
     - +0.0465
   * - Clock pin slew, typical (ps)
     - 80.68
     - 86.07
     - +5.39
     - +2.84
   * - Wire capacitance, slow (pF)
     - 380.20
     - 424.35
     - +44.15
     - +44.29

Setup and hold stay positive in every mode at every corner. The slow corner in ``func`` loses
203 ps of setup, against 137 ps in fill-01, and the worst endpoint stays release 1.9's worst
without fill, the path from ``u_preamble.seed_state[0]`` to ``u_delay.close_request``. Its loss
was not analysed further. The paths that lose most are the BIST controller's long nets to the
SRAMs' test inputs (up to 710 ps, with 1.8 ns or more left). The worst hold path at the fast
corner moves from the delay line's SRAM write data, which gains 32 ps because the clock tree
slows with it, to scan paths into spare flops, which lose up to 36 ps and keep 0.130 ns. The mean
clock arrival rises as in fill-01, and the clock skew by 85 ps, against 54 ps there.

``make fill-electrical`` ran ``signoff run --only electrical`` on the grounded layout, which
passed 19 of 19 items (5 min on one core). The worst capacitance moves from
``u_fft_bank0.u_macro/A_DOUT[9]`` (36.7 fF) to ``u_chan_ram.u_macro/A_DOUT[22]`` (41.33 fF, at most
64), and the worst slew from ``u_reorder_ram.u_macro/A_REN`` (0.2899 ns) to
``u_chan_ram.u_macro/A_DIN[31]`` (0.3544 ns, at most 0.5952), both at the slow corner.

Commands
--------

The targets ran from the Makefile of the working tree with the fill folder in a scratch folder,
and with ``build/eco/design.json``, ``build/eco/src``, ``build/eco/synth/rxfe.v`` and
``build/flow/results/final.def`` of that scratch build linked to the release build's, because
the study configurations take them from ``signoff/rxfe_eco.toml``::

    make fill fill-density fill-timing FILL_STYLE=dense FILL_LAYOUT=<rel19>/eco/results \
      FILL_DIR=<scratch>/fill-02 FILL_KIT_DIR=<scratch>/fill-02/kit FILL_BEFORE=<rel19>/signoff/rxfe_eco \
      CPUS=6 THREADS=1                                              29 min 38 s
    make fill-drc ... CPUS=0-3 THREADS=4                            26 min 41 s
    make fill-lvs ... CPUS=4-5 THREADS=2                            7 min 21 s
    make fill-electrical ... CPUS=6 THREADS=1                       5 min 0 s

Not run
-------

- The platform's fill, the kit's metal filler at its defaults (``make fill-kit``) and
  ``make fill-extract-case`` were not run again. Their figures in fill-01 are release 1.7's.
- Floating fill was not extracted, because the extractor leaves it out, and crosstalk through
  shared floating shapes was not analysed.
- Power and IR drop with fill were not run.
- The base layout was not filled.
