clock-power-02: clock insertion, clock figures and power by class of release 1.9
================================================================================

Release 1.9's RTL change rebuilt both layouts, so the clock insertion delay, sign-off's clock
figures, the power by class and the power by corner of the integration notes were measured again,
as run clock-power-01 measured them on release 1.7. The layouts and sign-off runs are those of
the release build of run release-1.9 (final DEFs ``ca03c2e5...`` for the base and
``06f31544...`` for the ECO, the inputs that both sign-off runs record), and ``<rel19>`` stands
for that build folder. Every command ran on cores 4 to 6.

Clock insertion
---------------

``make check-clock-tree`` ran on each layout with sign-off's parasitics folder, which holds one
SPEF a corner::

    make check-clock-tree CPUS=4-6 CHECK_THREADS=3 CHECKS_DIR=<scratch>/clock_eco \
      CLOCK_TREE_LAYOUT=<rel19>/eco/results/final.odb SPEF_DIR=<rel19>/signoff/rxfe_eco/parasitics
    make check-clock-tree CPUS=4-6 CHECK_THREADS=3 CHECKS_DIR=<scratch>/clock_base \
      CLOCK_TREE_LAYOUT=<rel19>/flow/results/final.odb SPEF_DIR=<rel19>/signoff/rxfe/parasitics

::

    check_clock_tree: slow: .../signoff/rxfe_eco/parasitics/slow_1p08V_125C.spef, 1387 drivers without parasitics, 1387 of them without loads
    check_clock_tree: slow: registers                        5137 pins, late insertion 1.399 to 1.673 ns, skew 0.274 ns
    check_clock_tree: slow: SRAM clock pins                    14 pins, late insertion 1.010 to 1.064 ns, skew 0.053 ns
    check_clock_tree: slow: u_delay_ram.u_macro            clock 1.010 ns,   32 read registers 1.453 to 1.458 ns, margin 0.443 ns
    check_clock_tree: typ: registers                        5137 pins, late insertion 0.891 to 1.043 ns, skew 0.152 ns
    check_clock_tree: fast: registers                        5137 pins, late insertion 0.591 to 0.709 ns, skew 0.118 ns
    check-clock-tree: PASS (slow, typical and fast)

.. list-table:: Insertion delay from the clk pin on sign-off's SPEF of each corner (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.7's ECO (clock-power-01)
     - Release 1.9's ECO
   * - Registers, slow
     - 1.378 to 1.582
     - 1.399 to 1.673
   * - SRAM clock pins, slow
     - 1.002 to 1.103
     - 1.010 to 1.064
   * - Skew at the registers, slow
     - 0.205
     - 0.274
   * - Registers, typical
     - 0.878 to 1.046
     - 0.891 to 1.043
   * - SRAM clock pins, typical
     - 0.653 to 0.743
     - 0.646 to 0.708
   * - Skew at the registers, typical
     - 0.168
     - 0.152
   * - Registers, fast
     - 0.582 to 0.733
     - 0.591 to 0.709
   * - SRAM clock pins, fast
     - 0.452 to 0.534
     - 0.440 to 0.506
   * - Skew at the registers, fast
     - 0.150
     - 0.118
   * - Register clock pins
     - 5,141
     - 5,137

The base gives the same figures within 1 ps (slow registers 1.399 to 1.673 ns with a skew of
0.275 ns, SRAM clock pins 1.010 to 1.063 ns), and the check passed on both layouts. Every SRAM
is clocked 0.398 to 0.513 ns ahead of its earliest read register at the slow corner and 0.148 to
0.199 ns at the fast one. The latest register at the slow corner is 91 ps later than on release
1.7. The project check of ``make signoff`` reads the router's single SPEF for every corner and
gives 1.328 to 1.583 ns at the slow corner, so the integration notes take sign-off's parasitics,
as before.

Sign-off's clock figures come from the ``clocks`` check and ``report.json`` of each sign-off run::

    clocks port_skew/func/slow_1p08V_125C/clk pass 0.15181 ns (at most 0.5), u_mbist.start_pin$_DFF_P_/CLK at 1.561, mean 1.409; 0 of 167 port registers over
    clocks slew/func/typ_1p20V_25C pass 80.684 ps (at most 150), spare_equalizer4_sdfrbpq_0/CLK; 0 of 5137 pins over

with ``clock_skew_ns`` 0.261602 and mean arrivals at the port registers of 1.409, 0.908 and
0.618 ns. The base gives 0.15201 ns, 80.684 ps and 0.261729 ns.

.. list-table:: Sign-off's clock figures, ECO
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.7 (clock-power-01)
     - Release 1.9
   * - Mean clock arrival at the port registers, slow / typical / fast
     - 1.394 / 0.902 / 0.615 ns
     - 1.409 / 0.908 / 0.618 ns
   * - Port registers' spread about their mean, slow
     - 0.102 ns
     - 0.152 ns
   * - Largest clock slew at a register clock pin, typical
     - 78.0 ps
     - 80.7 ps
   * - Clock skew
     - 0.195 ns
     - 0.262 ns

Power by class
--------------

