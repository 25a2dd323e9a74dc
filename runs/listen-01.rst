listen-01: listening power of the release 1.1 layout
====================================================

Between packets the block keeps taking a sample every six cycles with no packet open. This run
measured the power of that state on the routed layout of release 1.1, the layout in the build
folder, at the typical corner. The routed netlist took packet 0 of the workload case in the
simulator, with the kit's cell and SRAM models and the reset configuration, and then noise
samples. The power engine (OpenROAD with OpenSTA) read the layout as DEF, the typical Liberty of
the cells and SRAMs, sign-off's extracted typical SPEF of the same layout, the constraints in
func mode (``scan_en`` at 0 by case analysis) and the VCD of a quiet window of 12,000 cycles::

    make listen-power CPUS=4-6 THREADS=3 CHECK_THREADS=3 \
      LISTEN_SPEF=build/so-power-base/parasitics/typ_1p20V_25C.spef

The figure is **16.909 mW**. The aim of the check is half of it, ``LISTEN_AIM_MW = 8.455`` in
``tools/sim.mk``, so the check fails on this layout, and ``signoff/pending`` does not list it::

    listen-power: 187654 of 187658 pins annotated from build/checks/listen/window.vcd under rxfe_listen_tb/dut (99.998%)
    listen-power: activity the power engine used, by origin: propagated 4 vcd 183890 clock 3314 unknown 450
    listen-power: clk in the VCD: 24000 transitions, 1.000000 rises a period of 8.333 ns, duty 0.50
    listen-power: 16.909 mW: sequential 12.079, combinational 0.087, clock 4.059, macro 0.685, pad 0.000; 133834 instances in build/checks/listen/instances.tsv
    listen-power: FAIL (16.909 mW over the aim of at most 8.455 mW, and signoff/pending does not list listen-power)

The simulation took 10 to 14 s and wrote a VCD of 362 MB. The power engine and the verdict took
55 to 73 s on three cores, most of it in reading the DEF, the SPEF and the VCD.

Sequence
--------

The testbench (``tests/power/rxfe_listen_tb.sv``) holds ``rst_n`` low for 8 cycles and sends the
2,320 samples of packet 0 at the case's own spacing, with ``tone_ready`` and ``sts_ready`` at 1.
After the packet it keeps ``smp_valid`` low for 119 cycles, the gap that the case puts before its
next packet, and then sends a noise sample every six cycles. Each of I and Q is the sum of four
uniform values on -634 to 634 from a seeded generator (seed 1), which measured -30.0 dBFS. The
gap is needed because a packet ends only after 48 cycles without a sample or at the next
``smp_start``. A probe with the noise right behind the packet never got its report: the block
went on equalizing noise and had sent 103 symbols by cycle 53,920.

The last sample went in at cycle 13,941, and the 23rd symbol's last tone and the report
(``90010000 80000017``, COMPLETE with 23 symbols) had left by cycle 15,431. The window opens 200
cycles later, a quarter period after a rising edge, and the bench checks that ``tone_valid`` and
``sts_valid`` stay 0 in each of its 12,000 cycles::

    listen: window of 12000 cycles from 130259.373 ns, activity of dut in build/checks/listen/window.vcd
    listen: window closed at 230255.373 ns after 12000 cycles, 2262 noise samples at -30.0 dBFS so far
    listen: PASS (23 symbols and the report, then 12000 quiet cycles)

The window is read exactly
--------------------------

The bench opens the dump at the window's start, two levels deep (the block's nets and the pins of
its cells), and ends the run at the window's end, so the VCD's first and last times are 130259373
and 230255373 ps, 12,000 periods of 8.333 ns apart. The SRAM models' insides are left out of the
dump, because the engine's VCD reader stops at their real variables.

The engine's VCD reader wrote its own account of every pin. It gives ``clk`` 24,000 transitions at
2.400096e8 a second, which is one rise a period, and a duty of 0.50. ``smp_valid`` has 4,000
transitions and a duty of 0.17, so the window holds 2,000 samples, one every six cycles. A dump
that ran longer than the window would dilute both. The self-test's bad input of that kind shows
0.5 rises a period and fails.

The engine keeps the SDC clock's activity on the 3,314 pins of the ungated clock network (2,364
register clock pins, the tree's buffers and the SRAMs' clock pins), in place of the VCD's. For
each of them the VCD also shows 24,000 transitions at a duty of 0.50, so the two agree. The three
clock gates stayed closed over the whole window (``GATE`` and ``GCLK`` without a transition), and
the 2,701 registers behind them took the VCD's activity, which is zero. The 450 pins that the
engine reports with no origin are the SRAMs' read data and the buffers and registers behind them,
and the VCD shows no transition on any of them. The four pins without annotation are the antenna
diodes ``ANTENNA_1`` to ``ANTENNA_4``, which the DEF has and the netlist lacks.

Breakdown
---------

