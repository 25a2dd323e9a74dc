rtl-proof-01: register pairing in the rtl check
===============================================

Run rtl-pairing-01 passed sign-off's ``rtl`` check only with a ``[[retimed]]`` entry over
``u_cmd``, ``u_delay``, ``u_equalizer`` and ``u_mbist``. None of their registers is retimed. This
run finds why the check could not pair them, removes the causes in the units owned here, and
narrows the entry to the one array that still needs it.

Cause
-----

The layout of commit ``94b7f83`` was built again with ``make gds``, and the check ran on it without
the entry::

    FAIL  rtl          5 of 6 items passed, 279 s
            fail registers: 1172 of 5627 registers' next states differ from the RTL: u_equalizer.access_point[0], ...
            note: 46 registers of the RTL have no partner: u_cmd.held_train_shift[3], u_cmd.held_track_shift[2], ...
            note: 37 registers of the final netlist have no partner: u_delay.fifo[0][0], u_delay.fifo[0][10], ...

``points.txt`` of that run names two causes:

- Synthesis names the bits of an unpacked array by element and bit (``u_delay.fifo[0][35]``), while
  the check reads the RTL with Yosys, which numbers them over the whole array (``fifo[71]``). The
  delay line's FIFO entries were left without partners. ``u_equalizer.pipe_valid`` is declared
  ``[1:DEPTH]``, so the two numberings differ, and 11 of its 12 flags paired with other stages of
  the pipeline. Of the 1,172 registers that differed or could not be compared, 934 lie in
  ``u_equalizer`` behind those flags, and the rest in ``u_delay`` (196), ``u_mbist`` (30) and
  ``u_cmd`` (12).
- Synthesis removed 9 held configuration bits of the command handler as unused
  (``held_mode[0]``, ``held_train_shift``, ``held_track_shift``). In the RTL they still feed a
  multiplexer, so the check found them without a partner.

Fix
---

The delay line's FIFO is now a packed vector, which both tools number alike. Each register that
synthesis removes as unused (``registers.tsv``) was traced to its readers, and those of the units
owned here left the RTL:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Registers
     - Bits
     - Why nothing reads them
   * - ``u_cmd.held_mode``, ``held_train_shift``, ``held_track_shift``, ``held_train_len``
     - 22
     - The image-rejection filter copies the four LMS fields at its first sample, which is the
       ``snapshot`` cycle, and reads them in no other cycle. In that cycle the handler passed the
       live values, so the held copies were never seen. Synthesis removed 9 of the bits and kept
       ``held_mode[1]`` and ``held_train_len`` only on paths that the filter selects away. The
       LMS outputs are now driven live, and ``CONTROL.format`` keeps its held copy.
   * - ``u_delay.reading[21:12]``
     - 10
     - The packet being read carried its first data sample, but the read pointer takes it from the
       waiting packet. The field moved to ``waiting_first``.
   * - ``u_derotator.scaled_x[17:0]``, ``scaled_y[17:0]``
     - 36
     - The rounding adds 2^18 and drops bits 18 and below, so these bits never carry into
       ``out_i`` and ``out_q``. Only bits 36 to 18 of the products are stored. A SAT proof over
       every 20-bit input (Yosys ``sat -prove``) showed equal outputs, and it failed on a variant
       that rounds down.

``u_derotator.out_index`` (16 bits) stays. Only the FFT's assertions on the first index and the
window read it, so synthesis removes it. The derotator's chapter says so. The SRAM wrappers, the
memory BIST and the top had no unused register.

The other registers removed as unused belong to units outside this change:

- ``u_iq_filter.item_index``, ``result_index`` and ``out_index`` (48 bits), which carry the
  index to the derotator, whose assertion alone reads it
- ``u_iq_filter.error[0]`` (12 bits) and ``u_iq_filter.product[2][10:0]`` (11 bits)
- ``u_preamble.theta[18]``

``u_equalizer.pipe_valid`` needs a change in the equalizer, so it keeps a ``[[retimed]]`` entry of
its own, with that reason. Declared packed (``logic [DEPTH:1] pipe_valid;``), its flags should
take the same numbers in both tools, as the FIFO's do. That change was not tried here.

A synthesis option was tried first
----------------------------------

``read_rtl -arrays bits`` makes synthesis number array bits as Yosys does. With it every register
paired, and the check passed with no ``[[retimed]]`` entry at all::

    PASS  rtl          7 of 7 items passed, 505 s
            note: not a full proof: 323 of 18174 compare points rest on 20000 random cycles (u_derotator.scaled_x[18], ...)

The project's equivalence check (``make equivalence``) then failed on the placed netlist. The
equivalence checker ended INCONCLUSIVE when its 1,500 s budget ran out, also with the reference
written under the same naming, and on the old RTL with that option it was still open after 300 s.
It proves the netlist with element names in under a minute, so the option was reverted.

Result
------

The layout was built again from the committed RTL and the check ran with the configuration as
committed, whose only ``[[retimed]]`` entry names ``u_equalizer.pipe_valid``::

    PASS  rtl          7 of 7 items passed, 522 s
            note: compared only with scan_en = 0
            note: not a full proof: 322 of 18114 compare points rest on 20000 random cycles (u_derotator.scaled_x[18], ...)

