sram-01: SRAM clock-pin states of the workload against sign-off's SRAM power
============================================================================

An SRAM's clock pin draws an energy per edge that depends on the states of its port's ``MEN``,
``WEN`` and ``REN``, and the macro's Liberty gives one internal-power entry for each of the eight
states. Sign-off's power engine weights each entry by the product of the three pins' separate
probabilities, as if they were independent. On the single-port macros ``REN`` is the inverse of
``WEN``, so that product puts edges into states that never occur. This run counts the states
that every SRAM clock pin sees in the workload and prices them with the kit's typical Liberty, to
stand beside sign-off's SRAM figure.

The RTL of commit ``4d2ecb3`` took the bench's workload (``+test=workload +period_ns=8.333``)
in the simulator with the kit's cell and SRAM models. A counter (``tests/power/sram_states.sv``)
is bound to each macro type and counts, at every rising edge of each clock pin (``A``, ``A_BIST``,
and ``B``, ``B_BIST`` on the two-port macro), the state that the edge samples. An edge with an
unknown pin is counted apart, and the check fails on it. ``scripts/sram_power.py`` reads the
eight ``when`` entries of every clock pin from the kit's typical Liberty
(``*_typ_1p20V_25C.lib``) and prices one cycle at the entry's rise plus fall energy, which is how
the power engine prices a clock of two transitions a cycle. The fall energies are 0 in the kit.
The table compared is a copy of the instance table of a sign-off power run on the current layout,
``build/so-power-m3/power/instances.tsv``::

    make sram-power CPUS=7 CHECK_THREADS=1 SRAM_POWER_SIGNOFF=build/so-power-m3/power/instances.tsv

The simulation and the pricing took 2.8 s of wall time on one core (3.9 s in the first run).
``make sram-power-selftest`` took 1.0 s.

Counted states
--------------

Every port saw 45,618 edges, 380.135 us at 8.333 ns, and no edge had an unknown pin. States are
written as ``MEN WEN REN``.

.. list-table::
   :header-rows: 1

   * - SRAM, port
     - Idle edges (state)
     - Reads (101)
     - Writes (110)
     - mW
   * - ``u_delay_ram`` A
     - 31,602 (001)
     - 7,056
     - 6,960
     - 1.470
   * - ``u_fft_bank0`` A
     - 25,482 (001)
     - 20,136
     - 0
     - 1.398
   * - ``u_fft_bank0`` B
     - 24,786 (010)
     - 0
     - 20,832
     - 1.866
   * - ``u_fft_bank1`` A
     - 25,314 (001)
     - 20,304
     - 0
     - 1.409
   * - ``u_fft_bank1`` B
     - 24,786 (010)
     - 0
     - 20,832
     - 1.866
   * - ``u_chan_ram`` A
     - 34,202 (001)
     - 9,784
     - 1,632
     - 0.840
   * - ``u_reorder_ram`` A
     - 37,962 (001)
     - 3,828
     - 3,828
     - 0.629

Every BIST port stayed in state 000 for all 45,618 edges, which the kit prices at 0 pJ.

Comparison with sign-off
------------------------

The check's own lines::

    sram-power: SRAM (mW)                  counted  sign-off          difference  pins independent
    sram-power: u_chan_ram.u_macro           0.840     0.804      -0.036 (-4.3%)             0.795
    sram-power: u_delay_ram.u_macro          1.470     1.282     -0.188 (-12.8%)             1.250
    sram-power: u_fft_bank0.u_macro          3.264     3.360      +0.097 (+3.0%)             3.264
    sram-power: u_fft_bank1.u_macro          3.275     3.374      +0.099 (+3.0%)             3.275
    sram-power: u_reorder_ram.u_macro        0.629     0.554     -0.075 (-11.9%)             0.537
    sram-power: total                        9.478     9.375      -0.103 (-1.1%)             9.122
    sram-power: workload 31.340 mW in build/so-power-m3/power/instances.tsv, 31.639 mW with each SRAM at the larger of its two figures (+0.298 mW)
    sram-power: PASS (31.639 mW with the counted SRAM states, aim at most 36 mW)

