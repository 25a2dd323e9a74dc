place-02: placement at IQ_TAPS = 2
==================================

Trial synthesis chose IQ_TAPS = 2 (run synth-trial-01), and the filter's default moved there. The
same flow as place-01, with the fanout limit of 8 now set in the constraints, resized the core
from the new synthesis and placed the design with ``make ci-flow`` (six threads). Every CI check
passed, equivalence of the placed netlist included.

A first run of the same netlist without the fanout limit failed the floorplan check::

    check_floorplan: FAIL scan_en tree drives 11 loads a net at most (8)

The placement repair had buffered scan_en by slew alone. With ``set_max_fanout 8`` in the
constraints the widest net of the tree drives 8 loads.

=========================================  ==================================  ==================
Figure                                     place-01 (IQ_TAPS = 4)              place-02
=========================================  ==================================  ==================
Die                                        1831.20 x 1307.88 um                1762.08 x 1258.74 um
Utilization, start and end of placement    53.00%, 52.47%                      53.00%, 52.58%
Placed cells                               57,412 (853,238 um2)                50,696 (768,444 um2)
Setup WNS and TNS, slow                    +0.959 ns, 0                        +0.974 ns, 0
Setup WNS, fast                            +2.117 ns                           +2.096 ns
Hold WNS, slow and fast                    -0.585 ns, -0.238 ns                -0.577 ns, -0.235 ns
Delay-line read slack                      +0.959 ns                           +0.974 ns
FFT channel local utilization              47.8%                               40.5%
IR drop estimate, VDD and VSS              1.89%, 1.42%                        1.33%, 1.44%
Scan chains                                765 or 764 flops                    8 x 710 flops
=========================================  ==================================  ==================

Port groups at the slow corner (slack in ns): samples in 3.711, tones in 3.535 and out 3.231,
command in 2.151 and out 1.957, status in 1.257 and out 1.767, scan in 1.537 and out 1.643, BIST
in 3.112 and out 1.658.

The worst setup paths are still the delay-line reads (R8)::

    slack_ns startpoint endpoint
    0.974 u_delay_ram.u_macro/A_DOUT[31] u_delay_ram.rdata[31]$_DFF_P_/D
    0.990 u_delay_ram.u_macro/A_DOUT[28] u_delay_ram.rdata[28]$_DFF_P_/D

Hold is repaired after the clock tree. The IR figures are estimates at the typical corner with
ideal clocks and an input activity of 0.2.
