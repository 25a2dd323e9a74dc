Equalizer
=========

``rxfe_equalizer`` takes the FFT engine's sets in window order. From the two L-LTF windows it
forms the legacy channel estimate, fits it to 16 channel taps with the help of the engine, stores
it with its reciprocals in the channel store, and then equalizes every symbol into the reorder
buffer. In an HT-mixed
packet it forms a second estimate from the HT-LTF. Every formula is the model's
(``rxfe_model.equalizer``), and the unit bench compares every stored word and every tone with it.

Work on one entry at a time
---------------------------

The equalizer works on one queue entry at a time and finishes it before it looks at the next.
While it is idle it reads the head of the queue:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Entry
     - Action
   * - LTF1
     - Keep the set. Read the packet's format from the format queue.
   * - LTF2
     - Form the legacy estimate (phases RAW to RECIP below) with the LTF1 set as the smoothing
       set. The LTF2 set is released after RAW.
   * - Symbol 0 to 2
     - Equalize 52 tones with the stored reciprocals. Symbol 1 also runs the format test in auto
       mode.
   * - Symbol 3, HT-mixed
     - Release the set without output (HT-STF).
   * - Symbol 4, HT-mixed
     - Form the HT estimate with this set as the smoothing set.
   * - Any other symbol
     - Equalize 52 tones, or 56 in an HT-mixed packet from symbol 5 on.
   * - End marker
     - Pass it to the reorder unit with the code and the format, release a held LTF1 set.

Because the entries are taken in order, the HT reciprocals overwrite the legacy ones only after
symbol 2 has been equalized, and a symbol never waits for an estimate that is still to come. A
symbol is started only when the reorder unit has a free slot, and an end marker only when it has
room for one.

``format`` is recorded in a queue of eight entries when the engine reports ``packet_start``
and read back at the packet's LTF1, because the equalizer may still be busy with an earlier
packet when a new one starts. Values 0 and 3 select the test, 1 forces legacy and 2 forces
HT-mixed.

Phases of an estimate
---------------------

Every phase issues items at a fixed interval and each item's accesses happen at fixed offsets,
so the equalizer never waits inside a phase. Offsets count from the cycle that issues the item.
An FFT read returns its word 5 cycles later and a store read 4 cycles later, both through a
register of the equalizer.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Phase
     - Items
     - Interval
     - Work per item
   * - RAW
     - 64 bins
     - 2
     - Legacy: read X1 and X2 (offsets 0 and 1), average with rounding, apply the LTF sign with
       saturation, write the store word at offset 8. HT: one read, the HT-LTF sign. Unused bins
       write 0. The peak of the written words gives the bin exponent ``E1`` (thresholds 255,
       511, ..., 8191).
   * - FILL
     - 63 bins, then DC
     - 2
     - Read ``Hraw`` of the bin, or of the nearest edge tone for an unused bin, from the store at
       offsets 0 and 1, one read for each multiplier cycle. Multiply by the slope ``W^(4m)``
       (``m`` = 0 for used bins), round by ``16 - E1`` (used bins) or ``22 - E1`` (edge bins) and
       write to point ``bitrev6(bin)``. DC reads tones -1, 1, -1, 1 at offsets 0 to 3 for its four
       multiplier cycles, accumulates and rounds by ``23 - E1``. The store is busy in every cycle
       of the phase.
   * - INVERSE
     - 
     - 
     - Request the inverse transform and wait for it.
   * - COPY
     - taps 0 to 15
     - 1
     - Read the taps in the order 0, 15, 1, 14, ... 7, 8 and keep the largest magnitude, which
       gives the tap exponent ``E2``. When the second tap of a pair arrives (offset 5), write the
       rounded half sum ``s(j)`` to store word 64 + j, and one cycle later the half difference
       ``d(j)`` to word 72 + j.
   * - FIT
     - 128 terms
     - 1
     - Term (i, j) of pair i: read ``s(j)`` (terms 0 to 7) or ``d(j)`` (terms 8 to 15) from the
       store at offset 0, look up the coefficient, multiply both components at offset 4. After
       the last term the four sums of the pair are rounded by ``12 - E2`` in turn, and taps i and
       15 - i are written to ``bitrev6(i)`` and ``bitrev6(15 - i)`` straight from the round stage
       at offsets 10 and 12 (items 9 and 11 of the next pair). The 48 other points are written
       with 0 on the odd items 1 to 7, 13 and 15 of pairs 0 to 7, so that no two writes to the
       set are in consecutive cycles.
   * - FORWARD
     - 
     - 
     - Request the forward transform and wait for it.
   * - RECIP
     - 66 slots
     - 10
     - One bin per slot, in three overlapped stages: prepare, divide, finish (below).

