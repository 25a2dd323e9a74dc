power-03: power by class of release 1.5, and the workload at the slow and fast corners
======================================================================================

The power table in the integration notes was made on release 1.3's layout (run spares-01).
This run remakes it on the layouts of release 1.5, the base and the ECO, and adds the sustained
workload at the slow and fast corners for the chip's power budget. The layouts were the final
DEFs in the build folder, checked with ``sha256sum`` before any run: ``192f07cd3c22974b...`` for
the base and ``18a30e3b33e22aee...`` for the ECO, the DEFs of run release-1.5 and the inputs that
both last sign-off runs in ``build/signoff`` record. Release 1.6 rebuilds them byte for byte, so
the figures hold for it as well.

By class at the typical corner
------------------------------

The workload figures are sign-off's own. ``scripts/power_breakdown.py`` read each sign-off run's
power table (``power/instances.tsv``, typical corner, activity of ``test=workload``) with the cell
classes that ``scripts/unit_picture.py`` wrote from the same final DEF. The ECO's class table
equals ``build/pictures/routed_classes.txt`` byte for byte. For listening, ``make listen-power``
ran on each layout with its own sign-off SPEF, in a scratch ``CHECKS_DIR`` on cores 2 to 5, and
took 73 s for the base and 66 s for the ECO::

    make listen-power CPUS=2-5 CHECK_THREADS=4 CHECKS_DIR=<scratch>/base
    make listen-power CPUS=2-5 CHECK_THREADS=4 CHECKS_DIR=<scratch>/eco LISTEN_NETLIST=build/eco/results/final.v \
      LISTEN_DEF=build/eco/results/final.def LISTEN_SPEF=build/signoff/rxfe_eco/parasitics/typ_1p20V_25C.spef
    python3 scripts/power_breakdown.py --power build/signoff/rxfe_eco/power/instances.tsv --classes <scratch>/eco.txt

::

    Power workload, eco: 31.652 mW over 133636 instances
      clock tree and gates            4.381
      registers                      11.455
      combinational logic             6.430
      SRAMs                           9.375
      leakage (all cells)             0.010
    listen-power: 4.475 mW: sequential 2.036, combinational 0.098, clock 2.035, macro 0.306, pad 0.000; ...
    listen-power: PASS (4.475 mW, aim at most 8.455 mW)

The base differs from the ECO by at most 0.001 mW in every class of both states (workload
31.651 mW, listening 4.474 mW). Both totals equal release 1.5's.

.. list-table:: Typical corner, release 1.3 (spares-01) against release 1.5's ECO (mW)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - Workload, spares-01
     - Workload, power-03
     - Listening, spares-01
     - Listening, power-03
   * - Total
     - 31.383
     - 31.652
     - 4.312
     - 4.475
   * - Registers
     - 11.334
     - 11.455
     - 1.921
     - 2.032
   * - Clock tree and gates
     - 4.347
     - 4.381
     - 1.985
     - 2.035
   * - SRAMs
     - 9.4
     - 9.375
     - 0.3
     - 0.305
   * - Combinational logic
     - not recorded
     - 6.430
     - not recorded
     - 0.092
   * - Leakage
     - not recorded
     - 0.010
     - not recorded
     - 0.010

Run spares-01 gives the registers and the clock tree as its record states them, and the SRAMs to
one decimal as the integration notes carry them. The rise since release 1.3 lies in the registers
and the clock tree. Release 1.5's placement has
81 spare flops where release 1.3 had 62, and a spare flop is clocked in every cycle.

Slow and fast corners
---------------------

``make corner-power`` (``scripts/corner_power.tcl`` in OpenROAD 26Q2, then
``scripts/corner_power.py``) prices the workload at each corner with the same inputs as sign-off's
power check, apart from the corner's views. Each corner runs in a session of its own, which
reads the final DEF, the corner's Liberty, sign-off's SPEF for the corner, sign-off's port loads
and drivers (``power/ports.sdc``) and its workload activity (``activity/activity.tcl``, parsed
line by line). The session defines no clock, because a clock would give every gated register the
free-running clock's activity, and it fails unless every connected pin carries the workload's
activity. Both configurations ran side by side on two cores each, in 163 s for the ECO and 168 s
for the base::

    make corner-power CPUS=2-3 CHECK_THREADS=2 CORNER_POWER_DIR=<scratch>/eco
    make corner-power CPUS=4-5 CHECK_THREADS=2 CORNER_POWER_LAYOUT=build/flow/results \
      CORNER_POWER_SIGNOFF=build/signoff/rxfe CORNER_POWER_DIR=<scratch>/base

