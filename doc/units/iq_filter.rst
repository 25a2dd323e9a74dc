Image-rejection filter
======================

``rxfe_iq_filter`` adds ``IQ_TAPS`` complex taps on the conjugate of the input to each sample and
adapts the taps by LMS. The arithmetic is given in the numerics chapter. This note describes how
the unit shares its multipliers and why every coefficient update lands in time.

Slots
-----

Every input item opens a six-cycle slot: a sample (``in_valid``) or an end marker (``in_end``).
Items come at least six cycles apart, one a slot of the delay line, and a slot may follow the
previous one at once or after any gap. Within the slot of sample d the unit filters sample d and
forms the error products of sample d-1. The error products of a sample are therefore issued only
when the next sample of its packet arrives, so the update from sample d-1 is applied after sample
d has been filtered, whatever the gap. The last sample of a packet is never updated from, exactly
as in the model, and the coefficients that a packet leaves behind are those after the updates from
all its samples but the last.

An end marker (codes 0 to 3, carried in two bits) runs through an empty slot and comes out with the
same latency as a sample, so items leave the unit in order and still six cycles apart.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Stage
     - Cycle of a slot
     - Flops loaded at its end
   * - Input
     - -1
     - The input history x[d] to x[d-K+1], the item's sideband, the LMS settings at a first sample
   * - Issue
     - 0 to 5
     - The operand registers of each multiplier: 18 bits (coefficient part or y value) and
       16 bits (history value), 17 and 16 bits for the single multiplier of the complex square
   * - Multiply
     - 1 to 6
     - The 34-bit product registers (bits 32:11 only for the single multiplier of the complex
       square, because its parts stay within 2^30 and the error register drops the bits below)
   * - Sum
     - 2 to 7
     - The two filter sums (products of phases 0 to 3) and one 22-bit error register per
       accumulator (bits 33:12 of the difference or sum of a product pair, or of a square
       product)
   * - Accumulate
     - 3 to 8
     - One coefficient part per accumulator: shifted step, subtract, saturate to 18 bits and the
       train, track or hold select, all in one cycle
   * - Output
     - 6
     - y[d] = sat16 of the filter sum, into the output history and ``out_i``, ``out_q``

The filter sums start at x[d] times 2^17 plus 2^16, so the output stage only selects and
saturates. A sum adds 2 IQ_TAPS products of at most 2^32 each to that start, so it needs
33 + clog2(2 IQ_TAPS + 1) bits, 36 at 2 taps. Each multiplier has registered operands and a registered product, and the only
arithmetic between other flops is one add, or one add after a barrel shift in the accumulate
stage. The latency from ``in_valid`` to ``out_valid`` is 8 cycles, and the same for an end marker.

A product enters the accumulate step as ``w - rnd(e, 13 + s) = floor((2w - (e >> (12 + s))) / 2)``,
which needs a single subtractor.

Schedule
--------

The pool has one pair of multipliers (a unit) for every two taps. A unit either filters one
coefficient part of one tap (both products go to the filter sums, real and imaginary) or forms one
product pair of an error term (U), or the complex square ``(yr + yi) * sat16(yr - yi)`` and
``2 * yr * yi`` (S). Filter products are issued in phases 0 to 3 and error products in phases 1 to
5 of the next slot. An error product issued in phase p reaches its coefficient at the end of cycle
p + 3. A coefficient part filtered in phase f must therefore be updated in a phase no later than
f + 2, so that it lands after the read of this slot and before the read of the next one. The
update products are issued in the order in which the taps were filtered.

The design is built with ``IQ_TAPS`` = 2, whose schedule is the first row of the table below. The
chart works the schedule out in full for ``IQ_TAPS`` = 4 (wr and wi are the real and imaginary
part of coefficient w):

