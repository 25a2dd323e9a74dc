clock-power-01: clock insertion, clock power and power by class of release 1.7
==============================================================================

The integration notes gave the clock insertion delay, the largest clock slew and the port
registers' spread of release 1.5's ECO (run marker-room-01), the clock power of release 1.3's
layout, and the power by class of release 1.5's ECO (run power-03). This run measures them again
on both layouts of release 1.7, the base and the ECO whose views the chip takes. The layouts and
sign-off runs are those of the release build of run release-1.7 (final DEFs ``daf25498...`` and
``78ba777d...``, the inputs that both sign-off runs record). Every command ran on cores 4 to 6
with three threads, and ``<rel17>`` stands for that build folder.

Clock insertion
---------------

Run marker-room-01's table came from ``make check-clock-tree`` in the project checks of ``make
signoff`` on the ECO. There ``SPEF_DIR`` is the layout's results folder, which holds only the
router's ``final.spef``, so that one extraction stood for every corner with each corner's
libraries. The check reads each corner's own SPEF when the folder holds one per corner, so this
run gave it sign-off's parasitics folder. It also ran the old way, for the comparison. Each run of
the three corners took 3 to 4 s::

    make check-clock-tree CPUS=4-6 CHECK_THREADS=3 CHECKS_DIR=<scratch>/clock_eco_signoff \
      CLOCK_TREE_LAYOUT=<rel17>/eco/results/final.odb SPEF_DIR=<rel17>/signoff/rxfe_eco/parasitics
    make check-clock-tree CPUS=4-6 CHECK_THREADS=3 CHECKS_DIR=<scratch>/clock_eco_nominal \
      CLOCK_TREE_LAYOUT=<rel17>/eco/results/final.odb SPEF_DIR=<rel17>/eco/results

and the same on ``<rel17>/flow/results/final.odb`` with ``<rel17>/signoff/rxfe/parasitics`` for
the base::

    check_clock_tree: slow: .../signoff/rxfe_eco/parasitics/slow_1p08V_125C.spef, 1459 drivers without parasitics, 1459 of them without loads
    check_clock_tree: slow: registers                        5141 pins, late insertion 1.378 to 1.582 ns, skew 0.205 ns
    check_clock_tree: slow: SRAM clock pins                    14 pins, late insertion 1.002 to 1.103 ns, skew 0.101 ns
    check_clock_tree: slow: u_delay_ram.u_macro            clock 1.002 ns,   32 read registers 1.486 to 1.502 ns, margin 0.483 ns
    check_clock_tree: typ: registers                        5141 pins, late insertion 0.878 to 1.046 ns, skew 0.168 ns
    check_clock_tree: fast: registers                        5141 pins, late insertion 0.582 to 0.733 ns, skew 0.150 ns
    check-clock-tree: PASS (slow, typical and fast)

.. list-table:: Insertion delay from the clk pin (ns)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.5's ECO, router's SPEF (marker-room-01)
     - Release 1.7's ECO, router's SPEF
     - Release 1.7's ECO, sign-off's SPEF of the corner
   * - Registers, slow
     - 1.298 to 1.587
     - 1.294 to 1.481
     - 1.378 to 1.582
   * - SRAM clock pins, slow
     - 0.925 to 0.985
     - 0.951 to 0.985
     - 1.002 to 1.103
   * - Skew at the registers, slow
     - 0.290
     - 0.187
     - 0.205
   * - Registers, typical
     - 0.824 to 1.019
     - 0.839 to 0.946
     - 0.878 to 1.046
   * - SRAM clock pins, typical
     - 0.590 to 0.638
     - 0.607 to 0.634
     - 0.653 to 0.743
   * - Skew at the registers, typical
     - 0.194
     - 0.107
     - 0.168
   * - Registers, fast
     - 0.549 to 0.684
     - 0.563 to 0.636
     - 0.582 to 0.733
   * - SRAM clock pins, fast
     - 0.394 to 0.435
     - 0.406 to 0.431
     - 0.452 to 0.534
   * - Skew at the registers, fast
     - 0.135
     - 0.073
     - 0.150
   * - Register clock pins
     - 5,155
     - 5,141
     - 5,141

The router's SPEF gives the figures of the checks of run release-1.7 exactly. The integration notes
now give the last column. Sign-off's extraction puts more delay on the clock nets than the router's
at every corner, about 0.1 ns more at the latest register and the latest SRAM clock pin. The cause
was not analysed. The base gives the same figures within 2 ps (typical registers 0.876 to 1.045 ns,
fast 0.581 to 0.732 ns, skew 0.204, 0.169 and 0.151 ns), and the check passed on both layouts.
Every SRAM is clocked 0.374 to 0.483 ns ahead of its earliest read register at the slow corner and
0.127 to 0.194 ns at the fast one.

