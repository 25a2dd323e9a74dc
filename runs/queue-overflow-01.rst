queue-overflow-01: abort markers past the FFT engine's queue
==============================================================

The controller's rule for reading status during packet traffic needs the largest backlog of end
markers that the data path can hold behind a packet's tones. The reorder unit holds 4, and the
rest wait in the FFT engine's queue of 16 entries. The data path sends an abort marker in every
phase-2 cycle in which one is due and no packet is being read, whatever ``hold`` is, so nothing
stops a run of one-sample packets from filling that queue while the equalizer is still busy with
the packet ahead of them. This run looked for the point where the queue overflows.

A copy of the bench ran the first half of ``test=marker_burst`` (a legacy packet cut after a given
number of samples, then one-sample packets one a slot, then a packet cut after 476 samples) with
the packet length and the count of one-sample packets given by plusargs, on the RTL of release
1.5. The RTL's assertion ``queue_space`` in the FFT engine marks a push onto a full queue. The
table gives the outcome: the longest run of end-marker pops 4 cycles apart where the queue held,
and OVF where the assertion fired.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - First packet, samples
     - 11 behind
     - 13 behind
     - 15 behind
     - 17 and 19 behind
   * - 330, 400, 476
     - 12 pops
     - 14 pops
     - OVF
     - OVF
   * - 556, 636
     - 12 pops
     - OVF
     - OVF
     - OVF
   * - 716, 796
     - 12 pops
     - 14 pops
     - OVF
     - OVF

With a packet of 636 samples, twelve one-sample packets are enough: its symbols still wait for
transforms and for the equalizer when the abort markers come, so 13 end markers and 4 windows
fill the queue, and the next push overwrites the entry at the equalizer's head::

    %Error: rxfe_fft.sv:954: Assertion failed in rxfe_tb.dut.u_fft.queue_space: set queue overflow

The bench's model now knows the queue's size (run report-polling-01) and stops in the same cycle,
so the case is reproduced from the repository by ``make probe-queue-overflow``, which runs the new
bench case ``test=queue_overflow`` (not a sign-off run) on the RTL with eleven and with twelve
one-sample packets::

    [    5650] queue_overflow: queue overflow: 11 one-sample packets, engine queue peak 16
    BENCH PASS
    BENCH FAIL: tone timing: the rules do not cover a 17th entry in the FFT engine's queue of 16:
    13 end markers and 4 windows, the last pushed in cycle 4972 (cycle 4972)
    probe-queue-overflow: FAIL (twelve one-sample packets push a 17th queue entry, engine-queue-overflow)

The target fails while the defect stands and is not part of ``make ci`` or ``make signoff``.

Outcome
-------

The defect is in the RTL of every release so far, since the end-marker pacing of release 1.5
does not change how abort markers enter the engine. It is listed in ``signoff/pending`` as
engine-queue-overflow and in the design review as row K5, and the interface chapter (section FFT
engine) states the queue's size and the failing case. The RTL stays as released in 1.5 for release
1.6. A fix needs the data path to hold abort markers in its own count while the queue and the
markers on their way to it, up to six in the 31 cycles to the engine, would pass 16 entries.

Not checked: the cases with ``tone_ready`` stalled, for which the count needed was not measured, and a
bound on the sample side that avoids the overflow.