A symbol (phase EQUALIZE) has one item per tone, -e to -1 then 1 to e, at an interval of 2. The
item reads X from the set and ``Gr`` and ``Gi`` from the store (offsets 0 and 1) and multiplies
at offsets 5 and 6. Offset 6 reuses X from the capture register and the two gains from the
operand registers, swapped. The tone goes to the reorder unit at offset 11, straight from the
round stage, and the reorder unit registers it. The channel store is busy in every cycle of a
symbol, which is what sets the interval.

Reciprocal
----------

Each bin passes three stages in consecutive 10-cycle slots. Slot s prepares bin s, divides bin
s - 1 and finishes bin s - 2:

1. Prepare: read ``Hs`` from the set at step 0 and write it to the store at step 8 (0 for unused
   bins). Form ``hr^2 + hi^2`` on the shared multipliers at step 5, replace 0 by 1, count leading
   zeros at step 8 and load the normalized divisor at step 9.
2. Divide: a restoring radix-4 divider (three trial subtractions a cycle, the one of three times
   the divisor as a three-input sum) produces 18 quotient bits of ``(2^49 - 1) / divisor`` in 9
   cycles. Its upper 17 bits are the model's 17-step
   quotient, because no multiple of the divisor lies between ``2^48 - 1`` and ``2^48 - 1/2``. At
   step 6 the stage reads its bin's ``Hs`` back from the store for the next slot. An unused
   bin's finish writes 0, so its ``Hs`` is not read.
3. Finish: at step 0 the multipliers take ``Hs`` from the store read and the quotient from the
   divider, which still holds it in that cycle. An ``Hs`` of 0 is taken as ``hr = 1, hi = 0``,
   which is the same case as a zero norm. The unit bench's packet legacy_null, whose L-LTF
   windows are zero at the FFT input, takes this case at every tone, with 31 leading zeros and
   no bits dropped in the rounding. ``hr * q`` (step 0) and ``hi * (-q)`` (step 2, on the
   held operands) are each rounded by ``16 - ((z + 1) >> 1)`` and saturated to 18 bits, and the
   shift is ``24 - E - (z >> 1)``. ``Gr`` is written at step 5 and ``Gi`` at step 7. Unused bins
   write 0.

No bin is kept in registers across the slots apart from its leading-zero count. The store port
is busy in 4 cycles of the slot that finishes a used bin and in 3 cycles of the others.

Shared arithmetic
-----------------

Two 16x18 multipliers with registered operands and products serve every phase. After the products
come a 36-bit sum stage (difference, sum, either product, optionally accumulated), a shift stage
and a round-and-saturate stage: ``rnd(v, s)`` is computed as ``(((v << 1) >>> s) + 1) >>> 1``,
which also covers ``s = 0``. A result leaves 5 cycles after its operands were chosen.

FIT adds three 36-bit accumulators beside the sum stage. The second product accumulates the
imaginary part, and the pair difference ``p - q`` of both parts is formed by copying the sums at
the first difference term and subtracting from then on. The shift stage takes the four sums of a
pair in four consecutive cycles (the imaginary ``p + q`` through a one-cycle hold), because the
next pair's first product arrives in the cycle after the last one. The coefficients are four
tables of 36 entries (sum and difference half, legacy and HT), read through an index that is
registered three times, so that the coefficient arrives with the store word.

Channel store and readback
--------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Written in
     - Contents
   * - 0 to 63
     - RAW
     - ``Hraw``, used bins, 0 elsewhere
   * - 64 to 127
     - RECIP
     - ``Hs``, used bins, 0 elsewhere. During COPY and FIT, words 64 to 79 hold the folded taps.
   * - 128 to 191, 192 to 255
     - RECIP
     - ``{9'b0, f, Gr}`` and ``{9'b0, f, Gi}``, used bins, 0 elsewhere