.. code-block:: text

   phase   unit 0      unit 1      unit 2      accumulator 0   accumulator 1
   0       F w0r       F w0i       -           -               -
   1       F w1r       F w1i       S           w0r (unit 2)    w0i (unit 2)
   2       F w2r       F w2i       U w1r       w1r (unit 2)    -
   3       F w3r       F w3i       U w1i       -               w1i (unit 2)
   4       U w2r       U w2i       -           w2r (unit 0)    w2i (unit 1)
   5       U w3r       U w3i       -           w3r (unit 0)    w3i (unit 1)

The accumulator columns are listed by the issue phase of their products. The same rules give the
schedules of the other tap counts. At 2 and 3 taps a single multiplier forms the complex square,
its real part in phase 1 and its imaginary part in phase 2. At 6 taps the 46 products fit on four
units, so the ninth multiplier of ceil(3 * 6 / 2) is not built.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 48

   * - Taps
     - Multipliers
     - Filter lanes
     - Accumulators
     - Phase of the filter read / phase of the update, per coefficient part
   * - 2
     - 3
     - 1
     - 1
     - w0r 0/1, w0i 1/2, w1r 2/4, w1i 3/5
   * - 3
     - 5
     - 2
     - 2
     - w0r 0/1, w0i 0/2, w1 1/3, w2 2/4
   * - 4
     - 6
     - 2
     - 2
     - as in the table above
   * - 5
     - 8
     - 3
     - 2
     - w0 0/1, w1r 0/2, w1i 1/2, w2 1/3, w3 2/4, w4 3/5
   * - 6
     - 8
     - 4
     - 4
     - w0 0/1, w1 0/1, w2r 1/3, w2i 2/4, w3 2/4, w4r 2/4, w4i 3/5, w5 3/5

A filter lane is a unit whose products may enter the filter sums, so each sum adds that many
products a cycle.

Loop latency
------------

Take the real part of tap 0, which is read in phase 0 and updated in phase 1 at every tap count.
Sample d is read in cycle 0 of its slot, its output is rounded in cycle 6, the complex square is
issued in cycle 7 (phase 1 of the next slot), and the new coefficient is written at the end of
cycle 10. Sample d+2 reads it in cycle 12. For every part and tap count the update is written at
the end of the cycle before that read or one cycle earlier, which is the 12-cycle loop of the
specification with no multicycle path.

Packets and settings
--------------------

The first sample of a packet (``in_first``) loads ``seed_re`` and ``seed_im`` into w0, clears the
other coefficients and both histories, and takes a snapshot of ``lms_mode``, ``train_shift``,
``track_shift`` and ``train_len``. Mode 1 and mode 0 with ``train_len`` = 0 use ``track_shift``
for every update. Modes 2 and 3 issue no updates. A packet without samples leaves the
coefficients as they are. ``coef_re`` and ``coef_im`` are the coefficient registers themselves.

The soft restart clears the slot, the pipeline flags and the coefficients. ``busy`` is 1 while a
slot or its pipeline runs.

Adaptive step
-------------

Mode 0 with a non-zero ``train_len`` adapts the step shift as the numerics chapter defines. The
logic sits beside the accumulators and at the input stage, not in the coefficient loop:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Register
     - Use
   * - ``block_count``, 12 bits
     - Counts the samples of a block at the input stage, and flags the last one
   * - ``gradient_re``, ``gradient_im``, 34 bits
     - Sum the error register of the tap-0 parts in the accumulate stage, cleared at the first
       sample and at each decision. At 2 and 3 taps the two parts are added in different phases
       and share one adder, and an assertion checks that they never meet
   * - ``signs``, ``target_shift``
     - The two signs of the block before and the shift that the decisions set
   * - ``countdown``, 2 bits
     - Started by the last sample of a block, it hands ``target_shift`` to the third sample
       after it
   * - ``held_shift``, ``step_shift``
     - The shift of the held sample, which the slot start copies to ``issue_shift``, and the
       shift in use

The block-end flag travels with the slot that issues the update from the block's last sample e,
and the decision is made in phase 5 of that slot's accumulate stage, after both tap-0 parts of
every tap count have been added (phases 1 and 2). That phase ends 8 cycles after the slot of
e + 1 starts, and sample e + 3 arrives 12 cycles or more after that start, so the decision is in
place whatever the gaps. Blocks are at
least 3 samples long, so no other read of ``target_shift`` falls between a decision and its use.
The accumulate itself is unchanged: shifted step, subtract, saturate and select in one cycle,
with the 4-bit shift taken from a register.

