power-01: where the power of release 1.1 goes
=============================================

This run breaks both power figures of release 1.1 down by unit and by class, before any change
for power. The layout is that of release 1.1 (run area-02), built again from the same sources.
Its final DEF equals area-02's apart from the date line.

The workload figure is sign-off's own: the power check of ``signoff run signoff/rxfe.toml --only
power --out build/so-power-base`` (func mode, typical corner, activity of ``test=workload`` on the
routed netlist, extracted parasitics) gave 45.044 mW, equal to run area-02's 45.0 mW. The
listening figure, 16.909 mW, is run listen-01. Both tables come from ``scripts/power_breakdown.py``
on the per-instance power, with each cell's unit taken from the class table of
``scripts/unit_picture.py`` on the same DEF::

    python3 scripts/power_breakdown.py --power build/so-power-base/power/instances.tsv \
      --classes build/pictures/routed_classes_base.txt --label "workload, release 1.1"

.. list-table:: By class (mW)
   :header-rows: 1

   * - Class
     - Workload
     - Listening
   * - Registers
     - 21.486
     - 12.076
   * - SRAMs
     - 9.800
     - 0.684
   * - Combinational logic
     - 7.189
     - 0.081
   * - Clock tree and gates
     - 6.559
     - 4.058
   * - Leakage (all cells)
     - 0.010
     - 0.010
   * - Total
     - 45.044
     - 16.909

.. list-table:: Workload by unit (mW), registers and combinational logic
   :header-rows: 1

   * - Unit
     - Registers (flops)
     - Combinational
     - Flops on the free-running clock
   * - FFT
     - 4.608 (834)
     - 1.700
     - 94
   * - Equalizer
     - 4.784 (1,098)
     - 0.604
     - 79
   * - Filter
     - 3.712 (663)
     - 2.118
     - 663
   * - Command handler
     - 2.021 (398)
     - 0.002
     - 398
   * - Derotator
     - 1.717 (290)
     - 0.886
     - 290
   * - Delay line
     - 1.564 (297)
     - 0.112
     - 297
   * - Reorder
     - 1.465 (326)
     - 0.027
     - 326
   * - SRAM wrappers, BIST, reset
     - 1.177 (214)
     - 0.072
     - 214
   * - Estimator
     - 0.437 (942)
     - 0.166
     - 0
   * - Repair and port buffers
     - 0
     - 1.502
     -

The SRAMs take 3.472 and 3.481 mW (FFT banks), 1.347 (delay line), 0.872 (channel store) and
0.628 mW (reorder buffer) in the workload. The clock tree's 6.559 mW lie almost all in its 814
leaf inverters (5.014 mW, of which 4.163 mW is switching into the registers' clock pins). The
trunk (root, branches, groups, domain drivers and SRAM drivers) takes 0.52 mW, the taps 0.57 mW,
the balancing pads 0.06 mW and the three clock gates 0.015 mW.

What the tables show
--------------------

Registers are the largest class, and their power is almost all the clock. A flop whose output
does not change still takes about 5 uW at 120 MHz: the 84 flops of ``u_cmd.queue`` take 0.432 mW
and the 128 of ``u_reorder.fifo`` 0.517 mW, although both load a word only now and then. The
estimator's 942 flops take only 0.437 mW, because their clock gate is open in 8.9% of the
workload's cycles. The FFT's and the equalizer's gates are open in 87% of them, so their
registers are clocked nearly all the time. Of the 5,062 flops, 2,364 are on the free-running
clock.

Most banks load once a sample (every six cycles), once a symbol, once a tone or once a packet, or
hold data only while an item passes their pipeline stage. Gating their clocks by their load
enables removes the clock power of the idle cycles, in the registers and in the leaf inverters
that drive them, and while listening it stops almost everything: 2,364 flops and their leaves
take 15.5 of the listening figure's 16.9 mW. The SRAMs are enabled only when they are read or
written, so their power follows the accesses that the function needs. The trunk is a small part,
and resizing it cannot reach either aim.

The twelve register banks that take the most in the workload:

.. list-table::
   :header-rows: 1

   * - Bank
     - Flops
     - mW
   * - ``u_iq_filter.product``
     - 68
     - 0.567
   * - ``u_fft.stage_ext_data``
     - 96
     - 0.533
   * - ``u_reorder.fifo``
     - 128
     - 0.517
   * - ``u_cmd.queue``
     - 84
     - 0.432
   * - ``u_derotator.stage_y``
     - 60
     - 0.381
   * - ``u_delay.fifo``
     - 72
     - 0.379
   * - ``u_derotator.stage_x``
     - 60
     - 0.378
   * - ``u_iq_filter.wide``
     - 53
     - 0.368
   * - ``u_equalizer.pipe_bin``
     - 72
     - 0.346
   * - ``u_iq_filter.narrow``
     - 48
     - 0.342
   * - ``u_fft.queue``
     - 80
     - 0.318
   * - ``u_fft.stage_place``
     - 54
     - 0.308

The plan that followed (bank clock gates by load enable, quiet SRAM ports, gated taps in the
designed tree) and its review are in the design review's rows P-1 to P-6.

Not checked
-----------

The engine leaves glitch power out, because the activity comes from a simulation without cell
delays. The breakdown rests on one workload and one listening window at the typical corner.