The slew and the port registers' spread of run marker-room-01 were sign-off's own figures
(``clock_slew_ps`` and ``port_skew_ns`` of its ``report.json``: 81.889 ps and 0.13751 ns on release
1.5's ECO, in the sign-off run of run release-1.6 on the same layout). Release 1.7's sign-off runs
give::

    clocks port_skew/func/slow_1p08V_125C/clk pass 0.10237 ns (at most 0.5), u_mbist.start_pin$_DFF_PN0_/CLK at 1.497, mean 1.394; 0 of 167 port registers over
    clocks slew/func/typ_1p20V_25C pass 77.992 ps (at most 150), u_equalizer.average_re[11]$_DFFE_PP_/CLK; 0 of 5141 pins over

with ``clock_skew_ns`` 0.195125 and mean arrivals at the port registers of 1.394, 0.902 and
0.615 ns. The base gives 0.10267 ns, 77.992 ps and 0.194954 ns. The latest port register, at
1.497 ns, lies inside the slow range that sign-off's SPEF gives to ``check-clock-tree`` and
beyond the one of the router's SPEF, so the integration notes take sign-off's parasitics.

.. list-table:: Sign-off's clock figures, ECO
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (marker-room-01, release-1.6)
     - Release 1.7
   * - Mean clock arrival at the port registers, slow / typical / fast
     - 1.402 / 0.904 / 0.616 ns
     - 1.394 / 0.902 / 0.615 ns
   * - Port registers' spread about their mean, slow
     - 0.138 ns
     - 0.102 ns
   * - Largest clock slew at a register clock pin, typical
     - 81.9 ps
     - 78.0 ps
   * - Clock skew
     - 0.349 ns
     - 0.195 ns

Power by class
--------------

As in run power-03, ``scripts/unit_picture.py`` wrote the class of every cell from each final DEF
(6 s each), ``scripts/power_breakdown.py`` read the sign-off run's ``power/instances.tsv`` with
those classes (1.3 and 1.4 s), and ``make listen-power`` ran on each layout with its netlist, DEF
and sign-off's typical SPEF in a scratch ``CHECKS_DIR``, 75 s for the ECO and 81 s for the base.
The ECO's class table equals the one that ``make picture-routed`` wrote for the layout picture of
release 1.7::

    python3 scripts/unit_picture.py --lefs ... --width 1000 --def <rel17>/eco/results/final.def \
      --image <scratch>/eco.png --table <scratch>/eco.txt
    python3 scripts/power_breakdown.py --power <rel17>/signoff/rxfe_eco/power/instances.tsv --classes <scratch>/eco.txt
    make listen-power CPUS=4-6 CHECK_THREADS=3 CHECKS_DIR=<scratch>/listen_eco LISTEN_NETLIST=<rel17>/eco/results/final.v \
      LISTEN_DEF=<rel17>/eco/results/final.def LISTEN_SPEF=<rel17>/signoff/rxfe_eco/parasitics/typ_1p20V_25C.spef
    python3 scripts/power_breakdown.py --power <scratch>/listen_eco/listen/instances.tsv --classes <scratch>/eco.txt

::

    Power workload, eco: 31.476 mW over 133202 instances
      clock tree and gates            4.311
      registers                      11.404
      combinational logic             6.376
      SRAMs                           9.374
      leakage (all cells)             0.010
    listen-power: 4.311 mW: sequential 1.956, combinational 0.087, clock 1.962, macro 0.306, pad 0.000; ...
    listen-power: PASS (4.311 mW, aim at most 8.455 mW)

The same scripts on release 1.5's ECO layout and its sign-off and listening tables, kept from run
release-1.6, gave run power-03's figures to the last digit, so the two columns below are made
alike. The base differs from the ECO by at most 0.0005 mW in every class of both states
(workload 31.4753 mW, listening 4.3108 mW).

.. list-table:: Typical corner, release 1.5's ECO (power-03) against release 1.7's ECO (mW)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - Workload, power-03
     - Workload, this run
     - Listening, power-03
     - Listening, this run
   * - Total
     - 31.652
     - 31.476
     - 4.475
     - 4.311
   * - Registers
     - 11.455
     - 11.404
     - 2.032
     - 1.952
   * - Clock tree and gates
     - 4.381
     - 4.311
     - 2.035
     - 1.962
   * - SRAMs
     - 9.375
     - 9.374
     - 0.305
     - 0.305
   * - Combinational logic
     - 6.430
     - 6.376
     - 0.092
     - 0.081
   * - Leakage
     - 0.010
     - 0.010
     - 0.010
     - 0.010

The clock tree and gates take 4.311 mW in the workload, as sign-off's ``clock_power_mw`` (4.3115
mW), and 1.962 mW while listening. The rebuilt placement has 65 spare flops where release 1.5's
had 81. The spare cells' registers take 0.343 mW in the workload and 0.334 mW while listening,
against 0.428 and 0.418 mW on release 1.5, more than the registers' whole fall of 0.080 mW
while listening. The clock tree and gates take 0.070 and 0.073 mW less.

Not checked
-----------

- Sign-off's slow and fast SPEF files are its typical extraction with ``*C_UNIT`` scaled (1.12 and
  0.88 pF), not extractions with corner rules, so the slow and fast insertion delays rest on that
  scaling.
- Why sign-off's extraction gives the clock more delay than the router's was not analysed.
- The slew and the port registers' spread are sign-off's figures and were not measured by another
  session.
- Listening was priced at the typical corner only, and 448 pins keep no activity there
  (``unknown`` in the check's log), 224 of them the SRAMs' own output pins.
- The clock power by corner was not split out of ``make corner-power``, and ``make sram-power``
  was not run again (31.774 mW in run release-1.7).