``estimates_valid`` and ``exponent`` are set when RECIP ends, and ``bist_invalidate`` clears
``estimates_valid``. The readback (``rb_req``, ``rb_addr``) takes the store port in any cycle
that the equalizer does not use. ``rb_valid`` and ``rb_rdata`` come 4 cycles after the read is
issued; ``rb_req`` high in the cycle after ``rb_valid`` starts the next read. The store port
registers and the readback path run on ``clk``, so readback works while the equalizer's clock
is stopped.

Interface to the reorder unit
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Dir
     - Meaning
   * - ``slot_available``
     - in
     - A slot can be reserved.
   * - ``symbol_begin``
     - out
     - Reserves the slot for the next symbol.
   * - ``tone_write``, ``tone_write_index[5:0]``, ``tone_write_data[31:0]``
     - out
     - One tone, ``k`` in two's complement, at most one every 2 cycles. Always accepted. Driven
       from the equalizer's pipeline registers through logic, without a register of its own.
   * - ``symbol_end``, ``symbol_wide``
     - out
     - The symbol is complete. ``symbol_wide`` marks 56 tones.
   * - ``marker_space``
     - in
     - Room for an end marker, counting the one taken in the cycle before (the reorder unit's
       ``marker_free``).
   * - ``packet_end``, ``packet_code[2:0]``, ``packet_ht``
     - out
     - End marker in order after the packet's last symbol.

Timing
------

Figures from the back-end bench (``tests/unit/back/run.py back``, mode ready, packet
``legacy_flat``):

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - RAW
     - 138
   * - FILL
     - 142
   * - INVERSE (including a window transform already running)
     - 448
   * - COPY
     - 24
   * - FIT
     - 144
   * - FORWARD
     - 243
   * - RECIP
     - 661
   * - Whole estimate
     - 1800
   * - One 52-tone symbol
     - 117

The gated state runs on ``gclk``. ``clock_enable`` is high while a phase, a packet or the
pipeline is active, while ``set_valid``, ``packet_start``, ``transform_done``, read data or
``bist_invalidate`` arrive, and during a soft restart. The restart stops every phase and empties
the format queue, and keeps ``estimates_valid``, ``exponent`` and the store. A restart during
RAW or RECIP leaves the words written so far in the store, where in RECIP the ``Hs`` words run
two bins ahead of the reciprocals. A restart between COPY and RECIP
leaves the folded taps in words 64 to 79, so that ``Hs`` reads wrong there until the next
estimate.

Clock gating
------------

Inside the unit, 17 bank gates (``rxfe_clock_gate``, named ``u_gate_<bank>`` with the gated
clock ``<bank>_gclk``) stop the clock of a register bank in the cycles where it would keep its
value or where nothing reads it. The 15 gates of banks in the gated state take ``clk`` with
their bank enable ANDed with ``clock_enable``, so no gate drives another gate and a bank sees
exactly the edges of ``gclk`` that its enable lets through. The store port and readback banks
are on the free-running side and take ``clk`` with their own enable. The input ``test_enable``
opens every gate, and the top ties it to ``scan_en`` as it does for the unit gates.

A class A bank is conditional, and its enable is the OR of every condition under which a register
of the bank is assigned, so every register holds the value it had with the clock running. Where
that OR is the block's only condition, the block has no ``if`` of its own. A class B bank loaded in every
cycle now keeps its value while nothing reads it. The guard column names the valid bit under
which each reader takes the bank, and the enable covers the load before every such read. If you
add a register to a gated bank, or a reader to a class B bank, you must widen the enable to
cover it.