Clock gating
------------

Every register of the unit but ``out_valid`` and ``out_end`` runs on a bank clock gate
(``rxfe_clock_gate``, one ``sg13g2_slgcp_1``) placed in the unit. Some banks load in one or two
cycles of a six-cycle slot. The multiplier pipeline and the slot control load in most cycles
while a packet passes, but they are idle between packets and while the block listens, and their
gates stay shut then. The unit's ``test_enable`` port drives every gate's test enable, and the
top ties it to ``scan_en``, so every bank shifts during scan. The enables are formed from the
unit's reset flops, ``restart``, ``in_valid`` and ``in_end``, which come from reset flops at the
top, and from ``in_first`` only together with ``in_valid``. Every enable is therefore known after
reset.

A class A gate is open in every cycle in which its block assigns a register, so the registers
hold exactly the values that they would hold on ``clk``. Where that condition was the block's
only one, the block does not test it. A class B gate sits on a pipeline register that loads
without a condition of its own. The register loads only when a later stage will read it, and holds
a stale value in the other cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 26 8 30 6

   * - Gate
     - Registers
     - Flops
     - Enable
     - Class
   * - ``u_gate_input``
     - ``x_re``, ``x_im``, ``step_shift``, ``countdown``, ``block_count``
     - 82
     - ``in_valid``
     - A
   * - ``u_gate_settings``
     - ``hold``, ``adapt``, ``fast_step``, ``slow_step``, ``block_len``
     - 22
     - first sample (``in_valid`` and ``in_first``)
     - A
   * - ``u_gate_slot``
     - issue, multiply, sum and accumulate flags and fields, ``held_*``, ``target_shift``,
       ``signs``, ``signs_valid``, the sideband of ``item_*``, ``result_*``, ``out_first``,
       ``out_code``
     - 68
     - ``restart``, ``in_valid``, ``in_end`` or ``busy``
     - A, B
   * - ``u_gate_operand``
     - ``wide``, ``narrow``
     - 101
     - the load of any multiplier
     - A
   * - ``u_gate_product``
     - ``product``
     - 68
     - ``mult_on``, and for some unit ``mult_filter`` in a filter phase or ``mult_update`` in an
       update or square phase
     - B
   * - ``g_multiplier[2].g_square.u_gate_square_product``
     - ``single_product``
     - 22
     - ``mult_on``, ``mult_update`` and multiply phase 1 or 2
     - B
   * - ``u_gate_sum``
     - ``acc_re``, ``acc_im``
     - 72
     - ``sum_on``, ``sum_filter`` and sum phase 0 to 3
     - A
   * - ``u_gate_error``
     - ``error``
     - 22
     - ``sum_on``, ``sum_update`` and an error step in that sum phase
     - A
   * - ``u_gate_output``
     - ``y_re``, ``y_im``
     - 64
     - first sample, or the output round (``y_load``)
     - A
   * - ``g_coef[k].u_gate_coef_re``, ``g_coef[k].u_gate_coef_im``
     - ``w_re[k]``, ``w_im[k]``
     - 18 each
     - ``restart``, first sample, or the accumulate step that writes that part
     - A
   * - ``u_gate_gradient``
     - ``gradient_re``, ``gradient_im``
     - 68
     - first sample, a decision, or the update of a tap-0 part
     - A

Flop counts are those of the design at 2 taps after synthesis. The single multiplier and the
gate of its product exist at 2 and 3 taps only. Each coefficient part has a gate of its own,
because the parts are written in different phases of the slot, and one gate for all of them
would be open in four cycles of six.

An array without a reset must run on one clock, because the RTL reader of the sign-off's
register check reads an array whose elements run on different clocks as a memory with write
ports on two clocks, and cannot map it to flops. ``wide`` and ``narrow`` therefore share one gate
for the whole multiplier pool, including the operands of the single multiplier, and ``product``
and ``error`` each have one gate for all their elements. The coefficient arrays do not meet this,
because their flops have a reset.

