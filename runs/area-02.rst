area-02: sign-off after the area recovery
=========================================

The estimator, equalizer and data-path changes of runs area-est-01, area-eq-01 and area-dp-01 were
merged onto the flow of run area-01, and ``make signoff SIGNOFF_OPTIONS=--record`` ran on eight
threads from synthesis to GDS, then the sign-off command whole and the project's own checks. The
RTL, constraints, flow and scripts are those of commit ``591669f`` (the documents followed). An
earlier build with part of the data-path changes also gave SIGNOFF PASS, at 51.33% start
utilization, and is not recorded further.

Result
------

::

    floorplan: 642648 um2 of cells, 73447 um2 more with 5060 scan flops, 3890 um2 more with
      536 tie cells shared by 4300 tied pins, 371230 um2 of macros
    check_utilization: PASS (core utilization 50.34%, ...; target at most 53.00%)
    PASS  rtl          7 of 7 items passed, 775 s
            note: not a full proof: 310 of 16293 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1469 s
    figures: bench_symbol_cycles=409.42 bench_symbol_tones=56 bench_image_rejection_db=50.9
      synth_cells=47051 ... power_mw=45.044 ... setup_slack_ns=1.0103 hold_slack_ns=0.004669
    SIGNOFF PASS rxfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    check-irr-netlist: PASS (image_rejection_db 50.90 in 13.3 s)
    check-tones-all: tone_check: PASS, worst tone at -27.4 dB
    signoff: PASS

Every check of the sign-off command passed, and so did every project check of ``make signoff``.
The start utilization is 50.34% in the frozen outline, 2.66 points under the specification's
53%. The lock check was not applicable, because the build ran outside the main checkout. The 310
compare points on random cycles are multiplier products, as before, with no ``[[retimed]]``
entry. The ECO stage found nothing to repair.

The worst hold path at the fast corner is the equalizer's write data into the channel store
(``u_chan_ram.u_macro/A_DIN``), with 4.7 ps to spare beyond the 50 ps hold uncertainty. The SRAM
asks 0.327 ns of hold there, and the flow's own timing of the same path read 63 ps, so repair
with its 0.1 ns margin left it alone. The target is met, with less margin than release 1.0 had
(28 ps).

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - closure-01 (release 1.0)
     - area-02
   * - Utilization at the start of placement, routed (fill left out)
     - 60.21%, 60.80%
     - 50.34%, 52.07%
   * - Synthesized cells, their area
     - 57,826, 799,298 um2
     - 47,051, 642,648 um2
   * - Registers: equalizer, estimator, FFT, filter, command, reorder, derotator, delay line, BIST and wrappers
     - 1,758, 1,422, 946, 672, 414, 390, 376, 354, 214 (6,546)
     - 1,098, 942, 834, 663, 398, 326, 290, 297, 214 (5,062)
   * - Placed cells: registers, inverters, AOI22, buffers, ties, other logic
     - 6,546, 10,819, 7,852, 5,205, 1,353, 33,206 (64,986)
     - 5,062, 7,548, 6,204, 3,770, 1,068, 28,716 (52,375)
   * - Setup WNS, func, slow / typical / fast
     - +0.836 / +1.635 / +1.991 ns
     - +1.010 / +1.714 / +2.028 ns
   * - Hold WNS, slow / typical / fast
     - +0.113 / +0.127 / +0.028 ns
     - +0.167 / +0.086 / +0.005 ns
   * - Scan shift setup, slow
     - +17.545 ns
     - +17.980 ns
   * - Clock skew (sign-off), port skew, clock slew at a register
     - 0.283 ns, 0.140 ns, 83.7 ps
     - 0.164 ns, 0.087 ns, 75.3 ps
   * - Global route overflow, detailed route violations
     - 0, 0
     - 0 edges short of tracks, 0
   * - IR drop, VDD / VSS
     - 0.097% / 0.095%
     - 0.086% / 0.092%
   * - Power, workload, typical (clock, SRAMs)
     - 50.6 mW (8.2, 9.7)
     - 45.0 mW (6.6, 9.8)
   * - Scan chains
     - 8 of 818
     - 8 of 632 to 633
   * - Coverage, lines / branches; mutants, all / control
     - 98.6% / 97.4%; 26 of 30, 16 of 20
     - 98.5% / 97.7%; 27 of 30, 16 of 20
   * - Requirement 7 on the routed netlist, symbol cycles
     - 50.90 dB, 409.42
     - 50.90 dB, 409.42

The run took 24 minutes. Its figures are in ``runs/signoff.csv``.
