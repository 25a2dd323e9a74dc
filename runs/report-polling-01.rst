report-polling-01: STATUS read through the largest backlog of end markers
==========================================================================

The interface chapter now gives a rule for reading status during packet traffic (section Reading
status during packet traffic): ``sts_ready`` held at 1, responses of one or two words, and 68
cycles from the transfer of a response's ``sts_last`` to the next command header. It derives the
limit through the largest backlog of end markers, 4 held in the reorder unit and 16 in the FFT
engine's queue, and states that the queue's 17th entry is outside the rules (section FFT engine).
This run adds ``test=report_polling`` to the base bench and carries it in ``test=lost_reports`` of
the patched bench, whose twelve runs are the sign-off limit.

The timing model
----------------

The model now stops a run at a 17th entry in the engine's queue, counting every entry that the
equalizer had not taken before the push's cycle, as the chapter says. With a legacy packet of
636 samples, eleven one-sample packets leave a peak of 16 entries and twelve stop the run, in the
cycle in which the RTL's own assertion fires::

    BENCH FAIL: tone timing: the rules do not cover a 17th entry in the FFT engine's queue of 16:
    13 end markers and 4 windows, the last pushed in cycle 4972 (cycle 4972)
    %Error: rxfe_fft.sv:954: Assertion failed in rxfe_tb.dut.u_fft.queue_space: set queue overflow

A first version of the new run pushed the first marker behind the backlog in p0 + 1, the cycle of
the equalizer's first take from the full queue. The RTL's assertion fired there, in cycle 6058,
while that version of the model still let the take make room. With the model as it is now, a bench
copy that pushes in p0 + 1 stops in cycle 6058 on a 17th entry, in the cycle of the assertion.

The model kept its packets in a ring of 16 entries. With 19 one-sample packets started behind a
packet still in the data path, the ring reused that packet's entry, the model's read of it stopped
at d = 464, and the run failed on a report that the model no longer predicted. The ring now holds
64 packets, and the model stops a run that would reuse an entry still in use. No existing run came
near either bound: all eleven print the same ``TIMING`` line as before.

The run
-------

The backlog is built by holding ``tone_ready`` low on the last symbol of a legacy packet cut after
778 samples, which runs 62 samples past its fifth window so that the equalizer is idle when its
end marker comes. The first tone of that symbol is held until the end marker and the abort
markers of 19 one-sample packets behind it wait, 4 in the reorder unit and 16 in the engine's
queue, and the last tone is then held until a planned cycle, two cycles before the first pop p0.
The one-sample packets resume one a slot so that the first new marker is pushed in p0 + 2, the
earliest cycle that is not a 17th entry. The run checks the split of 4 and 16 and the cycle of the
first pop. The packet's stall count reaches 177 cycles, far inside the allowance.

A controller reads STATUS with one-register READs and ``sts_ready`` at 1. The model forms each
STATUS word's ``lost_reports`` from the losses before the cycle in which the word is written to
the status register, and every word must carry that count. A report that the model loses is taken
off the report check, so a report that arrives in its place fails the run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Reports lost (rules and port)
     - STATUS words
   * - Backlog of 20, READ 68 cycles after each response, first header in p0 - 79, then 64
       one-sample packets and a packet cut after 476 samples
     - none
     - 75 READs, all 0
   * - Row M2 of the design review, READ at 68 cycles, first header 79 cycles before the first pop
     - none
     - all 0
   * - Backlog of 20, READ at 67 cycles, first header in p0 - 79
     - report 59 of the burst, arriving in p0 + 235
     - 1 from the next word on (base), one word of 1 (ECO)
   * - Row M2, a READ always waiting at ``cmd_ready`` from 79 cycles before the first pop
     - reports 9, 11 and 13, in p0 + 33, p0 + 41 and p0 + 49
     - rising from 1 to 4 (base), three words of 1 (ECO)
   * - Row M2, each header transferred with the previous response's ``sts_last``
     - report 12, in p0 + 45
     - rising from 4 to 5 (base), one word of 1 (ECO)

Every word of every case appeared on the status port in the cycle that the model gave, and every
STATUS word carried the model's count. In the patched bench every STATUS word clears the count,
and each case's STATUS words add up to its losses (1, 3 and 1).