The verdict holds the workload to the aim of 36.0 mW with each SRAM taken at the larger of its
two figures, so that an SRAM that sign-off prices below its counted states cannot carry the
workload under the aim. It judges the project's figure, not sign-off's check, and the table of
differences beside it is for reading.

The counted figure is the clock pins alone. Sign-off's figure is the whole macro: every pin's
internal power, the switching of the read data nets and leakage. The last column prices the same
edges with the three pins taken as independent, which is the engine's weighting of the clock
pins, so sign-off's figure minus that column is the part that the count leaves out (0.009 to
0.099 mW a macro, 0.253 mW in all).

On the two-port macros ``WEN`` and ``REN`` are constants, the product is exact, and sign-off lies
3.0% above the count with the data pins' power. On the single-port macros the product spreads the
edges over states with ``WEN`` equal to ``REN``, which never occur, and prices the delay line's
clock pin at 1.250 mW against 1.470 mW counted, and the reorder buffer's at 0.537 against 0.629.
Sign-off therefore under-prices the clock pins by 0.356 mW in all (3.8% of the count), and the
FFT banks' data pins fill most of that in the total, which passes at -1.1%.

Release 1.1
-----------

A worktree of commit ``b6337a9`` gave the RTL of release 1.1. The bench and the workload case are
the same files in both commits, and the same counter and command ran with ``SRAM_POWER_RTL``
naming that RTL. The functional ports saw the same states, except 9,844 channel store reads where
the current RTL has 9,784. Release 1.1 drives the BIST side's ``WEN`` and ``REN`` from
``bist_we`` on the single-port macros and ties them on the two-port macro, so its idle BIST ports
sit in priced states, 010 on the single-port macros and port B, and 001 on port A of the two-port
macro. That run took 3.1 s.

.. list-table:: Counted (mW)
   :header-rows: 1

   * - SRAM
     - Release 1.1
     - Current RTL
     - Sign-off on release 1.1 (run power-01)
   * - ``u_delay_ram``
     - 1.535
     - 1.470
     - 1.347
   * - ``u_fft_bank0``
     - 3.360
     - 3.264
     - 3.472 and 3.481 (the two banks)
   * - ``u_fft_bank1``
     - 3.372
     - 3.275
     -
   * - ``u_chan_ram``
     - 0.905
     - 0.840
     - 0.872
   * - ``u_reorder_ram``
     - 0.689
     - 0.629
     - 0.628
   * - Total
     - 9.861
     - 9.478
     - 9.800

The BIST side's idle edges took 0.383 mW in release 1.1, the figure that the SRAM wrappers
chapter gives. Sign-off's 9.800 mW for release 1.1 lies 0.6% below its count of 9.861 mW. The
verdict that the check printed for that run compared release 1.1's count with the current
layout's table and means nothing.

Not checked
-----------

Per macro, sign-off lies 12.8% below the count on the delay line and 11.9% on the reorder
buffer, and the verdict adds those differences to the workload. The count covers the clock pins
alone, so sign-off's figure is compared with a smaller quantity than its
own, and the data pins' power of the FFT banks hides most of the clock pins' under-pricing in the
total.

The count is taken on the RTL, not on the routed netlist, and averaged over all 45,618 edges of
the run. Whether sign-off's activity covers exactly the same cycles of its own simulation was not
checked. The table compared is a copy without the rest of its sign-off run, and no whole
``make signoff`` was run, so the check has not been seen to read
``build/signoff/rxfe/power/instances.tsv`` from a whole run. Release 1.1's count was compared with
the per-macro figures of run power-01, not with an instance table, and power-01 does not name
which FFT bank took which figure.
