views-01: hand-off views read back
===================================

``make views`` built the hand-off views from the final layout of the committed RTL at
IQ_TAPS = 2, on which the ECO stage had changed nothing (run eco-01), and ``make check-views``
then read each view back as the chip team would use it. The build took 3 min 12 s on two threads,
most of it in sign-off's extraction of the three corners, and the read-back took 1 min 20 s.

Views
-----

===================================================  ==================================================================
File                                                 Contents
===================================================  ==================================================================
``rxfe.gds``                                         Final layout with the SRAMs merged, the file that sign-off reads
``rxfe.lef``                                         Abstract
``rxfe.v``, ``rxfe_pg.v``                            Routed netlist without supply pins, and with them
``rxfe_slow.spef``, ``rxfe_typ.spef``,               Sign-off's extraction of the final layout: maximum RC at slow,
``rxfe_fast.spef``                                   minimum RC at fast
``rxfe.spef``                                        The flow's own nominal extraction
``rxfe_CORNER.lib``, ``rxfe_CORNER_shift.lib``       Timing model of each corner in ``func`` and in ``shift``, each
                                                     written in a session of its own on that corner's SPEF
``rxfe_func.sdc``, ``rxfe_shift.sdc``                Constraints of each mode as read on the routed layout
===================================================  ==================================================================

The flow's extraction rules hold one model, so the corner parasitics are taken from sign-off's
``parasitics`` check, which ``make views`` runs into ``build/views/parasitics``. The timing
models are written from a copy of the constraints without ``set_driving_cell``, and the netlist
with supply pins keeps every cell but the fillers, the six antenna diodes included, because LVS
at the chip needs them.

Results
-------

``make check-views`` passed 58 checks and failed none::

    check_views: gds: same file as sign-off's: pass (sha256 ee33f5644b2d05b2)
    check_views: lef: signal pins on their edge and layer: pass (170 ports)
    check_views: netlist: same cells in both: pass (0 missing from rxfe_pg.v; rxfe_pg.v adds 6 sg13g2_antennanp)
    check_views: spef: capacitance rises from fast to slow: pass (slow 344.89 pF, typ 307.94 pF, fast 270.99 pF)
    check_views: sdc: func reads in a plain session: pass (exit 0; no error or warning)
    check_views: liberty: slow func against flat timing: pass (largest difference 4.3 ps, latest clock-to-output of scan_out[7]; 0 ports timed on one side only)
    check_views: 58 passed, 0 failed

.. list-table:: Checks of each view
   :header-rows: 1
   :widths: 12 52 36

   * - View
     - Checked
     - Result
   * - GDS
     - Same SHA-256 as ``[files] gds`` of ``signoff/rxfe.toml``; one top cell ``rxfe`` of the
       die's size; each SRAM master placed as often as the DEF has it, with its own layout; a
       label of every signal port on its edge and layer; VDD and VSS labels on TopMetal1; no
       shape on any TopMetal2 layer in the whole hierarchy
     - All pass: 1762.08 x 1258.74 um, 5 SRAMs drawn on 28 layers each, 170 of 170 labels,
       0 shapes on TopMetal2
   * - LEF
     - CLASS BLOCK and SIZE equal to the die; every port of the interface chapter as a pin with
       its direction, on its edge and on Metal2 (top, bottom) or Metal3 (left, right), and no
       other signal pin; VDD and VSS with their use, as stripes on TopMetal1; Metal1 to Metal5
       blocked over the die; nothing on TopMetal2
     - All pass: 170 signal pins, 29 stripes of each supply over the core's height
   * - Netlists
     - ``rxfe.v`` without and ``rxfe_pg.v`` with VDD and VSS ports, the same cells in both, every
       cell joined to VDD; ``rxfe.v`` elaborates in Icarus with the kit's models alone
     - All pass: 52,338 cells, and 6 antenna diodes more in ``rxfe_pg.v``
   * - SPEF
     - A file for each corner, design ``rxfe``, total capacitance rising from fast to slow
     - All pass: 270.99, 307.94 and 344.89 pF
   * - SDC
     - No ``source``, no sign-off helper and no driving cell that names a library; every port
       delay a number; read without error or warning in plain ``sta`` on ``rxfe.v``
     - Both modes pass
   * - Liberty
     - Read without error or warning in plain ``sta``; each port's setup and hold at inputs and
       clock-to-output at outputs through the view, against flat timing of the routed netlist on
       the same corner's SPEF, within 10 ps; clock-to-output falls from slow to typical to fast
     - All pass, largest differences below

Each port is timed in plain ``sta`` against an ideal clock edge at ``clk``, with zero port delays,
no input slew, 0.020 pF on every output and the constraints' derates (0.95 early, 1.05 late), once
flat on the netlist and the corner's SPEF and once through the view in a wrapper. The views hold
the derates in their input checks and leave them out of their clock-to-output arcs, so the top
must apply its derates to the block's cell as to any other.

