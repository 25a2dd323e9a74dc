port-faults-01: three faults at the ports mended, both layouts built again
==========================================================================

Tests at the ports of release 1.8 found three faults, each against the interface chapter or the
802.11 formats that the block claims. In auto format a legacy packet at 12 Mb/s or more was taken
as HT-mixed about half the time, and its data was lost (run format-01 gives the threshold). A
``bist_start`` edge was accepted while an abort marker was still on its way to the FFT engine. A
``bist_start`` level held at 1 through ``rst_n`` started a BIST in cycle 0. This run mends the
three in the RTL, adds a test of each to the bench, and builds both layouts again with the flow
of release 1.5.

Causes and changes
------------------

The format test compared the imaginary sum of the symbol after L-SIG with the real sum, which
for QPSK and QAM data have the same distribution. The equalizer now takes the packet as HT-mixed
when the imaginary sum exceeds twice the real sum (``rxfe_equalizer.sv``, and the model and both
chapters with it).

``rxfe.sv`` accepts an edge only with ``idle``, formed from ``packet_open`` and the units' busy
flags, and two registers on an abort marker's path were in none of them: the delay line's output
register ``dp_end`` and the derotator's ``out_end``. A real packet's end marker is also counted
by the FFT engine's open packets, so only abort markers showed it, in the phase-2 cycle r + 3 and
in r + 31. The busy flags now cover every register that holds a marker, a sample or a strobe on
its way out of the unit: the delay line's ``est_start``, ``est_valid``, lag strobes, ``dp_valid``
and ``dp_end``, the estimator's release (``release_now``, ``est_done``) and the derotator's output
register. The estimator's clock enable already held both of its new terms.

``rxfe_mbist.sv`` reset the pin's capture flop and the flop behind it to 0, so a level at 1 when
the reset ended made an edge in the first cycle. The capture flop now has no reset and samples
the pin during reset too, and the flop behind it resets to 1. A level held through the reset is no
edge, and an edge with the pin at 0 in cycle -1 is accepted in cycle 0.

Every other register between the sample port and the tone port was read for the same fault: for
each one that can hold a marker, a sample, a strobe or pending work, whether ``idle`` is 0 in
every cycle in which it holds one. None was found uncovered. A simulation monitor written for the
reading, outside the repository, checked in every cycle that ``idle`` stays 1 until a start
sample is accepted and that no marker is popped and no tone offered meanwhile. It failed at the
first lone abort marker with the two old terms taken out, and passed about 138 million cycles of
mixed traffic, BIST edges, RESTART, READ_STORE and a storm of starts with the tone port held
(abort counts at 1023, 91,984 lost starts), with 1,331 BIST edges accepted. Taking out one busy
term at a time, 17 of the 71 terms made it fail. One register was found outside every busy flag,
the estimator's ``term_sum``, which can stay at 1 with the clock off after a failed training
test and then writes an unchanged sum once. Every seed run writes that sum again before it is
read, so it is not a packet item.

Tests
-----

Each new test was written from the interface chapter and fails on release 1.8's RTL (the RTL of
commit ``f283b16`` with the same bench):

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - New check
     - On release 1.8's RTL
   * - ``test=ht``
     - The case ``format_auto`` in the reset configuration: ten legacy packets of six data
       symbols in BPSK to 64-QAM, then four HT-mixed and two legacy packets with requirement 7's
       imbalance and offset at 30 dB SNR. Every report's format and symbol count and every
       symbol's width against the kind sent (``formats.hex``).
     - ``a report header predicted on the status port in cycle 6793, not there`` (packet 0,
       QPSK, taken as HT-mixed; 4 of the 16 are)
   * - ``test=bist``
     - In each slot phase, a start sample alone in s and an edge in every cycle from s + 1 to the
       pop of its abort marker (s + 89 to s + 94): 549 edges refused, 6 accepted at the pop
     - ``bist_done is 0 in cycle 122322, predicted 1`` (the edge in s + 58 accepted)
   * - ``test=reset``
     - ``bist_start`` at 1 from power-up through ``rst_n``, and through a second ``rst_n`` after
       a BIST, each with a packet from cycle 5; edges in cycles 0 and 1 after a reset accepted
     - ``word 90010400 on the status port in cycle 11, not predicted``

The twelve runs take 14.1 s, against 12.0 s before. With vectors written by release 1.8's rule,
the new kind check of ``test=ht`` fails on its own (``format_auto packet 0 symbol 3 starts at
tone -28, but the packet was sent as legacy``). The case writer refuses vectors in which the
model's decision differs from the kind sent.

Layouts
-------

``make gds`` and ``make eco-gds`` built both layouts from the new RTL with no change to the flow,
and no report called for one. The metal-only ECO placed its 20 gates and 3 relief buffers on
spares and rewired 74 nets, with no cell added, removed, resized or moved (``frozen`` 9 of 9).
The figures are sign-off's, from the clean rebuild of run release-1.9, which gave the same final
DEFs as this run's build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8 (run marker-hold-01)
     - Release 1.9
   * - Setup, func, slow / typical / fast (ns)
     - +0.797 / +1.635 / +1.988
     - +0.535 / +1.761 / +2.078
   * - Hold, func, slow / typical / fast (ns)
     - +0.331 / +0.191 / +0.110
     - +0.368 / +0.228 / +0.119
   * - Setup, scan shift, slow (ns)
     - +18.039
     - +17.516
   * - IR drop, worst rail
     - 0.078%
     - 0.083%
   * - Utilization at the start of placement, with spares
     - 51.01%
     - 50.82%
   * - Cells placed / synthesized (base)
     - 53,844 / 45,843
     - 53,727 / 45,597
   * - Spares
     - 47 clusters, 1,413 gates, 65 flops, 3 clock gates
     - 45 clusters, 1,343 gates, 61 flops, 3 clock gates
   * - ECO: spares used, nets rewired
     - 21, 71
     - 23, 74
   * - Workload / listening power, typical (ECO, mW)
     - 31.476 / 4.311
     - 31.441 / 4.273
   * - Image rejection, routed netlist
     - 50.90 dB
     - 52.04 dB (new vectors, run format-01)

The worst setup path at the slow corner now runs from the estimator's ``seed_state`` through the
estimator's busy, ``idle`` and the BIST acceptance into the delay line's sample acceptance and its
``close_request``, at +0.535 ns, because ``release_now`` joined the estimator's busy. The target
is met with that margin, so the path was left as it is. The worst hold path is still the reset
synchronizer's second stage. DRC and LVS are clean on both layouts.

Not checked
-----------

The idle reading is an argument from the RTL and a simulation, not a proof. The command handler's
internals were not read for it, nor edges that the RTL refuses although the rule would accept
them. The mutant draws of both configurations left ``lag16_valid`` out of the delay line's busy
as a surviving control mutant (101), which no run at the top can show because another term
covers it in every cycle; the unit bench's check of the busy flags is the test for it.
