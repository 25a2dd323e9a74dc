spares-01: spare cells in the base layout
=========================================

Release 1.2's layout had no spare cells, so no fix after tape-out could be made in metal alone.
This run placed 1,351 spare gates, 3 spare clock gates and 62 spare scan flops, with their 504
tie cells, in 45 clusters after the first global placement (``flow/spares.tcl``), routed the
block and measured what they cost. The RTL, the outline, the macros, the pins and the grid are
release 1.2's. The number, mix and spread of the spares are derived under Spare cells in the
physical design chapter. The layout was built from an empty build folder on six cores::

    make gds THREADS=6 CPUS=0-5
    make gds FLOW_DIR=build/flow-base POST_GLOBAL_PLACE_TCL= THREADS=6 CPUS=0-5
    taskset -c 0-5 signoff run signoff/rxfe.toml -j 6 --only timing,electrical,layout,power --out build/so-spares
    taskset -c 0-5 signoff run signoff/rxfe.toml -j 6 --only equiv,rtl,structure,crossings --out build/so-spares-logic

The second command builds the same flow without the spare hook. Its final DEF is byte for byte
release 1.2's (run power-02), so its placement and global route stand for release 1.2 in the
comparison below. A whole ``make gds`` took 1.5 minutes on six cores.

Result
------

Every check that was run passed, and none of sign-off's checks needed an entry for the spares::

    spares: 44 cluster places, grid points dropped on macros: 1
    spares: cell at (261, 1020) um lies 260 um from a cluster, cluster grid27 added
    spares: every placed cell lies within 250 um of a cluster (pitch 250 um)
    spares: 1351 logic gates, 3 clock gates, 62 flops and 504 tie cells in 45 clusters, 20629.7 um2
    PASS  slack        42 of 42 items passed, 124 s
    PASS  clocks       10 of 10 items passed, 202 s
    PASS  power        3 of 3 items passed, 243 s
    figures: ... cell_area_um2=7.8098e+05 wire_length_um=2.3056e+06 power_mw=31.383 setup_slack_ns=0.70317 hold_slack_ns=0.12852
    PASS  structure    6 of 6 items passed, 18 s
    PASS  equiv        6 of 6 items passed, 31 s
    PASS  crossings    3 of 3 items passed, 34 s
    PASS  rtl          7 of 7 items passed, 418 s
    check_utilization: PASS (core utilization 51.02% with 1920 spare cells, ...; target at most 53.00%)
    check_floorplan: pass the 1920 spares of the placement report kept, none resized or added
    listen-power: PASS (4.312 mW, aim at most 8.455 mW)
    sram-power: PASS (31.682 mW with the counted SRAM states, aim at most 36 mW)
    scan shift: PASS (8 chains)
    check-irr-netlist: PASS (image_rejection_db 50.90 in 13.4 s)