Sweeps
------

Bench copies swept the first header over 331 cycles, from p0 - 90 to p0 + 240, and the first new
marker's push from p0 + 2 to p0 + 7, with losses allowed:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Gap
     - Alignments that lose a report
   * - 68
     - none of 1,986
   * - 65 to 67
     - with the push in p0 + 2, two each, the first header in p0 - 79 and p0 - 3 at 67 (report
       59); with the push in p0 + 3, none
   * - 64
     - with the push in p0 + 2, p0 - 76 and p0 - 3 (report 59); none with a later push
   * - 63
     - 14 to 32 of 331 for each push, reports 56 to 59, report 56 with the first header in
       p0 - 77

Without commands, the push in p0 + 2 keeps the port full for 58 reports, whose headers appear 4
cycles apart from p0 + 5, and the 59th comes 6 cycles later. A push in p0 + 3 or p0 + 4 gives 57,
in p0 + 5 or p0 + 6 56, and in p0 + 7 55. In 442 passes at 68 cycles with the push in p0 + 2
or p0 + 3, every READ's header appeared 7 to 11 cycles after its own header was transferred
(2,856 READs).

Row M2 at 68 cycles lost nothing at any of 331 alignments. With a READ always waiting it lost
three reports at every one of 121 starts, reports 8, 10 and 12 or 9, 11 and 13. With each header
sent with the previous ``sts_last`` it lost one at every start, report 11, 12 or 13. The interface
chapter says that row M2 loses one report when a READ always waits, and the design review's row
M2 names the eighth.

Checks seen failing
-------------------

With ``+model_keeps_reports`` the model queues a report that finds four queued. The run then fails
at the first word after the loss at 67 cycles::

    BENCH FAIL: status timing: a report header predicted on the status port in cycle 26244, not
    there, after the rules held back an end marker in cycle 6058 for want of room in the reorder
    unit (test report_polling, cycle 26254)
      then: status timing: word 90010300 on the status port in cycle 26245, not predicted, ...

The base bench on the patched command handler fails on the second STATUS word after that loss,
and the patched bench on the base handler on its first STATUS word, which still holds the losses
of an earlier check::

    BENCH FAIL: one cycle past the limit, READ 7: STATUS 00020005 carries lost_reports 0, the rules give 1
    BENCH FAIL: at the limit, READ 1: STATUS 00020204 carries lost_reports 2, the rules give 0

A bench copy that ran the first case at 67 cycles failed on the lost report (``report queue: the
rules lose a packet report arriving in cycle 6291, which the report check expects``). A first
version that held only the last tone found the markers collected before that tone was offered,
and failed the backlog check, since the last tone was not yet held.

Bench times
-----------

The sign-off command's bench check, four runs side by side, on a loaded machine:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Bench
     - Runs
     - CPU time
     - New cases
   * - RTL (``signoff/rxfe.toml``)
     - 12
     - 17.4 s
     - ``test=report_polling`` 0.48 s, 43,202 cycles
   * - Patched RTL (``signoff/rxfe_eco.toml``)
     - 12
     - 21.1 s
     - ``test=lost_reports`` 2.03 s, 193,474 cycles (150,513 before)

Both benches passed, 15 of 15 items each, 38.5 s together. Two earlier checks of the same day gave
37.3 s and 39.0 s together, with ``test=report_polling`` at 0.59 s and ``test=lost_reports`` at
1.28 to 2.17 s, and the last sign-off logs before the change, on the same machine, 17.1 s and
20.8 s, 37.9 s together. The load of the machine moves these figures by more than the new cases
add. Alone on one core ``test=report_polling`` takes 0.31 to 0.34 s and ``test=marker_burst``
0.19 s.

Not checked
-----------

The sweeps ran in bench copies, not in sign-off. Longer responses and their gaps in the chapter's
table (28, 104 and 212 to 228 cycles) were not run, nor header-only responses. Backlogs formed
behind an estimate were not built. That a new marker can be popped 4 cycles after its push was
not measured on its own. The netlists were not simulated with the new run. The 40 s of bench
time are met by each bench. Under today's load the two together stay below 40 s by only 1.0 to
2.7 s.
