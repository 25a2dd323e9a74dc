Derotator
=========

``rxfe_derotator`` turns each filtered sample back by the phase that the carrier offset has built
up since the first L-LTF sample. The arithmetic (phase accumulator, quarter turns, 16 CORDIC
iterations and the gain correction with KC = 79595, the value the model uses) is given in the
numerics chapter. This note describes the pipeline.

Phase
-----

``cfo_step`` is taken at the first sample of a packet (``in_first``). The phase register holds
``32 - phase`` modulo 2^24 rather than the phase, so the rounded angle of the next sample is its
bits 23:6 and each sample costs one 24-bit subtraction. Bits 23:22 select the quarter turn and bits
21:6 are the residual angle.

Pipeline
--------

The 16 iterations are folded onto three stages that iterate in place: 6, 6 and 4 iterations. A
stage therefore holds a sample for at most six cycles and is free again when the next sample comes,
since items arrive at least six cycles apart. Each iteration is one shift by 0 to 5 places (on top
of the stage's fixed shift of 0, 6 or 12) and one 20-bit add on each of x and y, with an 18-bit add
on the angle.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Stage
     - Cycles
     - Flops
   * - Quarter turn
     - 0
     - x and y (20 bits, the quarter-turned sample times 4), angle (18 bits), sideband of the item
   * - Iterations 0 to 5
     - 1 to 6
     - the same registers of stage 0, then stage 1
   * - Iterations 6 to 11
     - 7 to 12
     - stage 1, then stage 2
   * - Iterations 12 to 15
     - 13 to 16
     - stage 2, then the final x and y
   * - Gain
     - 17
     - x and y times KC, bits 36 to 18 of the 37-bit product
   * - Output
     - 18
     - ``out_i``, ``out_q``: round at bit 19 of the product and saturate to 16 bits

``out_valid`` comes 19 cycles after ``in_valid``. An end marker passes the same stages without
arithmetic and comes out 19 cycles after ``in_end``, so items stay in order and six cycles apart.
Indices within a packet are consecutive, so ``out_index`` is counted from 0 at ``out_first``
rather than carried through the stages, and an assertion checks that a first sample has index 0.

The gain stage keeps only bits 36 to 18 of each product. The rounding adds 2^18 and drops bits 18
and below, so bits 17 to 0 can never carry into the result. ``out_index`` is read by nothing but
the FFT's assertions on the first sample and the window, so synthesis removes its 16 flops.

The soft restart clears the stages and the phase. ``busy`` is 1 while any stage holds an item.

Checks
------

An assertion checks that a stage never takes an item while it still iterates on the previous one.
``tests/unit/front/run.py`` compares the unit with the model on 3703 samples in 16 packets, with
steps at both limits of the 24-bit range, full-scale samples including -32768 in both parts, gaps
between samples, ``cfo_step`` changed after every item to show that only the first sample takes
it, and a soft restart in mid-packet.