.. list-table:: Largest port timing difference between view and flat timing
   :header-rows: 1
   :widths: 16 14 18 52

   * - Corner
     - Mode
     - Difference (ps)
     - Port
   * - slow
     - func
     - 4.3
     - latest clock-to-output of ``scan_out[7]``
   * - slow
     - shift
     - 4.4
     - latest clock-to-output of ``scan_out[7]``
   * - typ
     - func, shift
     - 1.5
     - setup of ``scan_in[5]``
   * - fast
     - func
     - 1.3
     - setup of ``scan_in[5]``
   * - fast
     - shift
     - 1.4
     - setup of ``scan_in[5]``

Without derates in either session, the inputs differed by 98 to 141 ps, every one the same
way, and the outputs agreed within 4 ps. The ``func`` and ``shift`` views have the same arcs, and
their values differ by at most 0.5 ps (slow corner), because only the clock gates that
``scan_en`` opens change.

The mode constraints, as ``sta`` reads them::

    func sets: clocks clk 8.3330 ns; 158 set_input_delay; 178 set_output_delay; 1 set_case_analysis; 1 set_max_delay; 1 set_false_path; 89 set_load; 81 set_driving_cell; 2 set_timing_derate; 2 set_clock_uncertainty; 1 set_max_fanout; delays 0, 3.3, 3.75, 4.1665, 5.4 ns; case scan_en=0
    shift sets: clocks clk 40.0000 ns; ...; delays 0, 20 ns; case scan_en=1

``constraints/rxfe.sdc`` sources sign-off's helper for its port budgets. The mode constraints in
the views do not: each budget is written as a number against a register's clock pin
(``-reference_pin``), so no change to the SDC is needed for the views.

Simulation models
-----------------

A simulation of the final netlist at the chip needs these files of the kit, and ``rxfe.v``
elaborates with them alone:

=============================================================================  ====================================
File                                                                           Holds
=============================================================================  ====================================
``ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v``                Standard cells
``ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v``                    Primitives of the cells
``ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v``  Delay-line SRAM
``ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v``  FFT bank SRAMs
``ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v``  Channel store and reorder SRAMs
``ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v``  Core of the single-port SRAMs
``ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v``  Core of the two-port SRAMs
=============================================================================  ====================================

Without the two core files the netlist does not elaborate (``SRAM_1P_behavioral_bm_bist`` and
``SRAM_2P_behavioral_bm_bist`` are unknown). Icarus needs ``-gno-specify`` on the cell models,
whose specify blocks use ``ifnone`` on edge-sensitive paths, which it does not support.

Self-test
---------

``make check-views-selftest`` spoils one view at a time in a copy of the views and runs that
view's check, which must fail. Each did::

    check_views: gds: nothing on TopMetal2: FAIL (1 shapes)
    check_views: lef: signal pins on their edge and layer: FAIL (170 ports; bist_done on Metal4, not Metal2)
    check_views: netlist: rxfe_pg.v with supply pins: FAIL (module rxfe, 25 ports, 52338 cells)
    check_views: spef: capacitance rises from fast to slow: FAIL (slow 270.99 pF, typ 307.94 pF, fast 344.89 pF)
    check_views: sdc: func stands alone: FAIL (names source, /opt/signoff)
    check_views: liberty: fast func against flat timing: FAIL (largest difference 2337.3 ps, latest clock-to-output of scan_out[6]; ...)
    check_views: liberty: clock-to-output falls from slow to fast: FAIL (178 outputs, out of order: func bist_done, ...)
    check_views: selftest 6 passed, 0 failed

The Liberty case gives the slow view as the fast one, which is how a view written with several
corners loaded goes wrong.

Notes for integration
---------------------

- The abstract does carry antenna values: every one of the 170 signal pins has its partial metal
  and diffusion areas, and each input its gate area. They were not compared with the layout.
- The abstract blocks TopMetal1 over the whole die, the supply stripes included. The top must
  join the stripes with vias from TopMetal2 that land on the pin shapes.
- ``rst_n`` has no input delay in either mode, because ``set_max_delay`` bounds it;
  ``check_setup`` reports it.
- The mode constraints name register clock pins of the block as reference pins, so they serve
  timing of the block's own netlist. Flat timing at the chip needs the instance path in front
  of those names.
- The flat sessions found 64 drivers without parasitics, the unused ``B_DOUT`` outputs of the two
  FFT banks, and the SPEF names six antenna diodes that ``rxfe.v`` leaves out, as ``rxfe_pg.v``
  does not.

Not checked
-----------

- The antenna values of the abstract against the layout, and an LVS run of ``rxfe_pg.v``.
- The mode constraints at the typical and fast corners: they were read with the slow libraries.
- The views' tables away from one point: ports were compared with no input slew and one output
  load, and without clock uncertainty.
- The views of a layout that the ECO stage had changed.