.. list-table::
   :header-rows: 1
   :widths: 13 25 7 27 7 21

   * - Gate
     - Registers
     - Flops
     - Enable (and ``clock_enable``)
     - Class
     - Readers guarded by
   * - ``u_gate_multiply``
     - ``mul_mode``, ``mul_acc``, ``mul_fold``, ``mul_shift``, ``mul_wide``, ``product0``,
       ``product1``, ``mul_sum``, ``mul_sum_im``, ``mul_shifted``, ``mul_result``
     - 224
     - FILL, FIT, RECIP or EQUALIZE, or one of them in the last 5 cycles (``multiply_trail``)
     - B
     - Results are taken in those four phases only
   * - ``u_gate_bin``
     - ``pipe_bin``
     - 72
     - ``issue`` or any of ``pipe_valid[11:1]``
     - B
     - ``pipe_valid[k]`` for ``pipe_bin[k]``, ``tone_write`` for ``tone_write_index``
   * - ``u_gate_fold``
     - ``fold_re``, ``fold_im``
     - 72
     - ``mul_fold[2][1]`` and ``multiply_trail[2]``
     - A
     -
   * - ``u_gate_operand``
     - ``mul_a0``, ``mul_b0``, ``mul_a1``, ``mul_b1``
     - 68
     - ``mul_issue``
     - A
     -
   * - ``u_gate_raw``
     - ``average_re``, ``average_im``, ``raw_word``
     - 64
     - RAW with ``pipe_valid[6]`` or ``pipe_valid[7]``, or COPY with ``pipe_valid[5]``
     - A
     -
   * - ``u_gate_divider``
     - ``remainder``, ``quotient``
     - 50
     - RECIP
     - A
     -
   * - ``u_gate_divisor``
     - ``prepare_zeros``, ``divisor``, ``divide_zeros``, ``finish_zeros``
     - 47
     - RECIP at step 8 or 9
     - A
     -
   * - ``u_gate_coefficient``
     - ``fit_index``, ``fit_coef``
     - 42
     - FIT
     - B
     - ``pipe_valid[4]`` in FIT
   * - ``u_gate_access``
     - ``access_set``, ``access_point``, ``access_wdata``
     - 41
     - ``fft_read`` or ``fft_write``
     - B
     - ``access_req`` (the FFT engine)
   * - ``u_gate_store_port``
     - ``ram_addr``, ``ram_wdata``
     - 40
     - ``store_op`` or ``readback_issue``, without ``clock_enable``
     - B
     - ``ram_req``, and ``ram_we`` for the data (the channel store)
   * - ``u_gate_fit_hold``
     - ``fit_im_hold``
     - 36
     - FIT with ``pipe_valid[7]`` and ``pipe_bin[7][4]``
     - A
     -
   * - ``u_gate_fft_word``
     - ``fft_word``
     - 32
     - ``access_rvalid``
     - A
     -
   * - ``u_gate_store_word``
     - ``store_word``
     - 32
     - Any of ``pipe_valid[6:3]``, or RECIP at step 9
     - B
     - ``mul_issue`` in FILL, ``pipe_valid[4]`` in FIT, ``pipe_valid[4]`` and ``pipe_valid[5]``
       in EQUALIZE, step 0 of a used bin's finish in RECIP
   * - ``u_gate_x_word``
     - ``x_word``
     - 32
     - ``pipe_valid[5]``
     - A
     -
   * - ``u_gate_readback``
     - ``rb_rdata``
     - 32
     - ``readback_flight[3]``, without ``clock_enable``
     - A
     -
   * - ``u_gate_gain``
     - ``gain_re_word``
     - 23
     - ``pipe_valid[4]``
     - A
     -
   * - ``u_gate_real_hold``
     - ``re_hold``
     - 16
     - ``real_hold_load``, the block's former condition
     - A
     -

The multiplier pipeline is a class B bank that keeps the same values as a free-running one.
Outside its four phases the operands hold and every ``*_next`` input is at its default, so the
pipeline reaches a fixed state 5 cycles after the phase ends, and the gate stays open for those 5
cycles. ``fold_enable`` also waits for ``multiply_trail[2]``, because ``mul_fold`` has no reset
and is unknown until the pipeline first runs. Every other enable is built from reset registers,
or from ``pipe_bin`` under its reset valid bit, so no enable is unknown after reset.

The gated banks hold 923 of the unit's flops. The sequencer, ``pipe_valid``, ``access_req``,
``zero_point``, ``multiply_trail`` and the store port control stay on their clocks, because they
change in every cycle of a phase or are smaller than 8 flops. ``peak`` and ``sum_re``/``sum_im``
are cleared in every IDLE cycle, so their class A enable would be open in most cycles of a packet,
and they are not gated.

Each class B bank carries an assertion that its enable was high in the cycle before a guarded
read (``bin_loaded``, ``store_word_loaded``, ``access_loaded``, ``store_port_loaded`` and
``coefficient_loaded``, the last one over the four loads of the coefficient). The unit bench
also holds mutants of the gate enables, one for each way an enable can miss a read: a readback
word taken a cycle early, the store port shut for a readback, the store word shut at the
reciprocal read, the item bins shut before the last stage, the FFT access shut for writes, the
raw bank without its COPY condition, the divisor bank without step 8, and the fold bank one
stage early. Every one of them makes the bench fail.
