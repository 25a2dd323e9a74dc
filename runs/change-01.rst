change-01: the clear-on-read change as a metal-only ECO, and sign-off of the base and the ECO
=============================================================================================

The base layout with spare cells of run spares-01 was rebuilt from main's committed files
(``make gds``, final DEF byte-identical to that run's), and the ECO stage made the change of
``eco/status_clear.patch`` on its final database (``make eco-gds``, 37 s on six cores). Both
layouts then went through the sign-off command whole, each with ``--record``, and through the
project's own checks.

The stage
---------

``make eco-src`` applies the patch to a copy of the sources in ``build/eco/src`` and
``make eco-synth`` synthesizes the patched RTL, the reference of the ECO's equivalence. The
stage (``flow/change.tcl``) reads the routed base, synthesizes the change's cone
(``eco/status_clear_cone.sv``: the decode of the STATUS word's forming cycle, the masks of the
count's operand and the OR into the queue gate's enable) onto the types of spare cells that the
base holds, maps each gate onto the nearest free spare, rewires and routes the touched nets
again in Metal2 to Metal5. The count's register outputs keep their loads on the read multiplexer
and the scan chain, and move only the loads whose cone reaches the count's own next state::

    lost_reports[0] load _69770_/A1 stays: reaches u_cmd.pend_data\[8\]$_DFFE_PP_/D
    lost_reports[0] load _64992_/A1 moves: reaches u_cmd.lost_reports\[0\]$_DFF_PN0_/D
    relief state[1]: 9 loads against a limit of 8, so sg13g2_buf_2 takes 1 cone loads and u_cmd.remaining\[7\]$_DFFE_PN0P_/SCD
    nets rewired 78
    router violations 0, antenna violations 0
    end    u_cmd.lost_reports[2]$_DFF_PN0_/D        setup +2.084 ns, hold +0.407 ns
    end    u_cmd.u_gate_queue.u_cell/GATE           setup +2.080 ns, hold +0.789 ns

Twenty gates form the cone: 8 and2, 4 nor4, 2 nand4, 2 inv, and one each of nor3, nand3, xnor2
and nand2b. Four register outputs that already drive eight loads, the fanout limit, hand one
load to a spare buf_2 each, so 24 of the 1,351 spare gates are in use and 1,327 are left, with
every spare flop and clock gate. In each of the four cases the load that the buffer takes with
the cone's is a scan input, so those shift paths pass one more buffer; ``make check-scan`` on the
ECO's netlist shifts through them.

Sign-off
--------

Both runs ran side by side on the same machine (base on eight cores, ECO on seven)::

    base:  SIGNOFF OPEN rxfe (not signed off): 28 passed; open: mutants; ...
    ECO:   PASS  frozen       9 of 9 items passed, 301 s
           PASS  goals        11 of 11 items passed, 0 s
           FAIL  mutants      1 of 2 items passed, 1177 s
                   fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
           SIGNOFF FAIL rxfe_eco (not signed off): 29 passed; failed: mutants; ...

The ECO's mutant draw over the patched RTL gives the base's survivors (3, 12, 18, 22 and 33) and
16 of 20 in control logic. ``signoff/pending`` now lists it as ``rxfe_eco:mutants:all`` with
the base's reason, which makes that verdict SIGNOFF OPEN. Every other check passed on both,
DRC (0 markers) and LVS included. The ``[frozen]`` table of ``signoff/rxfe_eco.toml`` held the
ports, pins, outline, clock tree and base layers and every layer above Metal5 with 0 changes,
and its goals passed: 0 cells added, removed, resized or moved, 81 nets rerouted (bound 100).

The ``layers`` key of ``[frozen]`` names the layers that must stay as they are, so the ECO's
configuration lists TopVia1, TopMetal1, TopVia2 and TopMetal2, and the base layers item holds
the cells, fill and layers below Metal1. A first configuration that listed Metal1 to Metal5
as the layers that the ECO may change failed each of them with 43 to 62 changes.

.. list-table:: Sign-off figures of the base and the ECO
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base with spares
     - ECO
   * - Setup WNS, func, slow / typical / fast
     - +0.703 / +1.574 / +1.965 ns
     - +0.703 / +1.574 / +1.965 ns
   * - Hold WNS, func, slow / typical / fast
     - +0.355 / +0.234 / +0.129 ns
     - +0.355 / +0.234 / +0.129 ns
   * - Setup WNS, shift, slow
     - +17.011 ns
     - +17.011 ns
   * - Workload power (sign-off), clock part
     - 31.383 mW, 4.347 mW
     - 31.385 mW, 4.349 mW
   * - Listening power (``make listen-power``)
     - 4.312 mW
     - 4.314 mW
   * - Workload with counted SRAM states (``make sram-power``)
     - 31.682 mW
     - 31.684 mW
   * - Clock skew (sign-off), port skew
     - 0.243 ns, 0.104 ns
     - 0.237 ns, 0.104 ns
   * - Wire length, vias
     - 2,305,600 um, 395,844
     - 2,310,229 um, 396,078
   * - Requirement 7 on the routed netlist
     - 50.90 dB
     - 50.90 dB
   * - Mutants, all modules / control
     - 25 of 30 / 16 of 20
     - 25 of 30 / 16 of 20

Project checks
--------------

On the base: ``make unit`` (66 back-end faults caught, front end and control benches pass),
``check-tones-all`` (worst tone -27.4 dB), ``check-spares`` (1,920 spares kept), ``check-scan``
(8 chains), ``check-xstate``, ``check-irr-netlist``, ``check-clock-tree``, ``check-topmetal``,
``listen-power``, ``sram-power``, and the utilization at the start of placement (51.02% with the
spares, target 53.00%) and routed (53.16%). On the ECO, with its netlist, layout, extraction and
the patched RTL: ``check-scan`` (8 chains, through the relief buffers), ``check-xstate`` (72
clock gate enables known after reset on the netlist, the 3 spare gates among them),
``check-irr-netlist`` (50.90 dB), ``check-clock-tree`` (register skew 0.196 ns at the slow
corner), ``check-topmetal``, ``listen-power`` and ``sram-power``. All passed.

Not run
-------

``check-spares`` is not run on the ECO, whose used spares are no longer tied by design; the
``[frozen]`` check holds every cell of the base there. The shift simulation covers the relief
buffers only as ``make check-scan`` does, by one pattern through each chain.