``python3 scripts/power_breakdown.py --power build/checks/listen/instances.tsv --classes
build/checks/listen/classes.txt --label "listening, release 1.1"``, with the class table that
``scripts/unit_picture.py`` wrote from the final DEF (equal to that of the routed picture).

.. list-table:: By class (mW)
   :header-rows: 1

   * - Class
     - Power
   * - Registers
     - 12.076
   * - Clock tree and gates
     - 4.058
   * - SRAMs
     - 0.684
   * - Combinational logic
     - 0.081
   * - Leakage (all cells)
     - 0.010
   * - Total
     - 16.909

.. list-table:: By unit (mW)
   :header-rows: 1

   * - Unit
     - Clock
     - Registers
     - Combinational
     - SRAM
     - Leakage
     - Total
   * - Filter
     - 0.000
     - 3.430
     - 0.000
     - 0.000
     - 0.001
     - 3.432
   * - Command handler
     - 0.000
     - 2.046
     - 0.000
     - 0.000
     - 0.000
     - 2.046
   * - Reorder
     - 0.000
     - 1.688
     - 0.000
     - 0.000
     - 0.000
     - 1.688
   * - Delay line
     - 0.000
     - 1.589
     - 0.044
     - 0.000
     - 0.000
     - 1.634
   * - Derotator
     - 0.000
     - 1.498
     - 0.000
     - 0.000
     - 0.001
     - 1.499
   * - SRAM wrappers, BIST, reset
     - 0.000
     - 0.933
     - 0.000
     - 0.000
     - 0.000
     - 0.933
   * - FFT
     - 0.000
     - 0.484
     - 0.000
     - 0.000
     - 0.001
     - 0.485
   * - Equalizer
     - 0.000
     - 0.408
     - 0.000
     - 0.000
     - 0.002
     - 0.410
   * - Estimator
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.002
     - 0.002
   * - Clock tree and gates
     - 4.058
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 4.059
   * - Repair and port buffers
     - 0.000
     - 0.000
     - 0.037
     - 0.000
     - 0.001
     - 0.038
   * - SRAMs ``u_fft_bank0`` and ``u_fft_bank1``, each
     - 0.000
     - 0.000
     - 0.000
     - 0.193
     - 0.000
     - 0.194
   * - SRAM ``u_delay_ram``
     - 0.000
     - 0.000
     - 0.000
     - 0.104
     - 0.000
     - 0.104
   * - SRAMs ``u_chan_ram`` and ``u_reorder_ram``, each
     - 0.000
     - 0.000
     - 0.000
     - 0.097
     - 0.000
     - 0.097

Nearly all of the figure is clocking. The registers' share is the internal power of the 2,364
registers on the ungated clock, which hold their values, and the SRAMs take theirs at the clock
pins while none of them is enabled. The filter, the command handler, the reorder unit, the delay
line and the derotator have no clock gate, and together they take 10.3 mW. The estimator is fully
gated, and the FFT and the equalizer keep only their ungated registers. Leakage is 0.010 mW. The
busiest register banks are ``u_reorder.fifo`` (0.664 mW, 128 flops), ``u_cmd.queue`` (0.432 mW)
and ``u_delay.fifo`` (0.372 mW).

The self-test
-------------

``make listen-power-selftest`` runs the power script and the verdict on the small layout of the
clock-tree self-test (``tests/cases/checks/clock_late.def`` and its SPEF) with VCD files that
``tests/cases/checks/make_listen_cases.py`` writes. The check passes on the good window and fails
on each bad input for its own cause, in about 2 s::

    listen-power: PASS (4.060 mW, aim at most 1000.000 mW)
    listen-power: FAIL (0.0% of the pins annotated from the simulation, at least 95% needed)
    listen-power: FAIL (clk rises 0.5000 times a period at duty 0.75 in the VCD, so the VCD does not span the window alone)
    listen-power: FAIL (3 annotated pins where the power engine's activity differs from the VCD, listed in ...)
    listen-power: FAIL (4.060 mW over the aim of at most 0.001 mW, and no pending list given)
    listen-power: MISS, listed in build/checks/listen_selftest/pending (4.060 mW, aim at most 0.001 mW)
    listen-power: FAIL (missing build/checks/listen_selftest/none.spef)

The bench itself failed as it should on the small netlist ``tests/cases/checks/rxfe_small.v``
(``after 53920 cycles: 0 of 23 symbols, 0 reports``), and it passes on the RTL in half a second.

Not checked
-----------

- The default ``LISTEN_SPEF``, the typical SPEF of a whole sign-off run, was not read, because
  the build folder holds no whole sign-off run. The run used the SPEF of sign-off's power run on
  the same layout.
- One packet, one seed and one window were measured, at the reset configuration and the typical
  corner only.
- The simulation has no delays, so glitches are not counted. In this window the combinational
  logic takes 0.081 mW, so their share is small unless the delays change that.
- The agreement of the engine's activity with the VCD compares densities, not duties.
- No second power engine was run on the same activity.