``scripts/unit_picture.py`` wrote the class of every cell from each final DEF (16 s each), and
``scripts/power_breakdown.py`` read sign-off's ``power/instances.tsv`` of each layout and the
listening table that the ``listen-power`` project check of ``make signoff`` wrote for it, with
those classes (3 s each). ``listen-power`` was not run again: its log gives 4.273 mW on both
layouts, on sign-off's typical SPEF::

    python3 scripts/unit_picture.py --lefs ... --width 1000 --def <rel19>/eco/results/final.def \
      --image <scratch>/eco.png --table <scratch>/eco.txt
    python3 scripts/power_breakdown.py --power <rel19>/signoff/rxfe_eco/power/instances.tsv --classes <scratch>/eco.txt
    python3 scripts/power_breakdown.py --power <rel19>/checks/eco/listen/instances.tsv --classes <scratch>/eco.txt

::

    Power: 31.441 mW over 133239 instances
      clock tree and gates            4.292
      registers                      11.376
      combinational logic             6.388
      SRAMs                           9.375
      leakage (all cells)             0.010
    listen-power: 4.273 mW: sequential 1.939, combinational 0.088, clock 1.940, macro 0.306, pad 0.000; ...
    listen-power: PASS (4.273 mW, aim at most 8.455 mW)

The classes give the ECO 23 cells of the spares in use, which are the change's 20 gates and 3
relief buffers. The base differs from the ECO by at most 0.0003 mW in every class of both states
(workload 31.4407 mW, listening 4.2725 mW).

.. list-table:: Typical corner, release 1.7's ECO (clock-power-01) against release 1.9's ECO (mW)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - Workload, 1.7
     - Workload, 1.9
     - Listening, 1.7
     - Listening, 1.9
   * - Total
     - 31.476
     - 31.441
     - 4.311
     - 4.273
   * - Registers
     - 11.404
     - 11.376
     - 1.952
     - 1.935
   * - Clock tree and gates
     - 4.311
     - 4.292
     - 1.962
     - 1.940
   * - SRAMs
     - 9.374
     - 9.375
     - 0.305
     - 0.305
   * - Combinational logic
     - 6.376
     - 6.388
     - 0.081
     - 0.082
   * - Leakage
     - 0.010
     - 0.010
     - 0.010
     - 0.010

The clock tree and gates take 4.292 mW in the workload, as sign-off's ``clock_power_mw``
(4.2923 mW), and 1.940 mW while listening. The 61 spare flops take 0.323 mW in the workload and
0.314 mW while listening, against 0.343 and 0.334 mW for release 1.7's 65.

Power by corner
---------------

``make corner-power`` priced sign-off's workload activity at each corner, and ``make
corner-listen-power`` the listening window that the ``listen-power`` project check of ``make
signoff`` simulated, each with the corner's libraries and sign-off's SPEF for it. The ECO ran
first (143 s and 157 s), then the base (122 s and 143 s), on two cores::

    make corner-power CPUS=4-5 CHECK_THREADS=2 CORNER_POWER_LAYOUT=<rel19>/eco/results \
      CORNER_POWER_SIGNOFF=<rel19>/signoff/rxfe_eco CORNER_POWER_DIR=<scratch>/corner_eco
    make corner-listen-power CPUS=4-5 CHECK_THREADS=2 CORNER_POWER_LAYOUT=<rel19>/eco/results \
      CORNER_POWER_SIGNOFF=<rel19>/signoff/rxfe_eco CORNER_LISTEN_DIR=<scratch>/listen_eco \
      CORNER_LISTEN_VCD=<rel19>/checks/eco/listen/window.vcd

and the same with ``<rel19>/flow/results``, ``<rel19>/signoff/rxfe`` and
``<rel19>/checks/listen/window.vcd`` for the base::

    corner_power: 189466 pins, every one with the workload's activity
    corner     internal  switching    leakage      total  (mW)
    slow        19.4138     6.6308     0.0465    26.0912
    typ         23.3657     8.0650     0.0103    31.4410
    fast        29.2844     9.6714     0.0238    38.9795  estimate
    corner_power: typical 31.441 mW (leakage 0.0103), sign-off 31.441 mW (leakage 0.0103), -0.000%
    corner-listen-power: slow: listen-power: PASS (3.562 mW, aim at most 8.455 mW)
    corner-listen-power: typ: listen-power: PASS (4.273 mW, aim at most 8.455 mW)
    corner-listen-power: fast: listen-power: PASS (5.238 mW, aim at most 8.455 mW)

.. list-table:: Power by corner, ECO (mW; fast an estimate, on the SRAMs' -55 C views)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner
     - Workload, 1.7 (marker-hold-01)
     - Workload, 1.9
     - Listening, 1.7
     - Listening, 1.9
   * - Slow (1.08 V, 125 C)
     - 26.111
     - 26.091
     - 3.592
     - 3.562
   * - Typical (1.20 V, 25 C)
     - 31.476
     - 31.441
     - 4.311
     - 4.273
   * - Fast (1.32 V, -40 C)
     - 39.024
     - 38.979
     - 5.283
     - 5.238

Leakage is 0.0465, 0.0103 and 0.0238 mW, highest at the slow corner at 4.5 times the typical. The
base gives 26.0909, 31.4407 and 38.9791 mW, and the same listening figures to the last digit.

Not checked
-----------

- Sign-off's slow and fast SPEF files are its typical extraction with ``*C_UNIT`` scaled, not
  extractions with corner rules, so the slow and fast figures rest on that scaling.
- The slew and the port registers' spread are sign-off's figures and were not measured again by
  the project's own timing scripts.
- Listening was priced from the project check's table, whose log lists 472 pins with no activity
  (``unknown``).
- The times of the two ``check-clock-tree`` runs were not recorded.