Every other register pairs by name, and none is reported as differing. The check compares the next
state of 5,651 registers and proves 5,329 of them, ``points.txt`` lists only the 322 undecided
products below, and the 64 random runs found no difference. ``make equivalence`` proved the placed netlist equal to the RTL
(EQUIVALENT, exit 0) in under a minute.

Multiplier products
-------------------

Every point that the check leaves on random cycles, in the runs with the option and without
it, is a register that takes a multiplier's product. The check leaves them undecided, most likely
because the netlist builds each product otherwise than Yosys does, and no ``[[retimed]]`` entry
changes them. The counts of the committed run:

==========================================================  ======
Registers (undecided, random cycles)                        Points
==========================================================  ======
``u_iq_filter.product``                                     79
``u_fft.product_rr``, ``product_ri``, ``product_ir``,       112
``product_ii``
``u_equalizer.product0``, ``product1``                      56
``u_preamble.power_product``, ``lag_product``               50
``u_derotator.scaled_x``, ``scaled_y``                      25
==========================================================  ======

One attempt to prove them failed. Synthesis with ``synthesize -provable``, which leaves out the
rewrites that are hardest to prove, gave 46,343 cells, and the check on its layout left 322 of
18,174 points on random cycles, the same products. Synthesis has no option that chooses how a
product is built.

The same check on the old layout with the old entry, run again for this record, gave the figures
of run rtl-pairing-01. Its 333 points on random cycles were 322 products and 11 bits that are now
proved: bit 2 of the end codes in the filter and the derotator, which the delay line holds at 0,
and the top bit of ``u_equalizer.magnitude_re`` and ``magnitude_im``.

======================================  ====================  ====================  ====================
Figure                                  Before (old entry)    Array option, no      After (as committed)
                                                              entry
======================================  ====================  ====================  ====================
rtl check                               PASS, 7 of 7 items    PASS, 7 of 7 items    PASS, 7 of 7 items
Compare points                          18,366                18,174                18,114
Points on random cycles                 333                   323                   322
Registers under ``[[retimed]]``         4 units               none                  ``pipe_valid`` (12)
Project's equivalence check             EQUIVALENT            INCONCLUSIVE          EQUIVALENT
Synthesized cells                       46,780                46,574                47,099
Registers                               5,682                 5,669                 5,669
Cell area (um2)                         1,030,491             1,029,308             1,034,735
Registers removed as unused             143                   88                    88
======================================  ====================  ====================  ====================

The committed netlist has 319 more cells than the old one (0.7%), although it holds 13 fewer
registers. The removed bits had already been left out of the old netlist, so the difference most
likely comes from synthesis building the changed text anew. It was not traced further.

Cells, registers and area are from ``build/synth/results.txt``.

Checks
------

- ``signoff run signoff/rxfe.toml --only bench`` on the committed RTL: 13 of 13 items passed, with
  the figures of run rtl-pairing-01 (409.89 cycles a symbol, 56 tones, 47.7 dB image rejection).
- ``make ci-bench`` (design, bench, coverage and mutants): all passed, 98.2% of lines and 97.6% of
  branches, 27 of 30 mutants caught over all modules and 16 of 20 in control logic. The report
  of the last whole sign-off on the old RTL gave 26 and 15, and one of its survivors,
  ``u_derotator.scaled_x[1]`` stuck at 1, was one of the removed bits. The lock check had nothing
  to compare in this work tree (N/A).
- ``tests/unit/front/run.py tb_delay tb_derotator tb_front``: 14 passed, 0 failed.
- ``tests/unit/ctl/run.sh``: ``tb_cmd`` and ``tb_mbist`` pass. ``tb_cmd`` had failed with six
  errors before this change, because it still expected an LMS reset value of 0. Its snapshot test
  now expects the LMS outputs to follow the register, and it fails on the old handler.
- ``make equivalence``: EQUIVALENT on the placed netlist of the committed RTL.
- ``signoff run signoff/rxfe.toml --only slack,electrical,size,structure,equiv`` on the new
  layout: all five passed, with a setup slack of 0.958 ns at the slow corner (0.872 ns in run
  rtl-pairing-01), a hold slack of 0.046 ns at the fast corner (0.044 ns) and 47,094 synthesized
  cells by sign-off's count (46,775).
- ``signoff run signoff/rxfe.toml --only gatesim``: 20 of 20 items passed, every bench run on the
  synthesized and the final netlist.

The entry was seen to be needed. Without it, on the same layout, the check fails on the flags
alone::

    FAIL  rtl          5 of 6 items passed, 201 s
            fail registers: 1022 of 5650 registers' next states differ from the RTL: u_equalizer.access_point[0], ...
            note: 1 registers of the RTL have no partner: u_equalizer.pipe_valid[0]
            note: 1 registers of the final netlist have no partner: u_equalizer.pipe_valid[12]

Not run here: the whole sign-off, and on the new layout the DRC, LVS, routing, antenna, power and
IR checks and the project's checks outside sign-off.
