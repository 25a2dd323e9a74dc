power-02: bank clock gates, quiet BIST ports and hold repair on every corner's extraction
=======================================================================================

The first attempt at both power aims, after the breakdown of run power-01. Every unit got clock
gates on the register banks that load in a minority of cycles (design review rows P1 to P8, and
each unit chapter's part on clock gating), the SRAM wrappers' read registers load only after a
read and their BIST pins are driven only with a request, and the designed tree takes each bank
gate as a tap on its branch. The flow's ECO stage now extracts each corner as sign-off does and
repairs hold to its 0.1 ns margin (run hold-01).

The RTL, constraints, flow and scripts are those of commit ``d4333a3``::

    make signoff SIGNOFF_OPTIONS=--record          # eight threads, cores 7 to 14, from an empty build

Result
------

::

    clock_tree: 29 trunk nets, 85 taps, 66 bank gates
    [INFO GRT-0096] Final congestion report: ... Total ... 23.48%  0 / 0 / 0
    PASS  rtl          7 of 7 items passed, 1037 s
            note: not a full proof: 311 of 16323 compare points rest on 20000 random cycles
    FAIL  mutants      1 of 2 items passed, 1002 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    PASS  power        3 of 3 items passed, 498 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL rxfe (not signed off): 28 passed; failed: mutants
    listen-power: PASS (3.722 mW, aim at most 8.455 mW)
    sram-power: PASS (31.193 mW with the counted SRAM states, aim at most 36 mW)
    check_utilization: PASS (core utilization 50.07%, ...; target at most 53.00%)

The workload takes 30.895 mW, 31% below release 1.1's 45.044 mW and under the aim of 36.0 mW,
and sign-off's goal on ``power_mw`` passes. Listening takes 3.722 mW, 22% of release 1.1's
16.909 mW and under the aim of 8.455 mW. With each SRAM taken at the larger of its counted clock
states and sign-off's pricing, the workload is 31.193 mW. Every other check of the sign-off
command passed, and every project check of ``make signoff`` passed. The mutant check did not:
the draw moved with the RTL, and two survivors that no run shows joined the three of release
1.1 (run mutants-04).

.. list-table:: Both power figures by class (mW, typical corner)
   :header-rows: 1

   * - Class
     - Workload, release 1.1
     - Workload, power-02
     - Listening, release 1.1
     - Listening, power-02
   * - Registers
     - 21.486
     - 11.027
     - 12.076
     - 1.598
   * - SRAMs
     - 9.800
     - 9.375
     - 0.684
     - 0.305
   * - Combinational logic
     - 7.189
     - 6.377
     - 0.081
     - 0.093
   * - Clock tree and gates
     - 6.559
     - 4.105
     - 4.058
     - 1.715
   * - Leakage
     - 0.010
     - 0.010
     - 0.010
     - 0.010
   * - Total
     - 45.044
     - 30.895
     - 16.909
     - 3.722

.. list-table:: Registers and combinational logic by unit (mW)
   :header-rows: 1

   * - Unit
     - Workload, release 1.1
     - Workload, power-02
     - Listening, release 1.1
     - Listening, power-02
   * - FFT
     - 6.308
     - 4.044
     - 0.488
     - 0.485
   * - Filter
     - 5.830
     - 4.374
     - 3.432
     - 0.011
   * - Equalizer
     - 5.388
     - 2.659
     - 0.410
     - 0.036
   * - Derotator
     - 2.603
     - 2.174
     - 1.499
     - 0.026
   * - Command handler
     - 2.023
     - 0.258
     - 2.046
     - 0.238
   * - Delay line
     - 1.676
     - 0.988
     - 1.634
     - 0.589
   * - Reorder
     - 1.492
     - 0.268
     - 1.688
     - 0.088
   * - SRAM wrappers, BIST, reset
     - 1.249
     - 0.689
     - 0.933
     - 0.170
   * - Estimator
     - 0.603
     - 0.595
     - 0.002
     - 0.000
   * - Repair and port buffers
     - 1.502
     - 1.354
     - 0.038
     - 0.050

The bank gates took most of the registers' clock power, and with it the leaf inverters'
switching, which fell from 5.0 to 2.5 mW. Their enables are shut while no packet is open, so the
listening figure kept only the free-running control state, the clock trunk, the taps and the
gates' own clock pins. The SRAMs lost 0.38 mW on their idle BIST pins, and the rest of their
figure is the reads and writes that the function needs: the FFT banks are read in 44% and
written in 46% of the workload's cycles.

What it cost
------------

.. list-table:: Layout and timing, release 1.1 (run area-02) against power-02
   :header-rows: 1

   * - Figure
     - Release 1.1
     - power-02
   * - Start utilization
     - 50.34%
     - 50.07%
   * - Final utilization (fill left out)
     - 52.07%
     - 52.24%
   * - Placed standard cells, registers, clock gates
     - 52,375, 5,062, 3
     - 52,136, 5,072, 69
   * - Setup WNS, func, slow / typical / fast
     - +1.010 / +1.714 / +2.028 ns
     - +0.873 / +1.750 / +2.068 ns
   * - Hold WNS, func, slow / typical / fast
     - +0.167 / +0.086 / +0.005 ns
     - +0.383 / +0.239 / +0.128 ns
   * - Setup WNS, shift, slow
     - +17.980 ns
     - +17.196 ns
   * - Clock insertion at the registers, slow / typical / fast
     - 1.184 to 1.335 / 0.766 to 0.862 / 0.509 to 0.574 ns
     - 1.336 to 1.531 / 0.859 to 0.978 / 0.571 to 0.652 ns
   * - Clock skew at the registers, slow / typical / fast
     - 0.151 / 0.096 / 0.066 ns
     - 0.195 / 0.119 / 0.081 ns
   * - Sign-off clock skew, largest clock slew at a register (typical)
     - 0.164 ns, 75.3 ps
     - 0.192 ns, 93.0 ps
   * - Clock cells (trunk, taps, pads, gates, leaves)
     - 944 (22 pads)
     - 1,352 (130 pads)
   * - Global route overflow
     - 0
     - 0

The setup margin fell by 137 ps at the slow corner. The worst setup path is now the release of
the reset from the synchronizer's second flop into the estimator's registers (a recovery check),
and the clock reaches the registers about 0.15 ns later than before: each bank gate adds a cell
to its taps' path, and the balancing slows the other taps to the latest, which also brought 108
more pads. The hold margin at the fast corner grew from 5 to 128 ps, because the ECO stage now
repairs hold on each corner's extraction (run hold-01), which added 490 hold cells here. The
clock skew grew by 28 ps and the slew at the registers by 18 ps, both inside their limits. The
start utilization fell, because the unused enable multiplexers of banks whose ``if`` the gate
replaced went away and more than paid for the 66 gates.

Tried and not kept
------------------

Driving the SRAMs' functional ``REN`` and ``WEN`` with the request would save about 0.19 mW, but
sign-off's power analysis then prices the macros' reads far too rarely, and the figure fell by
about 5 mW that the macros never save (design review row P8). The functional pins keep their
release 1.1 form. A second round of FFT gates (the port registers, the stage fields and the
window tracker) measured 0.46 mW less in the workload and 0.41 mW less while listening on a
layout without the other units' second round, and was not merged, so that the RTL of the release
stays the one signed off here. Branch buffers and pads are now 0.64 mW of the clock, and the
trunk's cell sizes were left as they are.

Not checked
-----------

The power engine leaves glitch power out. Both figures rest on one workload and one listening
window at the typical corner. The mutant check's survivors are answered in run mutants-04.