::

    corner_power: 190776 pins, every one with the workload's activity
    corner_power: fast is an estimate, RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib at 1.32 V, -55 C
    corner     internal  switching    leakage      total  (mW)
    slow        19.4744     6.7258     0.0469    26.2471
    typ         23.4428     8.1984     0.0104    31.6516
    fast        29.3731     9.8540     0.0240    39.2511  estimate
    corner_power: typical 31.652 mW (leakage 0.0104), sign-off 31.652 mW (leakage 0.0104), +0.000%

The standard cells take the kit's ``sg13g2_stdcell_slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The SRAMs have views for 1.08 V at 125 C and for 1.20 V at 25 C, but at
1.32 V only for -55 C, so the fast corner reads those, and its figure is an estimate. Sign-off
extracted the layout once, and its three SPEF files differ only in the date line and in
``*C_UNIT`` (1.12 pF slow, 1 pF typical, 0.88 pF fast), with the same resistances.

.. list-table:: Workload by corner, ECO (mW)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Class
     - Slow, 1.08 V, 125 C
     - Typical, 1.20 V, 25 C
     - Fast, 1.32 V, -40 C (estimate)
   * - Total
     - 26.247
     - 31.652
     - 39.251
   * - Registers
     - 9.616
     - 11.455
     - 13.879
   * - Clock tree and gates
     - 3.533
     - 4.381
     - 5.402
   * - SRAMs
     - 7.850
     - 9.375
     - 12.058
   * - Combinational logic
     - 5.202
     - 6.430
     - 7.888
   * - Leakage, standard cells
     - 0.0424
     - 0.0097
     - 0.0222
   * - Leakage, SRAMs
     - 0.0045
     - 0.0007
     - 0.0018

The base gives 26.246, 31.651 and 39.250 mW with the same leakage. The dynamic power follows the
square of the supply, so the fast corner is the highest and the slow one the lowest, although
leakage at 125 C is 4.5 times the typical. Leakage stays under 0.2% of the total at every corner.
The customer's aim of at most 36.0 mW applies at the typical corner and holds there, while the
fast corner's 39.3 mW is over it.

Cross-check and failures seen
-----------------------------

At the typical corner the script gives sign-off's figure exactly: all 133,636 instances of the ECO
equal sign-off's power table to the last digit, and the base totals 31.6506 mW as sign-off does.
The first version read the kit's SRAM views as they are and failed, because 478 pins behind the
SRAMs' read data kept no activity::

    corner_power: FAIL (478 of 190776 pins without the workload's activity, first max_cap6500/A (unknown))

The power engine carries activity only through combinational arcs, and the read data follow the
clock by a clock-edge arc. The script now reads each SRAM view from a copy in its output folder
whose read arcs (one in each single-port view, two in the two-port view) are combinational,
like the copies of the views in sign-off's power folder. The arc tables and every power table
stay as they are. With the typical SPEF replaced by the slow one, the check failed as it must::

    corner_power: FAIL (the typical corner differs from sign-off's 31.652 mW by +1.267%, beyond 0.1%)

A missing SPEF and an unknown corner failed as well.

Not checked
-----------

- The activity comes from a simulation without cell delays, so glitch power is left out at every
  corner, and the same activity serves all three.
- The fast figure rests on SRAM views for -55 C. The slow and fast SPEF files are sign-off's
  scaled copies of one extraction, not extractions with corner rules.
- Listening was priced at the typical corner only, and its 478 pins behind the SRAMs' read data
  keep no activity there (``unknown`` in the check's log), as in run listen-01.
- ``make sram-power`` was not run again, so the workload with counted SRAM states stays at
  release 1.5's 31.949 and 31.950 mW, at the typical corner only.
- ``make corner-power`` is not part of ``make ci`` or ``make signoff``.