The class B banks and the valid bits that guard their readers are these:

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Bank
     - Reader
     - Guard
   * - ``product``
     - The filter sums, through the lane of a unit in a filter phase
     - ``sum_on`` and ``sum_filter``
   * - ``product``
     - The error registers, for a pair or square step
     - ``sum_on`` and ``sum_update``
   * - ``single_product``
     - The error register of the accumulator that takes the complex square
     - ``sum_on`` and ``sum_update``
   * - Multiply stage fields (``mult_phase``, ``mult_filter``, ``mult_update``, ``mult_shift``,
       ``mult_block_end``)
     - The enables of the product gates, and the sum stage
     - ``mult_on``
   * - Sum stage fields
     - The lanes, filter sums, error registers, output and accumulate stage
     - ``sum_on``
   * - Accumulate stage fields
     - The coefficient updates, the gradient and the decision
     - ``acc_on``

The stage flags of the sum and accumulate stages are the flags of the stage before, a cycle
later. The product gate is open in every multiply cycle in which a unit holds the operands of a
filter, update or square step, so every read of ``product`` follows a cycle with the gate open,
and the assertion ``pair_product_taken`` checks this. ``square_product_taken`` does the same for
``single_product``. The slot gate is open while ``busy`` is 1, so a stage loads its fields from
the stage before in every cycle in which that stage holds an item, and the assertion
``stage_fields_taken`` checks that each stage flag follows a cycle with the gate open. The stage
flags themselves keep the values that they would have on ``clk``, because with the gate shut
every flag is 0 and would load 0. The other registers of the slot gate are class A.

Checks
------

Concurrent assertions in the unit check that items come at least six cycles apart, that no
update is in flight when a packet starts, and, for every coefficient part, that each update lands
1 to 5 cycles after the read in its slot and that each read of a slot with an update is followed
by its write within 5 cycles. Because reads of one part are at least six cycles apart, these two
checks place every update between the read of sample d+1 and the read of sample d+2.

``tests/unit/front/run.py`` compares the unit with the model at every tap count on 6141 samples
in 20 packets (full-scale noise with steps 0 to 2 that saturate outputs and coefficients, loud
and quiet imbalanced tones, extreme seeds, every mode, ``train_len`` 0 and 4095, adaptive steps
over shifts 3 to 9 and 13 to 15 with blocks of 3 samples and gaps, ``train_shift`` above
``track_shift``, packets of 0 to 5 samples and gaps between samples). It checks every output and the coefficients at every packet
end, and a soft restart at the end of the run. It then gives an 8-cycle soft restart in the
middle of a slot of packet 1, checks that the coefficients are cleared, waits 10,000 idle cycles
and replays packet 0, which must give the same outputs and coefficients as before. Last, it sends
10 samples of packet 0, gives a soft restart once the unit is idle, and sends one more sample
without ``in_first``. The restart must have dropped the held sample, so that sample issues no
update and the coefficients stay cleared. It then restarts the unit at 12 offsets after a burst
of 50 samples. In every restart no output may come after its first edge, and a fault that loads
``out_valid`` during the restart must fail the bench.

The bench was seen to fail with the restart taken out of a coefficient gate's enable (in both
restart checks and in the replay), with the first sample taken out of the output gate's or the
gradient gate's enable, and with a settings gate that opens only while ``busy`` is 1. With the
square product gate open in phase 1 alone, ``square_product_taken`` fails. With the pair product
gate open for filter products alone, ``pair_product_taken`` fails at 2 and 4 taps. Outputs differ
from the model with the operand gate open for filter loads alone, with the sum gate shut in sum
phase 0, and with the error gate open for pair steps alone. With ``busy`` taken out of the slot
gate's enable, ``slot_spacing`` fails, without ``in_valid`` and ``in_end`` no item comes out, and
without ``restart`` the sample after the idle restart updates the coefficients.
