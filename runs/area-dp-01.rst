area-dp-01: registers and operators of the data path and control
================================================================

The second step towards the starting utilization changes the RTL of the filter, the derotator,
the FFT engine, the delay line, the reorder unit and the command handler. It starts from commit
``bfdb4de`` (run area-01's flow, synthesis for area). Every figure below comes from synthesis
(``make synth``, IQ_TAPS = 2, and the same script with the hierarchy kept for the areas by module)
and from the bench. Placement was not run.

Cause and fix
-------------

Most of the area that could go was registers that repeat another register, outlive their use or
are wider than their range. The derotator held its final iteration twice and built two constant
multipliers for a stage that works one cycle in six: the last stage now keeps its result, and one
multiplier and one rounding serve x and y a cycle apart (latency 19 to 20 cycles). Its angle
registers are 12 and 6 bits wide in stages 1 and 2, the bounds that
``scripts/derotator_angles.py`` finds over all 65,536 start angles (1,303 and 21). The FFT
carried the rows of a butterfly and the row of an external write side by side through six stages,
though a stage holds only one of them. It now carries one 9-bit place field, keeps the window tag
once per set instead of in each of the 16 queue entries, registers the set bits of the bank
addresses once for both banks. The delay line copied its write data into the
estimator's sample registers, and a 16-bit read index only told the first read. The reorder unit
carried each tone's index and last flag through its read pipeline and prefetch buffer, although
the port can count them. End codes were three bits wide where the delay line only sends 0 to 3.
The command handler kept header fields that only its dispatch step reads, and the filter's sums
were two bits wider than their bound.

Three changes were tried and left out:

- The FFT's complex product on three multipliers (one 18 x 17 and two 18 x 16). It saved 7,305
  um2 in the FFT, but the 18 x 17 product came out 0.24 ns later in synthesis's plan (7.09 against
  6.85 ns), and the FFT's products are on the sign-off critical path.
- Merging the FFT's sum stage into its rounding stage (83 registers). The FFT lost 2,975 um2, but
  the write-data paths lost 0.49 ns and the product paths 0.37 ns before repair, and the whole
  design grew by 6,955 um2.
- A reorder prefetch buffer of three entries. The back-end bench showed every tone at the same
  cycle as with four, but with two the bench failed, so the margin is one entry; it waits for the
  equalizer's change to the tone writes in the same unit.

Results
-------

Whole-design synthesis with ``make synth`` gave 54,925 cells, 6,170 of them registers, and
1,131,416 um2, with the clock met by 0.02 ns in synthesis's timing estimate (the log lines are in
``tools/log-excerpts.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - area-01 (``bfdb4de``)
     - area-dp-01
   * - Area with macros, cells
     - 1,160,733 um2, 56,433
     - 1,131,416 um2, 54,925
   * - Standard-cell area
     - 789,503 um2
     - 760,186 um2
   * - Registers
     - 6,546
     - 6,170
   * - AOI22, inverters, buffers (buf_2)
     - 7,412, 5,867, 2,306
     - 7,208, 5,849, 1,996
   * - Timing estimate spare
     - 0.007 ns
     - 0.02 ns

By unit, from the same synthesis with the hierarchy kept (a setting of a trial script, not committed),
and the registers of the flat netlist:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Unit
     - Area before (um2)
     - Area after (um2)
     - Registers before
     - Registers after
   * - Derotator
     - 54,402
     - 43,171
     - 376
     - 290
   * - FFT engine
     - 113,509
     - 105,945
     - 946
     - 802
   * - Delay line
     - 30,310
     - 25,912
     - 354
     - 297
   * - Reorder
     - 28,174
     - 24,255
     - 390
     - 326
   * - Filter (IQ_TAPS = 2)
     - 100,185
     - 98,773
     - 672
     - 663
   * - Command handler
     - 36,571
     - 35,347
     - 414
     - 398
   * - Memory BIST
     - 5,137
     - 5,182
     - 42
     - 42
   * - Estimator, equalizer, top (unchanged RTL)
     - 412,406
     - 412,816
     - 3,180
     - 3,180
   * - Whole design
     - 1,162,025
     - 1,132,719
     - 6,546
     - 6,170

Standalone synthesis of each unit with the command line of the synthesis tool (its defaults,
period 8.333 ns, same polarity, no register-keeping policy, so duplicates are merged before and
after alike):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Module
     - Before (um2, registers)
     - After (um2, registers)
   * - ``rxfe_derotator``
     - 53,988, 392
     - 43,384, 306
   * - ``rxfe_fft``
     - 115,391, 940
     - 108,184, 802
   * - ``rxfe_delay``
     - 31,713, 370
     - 30,880, 361
   * - ``rxfe_reorder``
     - 28,279, 389
     - 24,317, 325
   * - ``rxfe_cmd``
     - 36,643, 414
     - 35,657, 398
   * - ``rxfe_iq_filter``, IQ_TAPS = 4 (its default)
     - 169,619, 1,125
     - 168,969, 1,120
   * - ``rxfe_iq_filter``, IQ_TAPS = 2
     - 98,496, 718
     - 98,171, 711
   * - ``rxfe_mbist``, ``rxfe_sram_2p256x32``
     - 6,268, 42 and 98,010, 34
     - unchanged

The delay line shows less here than in the whole design, because standalone synthesis merges the
estimator's copy of the write data already and keeps the index registers for the unit's ports.

The seven units above lose 29,702 um2 and 376 registers. The units whose RTL did not change moved
by +410 um2 together, from synthesis's sizing alone. Between single steps such shifts reached
several thousand um2 (the estimator grew by 4,155 um2 in one of them), so the figure of each
commit is that of its own unit. At the start of placement every register becomes a scan flop of
63.5 um2 instead of a flop of 48.9, so the 376 registers give a further 5,500 um2. By that
estimate the start of placement loses about 34,800 um2 (29,317 from synthesis and 5,500 from scan
flops), which placement has not measured.

Bench and checks
----------------

``signoff run signoff/rxfe.toml --only lock,design,bench`` passed after each change, 13 of 13
items: ``symbol_cycles`` 409.42 and ``image_rejection_db`` 50.9, as before. The bench compares
tones by order and value, so the derotator's extra cycle of latency moves every tone one cycle
later without a figure that shows it. ``tests/unit/front/run.py`` (20 runs),
``tests/unit/back/run.py`` (24, with its nine faults caught) and ``tests/unit/ctl/run.sh tb_cmd``
passed. Coverage gave 98.6% of lines and 97.5% of branches (97.4% before). ``--only mutants`` passed with 26 of 30 mutants and 16 of 20
control mutants killed, as in run mutants-02. The eight survivors are those of that run at moved
lines and numbers (2, 11, 24, 33, 99, 103, 105 and 107 now); none lies in logic that this run
changed.

New assertions were each seen to fire once: ``busy_while_held`` with the gain stage left out of
``busy``, ``angle_fits_on_load`` with stage 1 at 11 bits, and ``input_held`` with a bench that
moves the FFT's input after every sample (that change is taken back, see below). The existing fault of ``tests/unit/back/run.py`` with
a short drain still fires ``read_after_write`` through its own decode of the pending rows.

Not checked: placement and the sign-off timing of the new netlist, and in particular the address
pins of the two FFT banks, which now share the set bits' driver, and the delay line's write data,
which now also drives the estimator.

A last change wrote the FFT's input sample straight from the derotator's output flops, which
hold it until the next item, for 32 registers and about 2,800 um2. It had no reviewed plan and
makes the FFT rely on the derotator's timing, so it was taken back (commit ``f0d3bdd``). The
figures above include it. Run area-02 measures the design without it.
