place-01: first placement of the full design
============================================

The committed RTL at IQ_TAPS = 4, synthesized, floorplanned, scan-stitched and placed with
timing-driven repair at 8.333 ns, slow and fast corners, 5% OCV and 250 ps of setup uncertainty.
Clocks are ideal, as no clock tree exists yet. ``make ci-flow`` passed every check on it.

Run times on eight threads:

==========================================================  ========
Step                                                        Time (s)
==========================================================  ========
``make synth``                                              5.6
``make floorplan``                                          7.9
``make place`` (with its reports)                           17.3
Checks, equivalence and early sign-off of ``make ci-flow``  72.2
==========================================================  ========

Figures
-------

=========================================  ==================================
Figure                                     Value
=========================================  ==================================
Die                                        1831.20 x 1307.88 um (1.4001:1)
Core                                       1805.28 x 1292.76 um
Utilization, start and end of placement    53.00%, 52.47%
Placed cells                               57,412 (853,238 um2)
Setup WNS and TNS, slow                    +0.959 ns, 0
Setup WNS, fast                            +2.117 ns
Hold WNS, slow and fast                    -0.585 ns, -0.238 ns
Delay-line read slack                      +0.959 ns
FFT channel local utilization              47.8% (67,149 um2 of 140,566 um2)
Global route estimate                      no edge over capacity; tightest gcell 87%
IR drop estimate, VDD and VSS              1.89%, 1.42%
Scan chains                                765, 765, 765, 765, 765, 764, 764, 764
=========================================  ==================================

The worst setup paths at the slow corner::

    slack_ns startpoint endpoint
    0.959 u_delay_ram.u_macro/A_DOUT[26] u_delay_ram.rdata[26]$_DFF_P_/D
    0.968 u_delay_ram.u_macro/A_DOUT[23] u_delay_ram.rdata[23]$_DFF_P_/D
    0.968 u_delay_ram.u_macro/A_DOUT[29] u_delay_ram.rdata[29]$_DFF_P_/D
    ...
    1.011 u_preamble.power_i[0]$_DFFE_PN0P_/Q u_preamble.denominator[38]$_DFFE_PP_/D
    1.013 u_fft.operand_cr[3]$_DFF_P_/Q u_fft.product_rr[32]$_DFF_P_/D
    1.017 u_derotator.final_x[1]$_DFFE_PP_/Q u_derotator.scaled_x[35]$_DFFE_PP_/D

The delay-line read is the worst path, as the budget foretold::

    0.000    6.770 ^ u_delay_ram.u_macro/A_DOUT[26] (RM_IHPSG13_1P_512x32_c2_bm_bist)
    0.005    6.775 ^ u_delay_ram.rdata[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   -0.250    8.083   clock uncertainty
   -0.349    7.734   library setup time
             0.959   slack (MET)

The hold misses are all SRAM inputs: a port register drives the macro's pin directly, and the
macro asks for 0.33 ns of hold at the fast corner::

    0.145 ^ u_fft_bank0.u_macro/B_DIN[14] (RM_IHPSG13_2P_256x32_c2_bm_bist)
    0.330    0.380   library hold time
            -0.235   slack (VIOLATED)

They are left to the hold repair after the clock tree, with a hold margin of 0.1 ns.

Checks
------

The flow checks passed (every constraint matches, no unconstrained endpoint, macros legal,
supplies whole), and failed as they must on the constraints with a misspelled port. The
equivalence check passed, with ``scan_en`` held at 0, ``rst_n`` held low for four clocks and the
five macros compared at their pins (its verdict is in ``tools/log-excerpts.rst``).

Sign-off's early run passed lock, exceptions, constrained and sdc in both modes (SIGNOFF PARTIAL,
as an early run gives at best). The floorplan check passed, and its self-test failed on the bad
layout with every fault that the case lists.

Not checked
-----------

- No clock tree: setup and hold are with ideal clocks, and the delay-line read has not yet been
  timed with the macro's clock latency.
- The IR figures are estimates: typical corner, inputs toggling 0.2 times a clock, no clock tree.
- The scan chains are traced in the layout, but no shift simulation has run on them.
- Congestion is a global route estimate. Detailed routing and DRC have not run.