The timing, electrical, layout and power groups passed 15 of 15 checks. ``check-scan``,
``check-xstate``, ``check-irr-netlist``, ``check-clock-tree``, ``check-topmetal``,
``check-spares``, ``check-selftest``, ``listen-power`` (on this run's typical SPEF),
``sram-power`` (on this run's power table) and ``make ci-flow`` passed, the equivalence of the
placed netlist with the RTL included. The 311 compare points that the ``rtl`` check leaves to
random cycles are the multiplier products of release 1.2.

.. list-table:: Release 1.2 against the layout with spares
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2 (power-02)
     - spares-01
   * - Start utilization
     - 50.07%
     - 51.02% with the spares
   * - Final utilization (fill left out)
     - 52.24%
     - 53.16%
   * - Placed standard cells, cell area
     - 52,136, 761,048 um2
     - 54,303, 780,981 um2
   * - Setup WNS after detailed placement (ideal clocks), FFT channel utilization
     - +0.963 ns, 44.7%
     - +0.966 ns, 46.9%
   * - Global route usage, wire, overflow
     - 23.48%, 3,148,381 um, 0
     - 23.75%, 3,184,230 um, 0
   * - Setup WNS, func, slow / typical / fast
     - +0.873 / +1.750 / +2.068 ns
     - +0.703 / +1.574 / +1.965 ns
   * - Hold WNS, func, slow / typical / fast
     - +0.383 / +0.239 / +0.128 ns
     - +0.355 / +0.234 / +0.129 ns
   * - Setup WNS, shift, slow
     - +17.196 ns
     - +17.011 ns
   * - Clock insertion at the registers, slow corner, and skew
     - 1.336 to 1.531 ns, 0.195 ns
     - 1.330 to 1.526 ns, 0.196 ns
   * - Sign-off clock skew, port skew, largest clock slew (typical)
     - 0.192 ns, 0.098 ns, 93.0 ps
     - 0.243 ns, 0.104 ns, 91.7 ps
   * - Static IR drop at the worst rail
     - 0.080%
     - 0.079%
   * - Leakage, typical corner
     - 10.0 uW
     - 10.4 uW
   * - Workload power (registers, clock)
     - 30.895 mW (11.027, 4.105)
     - 31.383 mW (11.334, 4.347)
   * - Listening power (registers, clock)
     - 3.722 mW (1.598, 1.715)
     - 4.312 mW (1.921, 1.985)
   * - Signal wire, vias
     - 2.283 m, not recorded
     - 2.306 m, 395,844

The spares cost 20,630 um2, 0.95 points of utilization. In sign-off's power table the spare gates
and tie cells draw 0.17 uW of leakage and the spare flops 0.33 mW, nearly all of it at their
clock pins. The clock tree draws 0.24 mW more in the workload, and listening rose by 0.59 mW,
both from the 62 flops that are clocked in every cycle.

Setup at the slow corner
------------------------

The setup slack fell by 0.17 ns, with ``u_equalizer.mul_sum[35]`` the worst endpoint and FFT
products next (+0.713 to +0.756 ns). No spare is on these paths. Both layouts come from the same
global placement, and detailed placement leaves them 3 ps apart. The repair after the tree then
starts from the same miss at the FFT's unit gate enable (-1.55 and -1.70 ns on placement wires)::

    release 1.2    final |  517 | 6425 |  464 | ... |  1.116 | ... | u_iq_filter.acc_re\[35\]$_DFF_P_/D
    spares-01      final |  464 |  830 |  424 | ... |  0.270 | ... | u_preamble.image_re\[33\]$_DFFE_PP_/D

In release 1.2 the repair went on for ten rounds and sized 5,080 cells up. With the spares it
took a round back after the fourth and finished, with 117 cells sized up, so the multiplier
paths of the equalizer and the FFT kept drive-1 cells (``a21o_1`` where release 1.2 has
``a21o_2``) and lost about 0.3 ns each. The loss therefore comes from where the repair stopped,
not from the spares' area or wires, and no setting was changed to win it back. The margin stays
0.70 ns above the target.

The spacing of the spares rests on the command handler's register paths of release 1.2, timed
as the ECO stage times them: 1.956 ns at worst (``u_cmd.pend_data[7]`` from
``u_cmd.work_address[15]``), 2.329 ns on the lost-report count, one in ten under 2.39 ns. On the
layout with spares, sign-off gives those paths 1.81 ns at worst (``u_cmd.words[2]`` from
``u_fft.stage_read[3]``) and 2.25 ns on the count. A four-gate fix on the worst path that reaches
a grid cluster a full pitch away would then keep 0.15 ns of the 0.25 ns that the spacing holds
back, and one within the command handler's own clusters 0.23 ns.

Not checked or open
-------------------

- DRC, LVS and a whole sign-off run were not run on this layout. ``make views`` and
  ``make check-views`` were not run either, so the hand-off views of this layout are unchecked.
- Sign-off's ``record`` check was not run. Against ``runs/signoff.csv`` the cell area is 2.6%
  larger and the setup slack 0.170 ns smaller, beyond its 2% and 0.167 ns, so that file must be
  recorded again by the next whole run.
- The unit benches, the bench, coverage, mutants, ``check-tones-all`` and gatesim were not run,
  because the RTL did not change. ``check-xstate`` now counts 72 clock gates, the 69 of the
  design and the 3 spare gates, whose tied enables are known from the start.
- No fix was made on the spares, so their reach and the ECO route through them are derived, not
  measured.
- The spare flops' shift paths were timed with the rest in ``shift`` mode and shifted by
  ``check-scan`` (chains of 638 to 644 flops), but no test patterns were generated for them.
