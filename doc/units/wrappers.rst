SRAM wrappers, clock gate and reset synchronizer
================================================

Every PDK cell that the RTL names sits in one of these wrappers, so that the rest of the design
is plain RTL.

SRAM wrappers
-------------

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Wrapper
     - Macro
     - Instances
   * - ``rxfe_sram_1p512x32``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``u_delay_ram``
   * - ``rxfe_sram_2p256x32``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``u_fft_bank0``, ``u_fft_bank1``
   * - ``rxfe_sram_1p256x32``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``u_chan_ram``, ``u_reorder_ram``

All five are placed at the top level on the free-running clock, so that the BIST controller and
the channel store readback reach them whatever the clock gates do. ``A_DLY`` and ``B_DLY`` are
tied to 1 and every bit mask is all ones.

A request in cycle t is sampled by the macro at the edge that ends cycle t. The macro output is
registered in the wrapper at the next edge, so ``rdata`` holds the word in cycle t + 2 and keeps it
until the next read. The read register has no reset, and it serves the function and the BIST
alike.

The read register is clocked only in the cycle after a read. A flop, ``read_issued``, is set
after every access that reads the macro, functional or BIST, and drives the enable of the clock
gate ``u_gate_rdata`` in front of the 32 read flops. A read is an enabled access with ``we`` or
``bist_we`` low on the single-port macros, and any enabled access of port A on the two-port
macro. The macro output keeps its word until the next read, so ``rdata`` shows the same word
in every cycle as a register that loads at every edge. ``test_enable``, which the top ties to
``scan_en``, opens the gate for scan shift.

On the BIST side ``REN`` and ``WEN`` are driven only with a request: ``A_BIST_REN`` is
``bist_req`` and not ``bist_we``, ``A_BIST_WEN`` is ``bist_req`` and ``bist_we``, and the two-port
wrapper drives port A's and port B's BIST copies with their requests. The macro samples them only
with ``MEN``, but its clock pin draws 0.3 to 0.5 pJ an edge whenever one of them is high, and in
normal operation the BIST side is idle in every cycle (0.38 mW in the workload). The functional
side keeps ``A_REN`` as the inverse of ``A_WEN`` on the single-port macros, and port A's ``REN``
and port B's ``WEN`` tied high on the two-port macro. Driven with the request too, they would save
about 0.19 mW more in the workload, but sign-off's power analysis weights each state of the
macro's clock pin by the product of the pins' separate probabilities. With ``MEN`` and ``REN``
following one request, the product counts the read states far too rarely, and the workload figure
would drop by about 5 mW that the macros never save. A single-port write drives ``REN`` low, so it
does not disturb ``rdata``.

.. list-table:: Functional side
   :header-rows: 1
   :widths: 30 70

   * - Wrapper
     - Ports
   * - single port
     - ``req``, ``we``, ``addr``, ``wdata``, ``rdata``
   * - two port
     - ``a_req``, ``a_addr``, ``a_rdata`` (port A reads), ``b_req``, ``b_addr``, ``b_wdata``
       (port B writes)

.. list-table:: BIST side
   :header-rows: 1
   :widths: 30 70

   * - Wrapper
     - Ports
   * - single port
     - ``bist_en``, ``bist_req``, ``bist_we``, ``bist_addr``, ``bist_wdata``
   * - two port
     - ``bist_en``, ``bist_a_req``, ``bist_a_addr``, ``bist_b_req``, ``bist_b_addr``,
       ``bist_b_wdata``

The two-port macro keeps its ports to one direction in BIST too: port A only reads and port B
only writes.

BIST enable
-----------

The macro's datasheet forbids any access in the cycle before and the cycle after its BIST enable
changes. The wrapper therefore passes ``bist_en`` to the macro through a flop, which makes the
cycle before each change visible as ``bist_en`` differing from the flop. A second flop marks the
cycle after the change. In both cycles the wrapper forces ``MEN`` and ``BIST_MEN`` low on every
port, whatever the requests say. The five wrappers hold equal copies of these two flops. They are
kept, because each copy drives its own macro's BIST enable and the guard beside that macro, and
the five macros lie apart on the floor.

Assertions in each wrapper check that the enables are low around every change, that functional
requests come only while the macro is in functional mode and BIST requests only while it is in
BIST mode, and on the two-port wrapper that the two ports never address the same word in one
cycle. The BIST controller never requests in the two guarded cycles, so the guard is tested apart:
``tests/unit/ctl/tb_mbist.sv`` drives one wrapper of each kind with a write in every cycle while
``bist_en`` rises and falls, and checks that exactly the four words written next to the two
changes are missing from the macro. A fault that leaves the guard out of the two-port wrapper's
port B enable must fail that test.

The same testbench checks the read register. After a read of every wrapper, ``rdata`` must keep
its word for 16 cycles, idle or with writes to other words, and the gated clock of each read
register must stay low after those edges, or pulse at each of them once ``test_enable`` is 1.
The functional reads then run again with ``test_enable`` at 1 and must give the same words. A
read flag without the BIST reads makes the BIST fail, and one without the functional reads fails
the functional check.

Clock gate
----------

``rxfe_clock_gate`` holds one ``sg13g2_slgcp_1``: ``enable`` drives ``GATE``, ``test_enable``
drives ``SCE`` and the top ties it to ``scan_en``, so that every gate is open during scan shift.
The cell latches the enable while the clock is low, so an enable computed in cycle t lets through
the edge that ends cycle t. Three instances at the top cover the estimator, the FFT and the
equalizer. Further instances gate banks of registers inside the units and the read register of
each SRAM wrapper, and each unit's chapter lists its own.

Reset synchronizer
------------------

``rxfe_reset_sync`` has two flops with an asynchronous clear from ``rst_n``. The synchronized
reset is asserted at once and released at the second rising edge after ``rst_n`` rises, so the
ports take their first transfer from the third edge. The two flops must stay out of the scan
chains.

Simulation models
-----------------

The testbenches read the PDK's own Verilog models from
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog`` (the macro file and its
``RM_IHPSG13_1P_core_behavioral_bm_bist.v`` or ``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v``)
with ``FUNCTIONAL`` defined, and ``sg13g2_slgcp_1`` from
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog`` (``sg13g2_stdcell.v`` and
``sg13g2_udp.v``). Both compile and simulate in Verilator 5.046 with ``--timing`` and in the
four-state simulator. Verilator warns that it ignores their ``specify`` blocks (``SPECIFYIGN``),
and the testbench scripts switch that warning off. The BIST testbench also passes in Verilator
with ``FUNCTIONAL`` left undefined. No model is copied into the repository.
