closure-01: sign-off after the changes since the freeze
========================================================

After the changes that followed the RTL freeze (the 16-tap channel fit of run tone-evm-02, the
pair seed and adaptive LMS step of run iq-lms-03, the registers paired by name of run
rtl-proof-01, the designed clock tree of run clock-tree-01 and the ECO stage of run eco-01), the
whole flow was built again in the main checkout and ``make signoff SIGNOFF_OPTIONS=--record``
ran on eight threads: synthesis to GDS, the sign-off command whole, then the project's own
checks. The layout was built from commit ``5b71923``.

Failures on the way
-------------------

The first build stopped at the clock tree::

    clock_tree: clk_tap_u_gate_equalizer 8, 238 registers
    Error: cts.tcl, 6 clock_tree: clk_domain_u_gate_equalizer would drive 9 pins, over its limit of 8

The channel fit added registers to the equalizer's gated domain, which now needs nine taps, and
the domain's driver took every tap directly. The trunk script now drives more than eight loads
through a level of buffers over parts cut along the longer side (``drive_levels`` in
``flow/clock_tree.tcl``), for the domains and the groups alike. The tree was then balanced in 8
rounds, its taps' mean latencies ending between 1.392 and 1.499 ns on global routes.

The last ``[[retimed]]`` entry of run rtl-proof-01 covered the equalizer's pipeline flags, an
unpacked array that synthesis and sign-off's RTL reader number differently. The array is now
declared packed, the entry is gone, and the ``rtl`` check passed without any entry.

Result
------

::

    PASS  bench        13 of 13 items passed, 26 s
    PASS  slack        42 of 42 items passed, 164 s
    PASS  mutants      2 of 2 items passed, 857 s
    PASS  rtl          7 of 7 items passed, 877 s
            note: not a full proof: 323 of 20745 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1605 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_symbol_cycles=409.42 bench_symbol_tones=56 bench_image_rejection_db=50.9
      synth_cells=57826 ... power_mw=50.624 setup_slack_ns=0.83639 hold_slack_ns=0.028172
    SIGNOFF PASS rxfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    ...
    check-irr-netlist: PASS (image_rejection_db 50.90 in 15.0 s)
    check-tones-all: tone_check: PASS, worst tone at -27.4 dB
    signoff: PASS

Every check of the sign-off command passed, and so did every project check that ``make signoff``
runs: the scan shift through 8 chains of 818 flops, the four-state reset check on the RTL and the
routed netlist, requirement 7 on the routed netlist, the clock tree at both corners, TopMetal2
empty, the per-tone EVM on the flat and two-path channels, and the utilization at the start of
placement and on the final layout. The start utilization of 60.21% misses the specification's
53% and is listed in ``signoff/pending`` (the outline is frozen). The 323 compare points on
random cycles are multiplier products (filter, FFT, equalizer, estimator, derotator) that the
check cannot decide, with no ``[[retimed]]`` entry. The run took 27 minutes, and its figures are
in ``runs/signoff.csv``.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - rtl-pairing-01 (freeze)
     - closure-01
   * - Setup WNS, func, slow / typical / fast
     - +0.872 / +1.648 / +1.999 ns
     - +0.836 / +1.635 / +1.991 ns
   * - Hold WNS, slow / typical / fast
     - +0.156 / +0.129 / +0.044 ns
     - +0.113 / +0.127 / +0.028 ns
   * - Scan shift setup, slow
     - +17.781 ns
     - +17.545 ns
   * - Clock skew (sign-off), port skew
     - 0.143 ns, 0.067 ns
     - 0.283 ns, 0.140 ns
   * - Clock slew at a register, typical
     - 89.6 ps
     - 83.7 ps
   * - Insertion at the registers, slow / fast
     - 1.854 to 1.975 / 0.804 to 0.871 ns
     - 1.293 to 1.604 / 0.551 to 0.679 ns
   * - SRAM clock ahead of its read registers, slow
     - 31 to 77 ps
     - 538 to 629 ps
   * - Static IR drop, VDD / VSS
     - 0.088% / 0.101%
     - 0.097% / 0.095%
   * - Power, workload, typical (clock, SRAMs)
     - 48.5 mW (7.8, 9.7)
     - 50.6 mW (8.2, 9.7)
   * - Synthesized cells, placed standard cells
     - 46,775, 52,339
     - 57,826, 64,986
   * - Registers, scan flops a chain
     - 5,682, 710
     - 6,546, 818
   * - Utilization at the start of placement, final
     - 53.00%, 53.49%
     - 60.21%, 60.80%
   * - Global route overflow, DRC markers
     - 0, 0
     - 0, 0
   * - Image rejection, figure of record (bench, routed netlist)
     - 47.7 dB (one-sided packet)
     - 50.9 dB (8 full-band packets), 50.90 dB
   * - Worst per-tone EVM, two-path, legacy / HT-mixed
     - -23.7 / -17.4 dB
     - -27.4 / -29.8 dB
   * - rtl check, points on random cycles
     - 333 of 18,366, four units under ``[[retimed]]``
     - 323 of 20,745, no entry
   * - Mutants caught, all / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 16 of 20

Not checked: the metal density of the layout (sign-off notes "density was not checked"), and the
inside of the SRAMs, which DRC takes as black boxes from the kit.
