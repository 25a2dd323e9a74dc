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
of the stage's fixed shift of 0, 6 or 12) and one 20-bit add on each of x and y, with an add on the
angle.

The angle shrinks with every iteration. Over all 65,536 residual angles it lies within -1303 to
1302 when it enters stage 1 and within -21 to 20 when it enters stage 2, so the angle register is
18, 12 and 6 bits wide in the three stages. ``scripts/derotator_angles.py`` derives these bounds
from the model's table and checks them against the widths, and assertions check every angle of a
sample as it is loaded and iterated. End markers carry no angle.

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
     - stage 2, which keeps the final x and y
   * - Gain of x
     - 17
     - x times KC, bits 36 to 18 of the 37-bit product, and the item's sideband
   * - Gain of y
     - 18
     - y times KC into the same product register; ``out_i``: x rounded at bit 19 and saturated
   * - Output
     - 19
     - ``out_q``: y rounded and saturated, ``out_valid``

One constant multiplier and one rounding serve x and y a cycle apart. Stage 2 keeps its result
until its next load, which comes no earlier than the cycle of the y product, because its items
come at least six cycles apart and take four. An assertion checks that it does not load in the
cycle of the x product. ``out_i`` changes a cycle before ``out_valid``, and the FFT reads it only
with ``out_valid``.

``out_valid`` comes 20 cycles after ``in_valid``. An end marker passes the same stages without
arithmetic and comes out 20 cycles after ``in_end``, so items stay in order and six cycles apart.
End codes are 0 to 3 and travel in two bits.
Indices within a packet are consecutive, so ``out_index`` is counted from 0 at ``out_first``
rather than carried through the stages, and an assertion checks that a first sample has index 0.

The gain stage keeps only bits 36 to 18 of each product. The rounding adds 2^18 and drops bits 18
and below, so bits 17 to 0 can never carry into the result. ``out_index`` is read by nothing but
the FFT's assertions on the first sample and the window, so synthesis removes its 16 flops.

The soft restart clears the stages and the phase. ``busy`` is 1 while any stage, the gain stage
or the output register holds an item. An assertion counts the items between input and output, apart from the logic that
forms ``busy``, and checks that ``busy`` is 1 while one is held.

Clock gating
------------

Four banks run on clock gates of their own (``rxfe_clock_gate``, one ``sg13g2_slgcp_1`` each)
placed in the unit. The phase, gain and output banks load in a minority of cycles. The iteration
stages load in most cycles while a packet passes, but they are idle between packets and while the
block listens, and their gate stays shut then. The unit's ``test_enable`` port drives every gate's
test enable, and the top ties it to ``scan_en``, so every bank shifts during scan. Each gate is
open in every cycle in which its block assigns a register (class A), so the registers hold
exactly the values that they would hold on ``clk``. The enables are logic of reset flops and are
known after reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 8 24 8

   * - Gate
     - Registers
     - Flops
     - Enable
     - Class
   * - ``u_gate_phase``
     - ``angle``, ``step``
     - 48
     - ``restart`` or ``in_valid``
     - A
   * - ``u_gate_gain``
     - ``gain_tag``, ``scaled``
     - 23
     - ``gain_x`` or ``gain_y``
     - A
   * - ``u_gate_output``
     - ``out_i``, ``out_q``, ``out_first``, ``out_code`` (and ``out_index``, which synthesis removes)
     - 35
     - ``gain_y`` or ``gain_done``
     - A
   * - ``u_gate_stage``
     - ``stage_x``, ``stage_y``, ``stage_tag``, ``stage_busy`` and the angle and count of each
       stage
     - 179
     - ``restart``, or a stage that loads or is busy
     - A

One gate serves all three stages, because ``stage_x``, ``stage_y`` and ``stage_tag`` are arrays
without a reset, and the RTL reader of the sign-off's register check reads an array whose
elements run on different clocks as a memory with write ports on several clocks, which it cannot
map to flops. When samples come six cycles apart, stages 0 and 1 iterate in every cycle, so a
gate for each stage would save little. The gate also opens while a stage holds an end marker,
for which the data registers do not load, which is once a packet. Only the gain stage's flags and
the output flags, 5 flops, stay on ``clk``.

Checks
------

An assertion checks that a stage never takes an item while it still iterates on the previous one.
``tests/unit/front/run.py`` compares the unit with the model on 3703 samples in 16 packets, with
steps at both limits of the 24-bit range, full-scale samples including -32768 in both parts, gaps
between samples, ``cfo_step`` changed after every item to show that only the first sample takes
it, and a soft restart in mid-packet. After the restart it waits 10,000 idle cycles and replays
packet 3, whose step is 2^23 - 1, which must come out as before. The bench was seen to fail
with a phase gate that opens on a sample only while ``busy`` is 1, and with an output gate that
misses ``gain_y``. With a stage gate that opens on loads alone, ``stage_free_on_load`` fails, and
with one that follows stage 0 alone, the last items of a packet never come out. The restart in
the stage gate's enable cannot be seen at a port. Without it, a restart while the stages are idle
leaves a count at its end value instead of 0, and every load sets the count to 0 before it is
read.
