mutants-04: survivors of the mutant check on the gated RTL
==========================================================

The power work gated about 69 register banks by their load enables (rows P1 to P8 of the design
review). The draw of the ``mutants`` check follows the text of each expression, so it moved with
those edits. This run takes the draw of the whole sign-off run of commit ``d4333a3``, runs every
survivor again in the check's own build of the bench, finds for each one whether any input can
show it at a port, and adds unit tests where a unit's ports can.

The draw
--------

The whole sign-off run of commit ``d4333a3`` reported::

    FAIL  mutants      1 of 2 items passed, 1002 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent); see .../mutants/mutants.csv

===================================  ============  ============  ===============================
Run                                  All           Control       Survivors
===================================  ============  ============  ===============================
area-02 (RTL before the power work)  27 of 30      16 of 20      3, 11, 23, 98, 102, 103, 105
``d4333a3`` (this draw)              25 of 30      16 of 20      3, 12, 18, 22, 33, 98, 102,
                                                                 103, 105
===================================  ============  ============  ===============================

The draw over all modules is one below its bar of 26, so the check fails. Control logic passes
its bar of 14. Mutants 11, 14, 17 and 29 (all) and 106 and 108 (control) were proved equivalent
and replaced. Mutant 29 is the equalizer's bit 3 of ``item``, which was a survivor in run
mutants-02. Each proof runs under a CPU limit of 20 s, and every survivor's proof log is empty,
so none of their proofs finished.

Seven survivors are mutations that survived run area-02, at moved lines. Two are new: mutant 18
in the equalizer's fill and mutant 33 in the FFT's transform control.

Survivors run again
-------------------

The check's bench binary (``mutants/bench0/obj/bench``) was copied into this run's build folder
and run from the repository root with the options of the check's two passes, for all ten runs
of the design description, with ``+signoff_mutant=N`` and with 150, which selects no mutant.
With no mutant, every log equals the check's own log of the same run. Each mutant's log was
compared with the unmutated one line for line, without the simulator's wall-time lines.

The same netlist files were also built again with a trace bound into ``rxfe`` that writes every
output port at each falling edge of ``clk``, and the ten runs of the second pass were repeated
with each survivor. The trace was seen to differ on mutant 7 (caught), in ``test=backtoback``
only, the run that fails on it.

==========  ==============================  ==============  ========  ============
Mutant      Place                           Runs            Logs      Port traces
==========  ==============================  ==============  ========  ============
3, all      ``rxfe_cmd.sv:518``             20 of 20 pass   equal     equal
12, all     ``rxfe_sram_2p256x32.sv:49``    20 of 20 pass   equal     equal
18, all     ``rxfe_equalizer.sv:1126``      20 of 20 pass   equal     equal
22, all     ``rxfe_fft.sv:307``             20 of 20 pass   equal     equal
33, all     ``rxfe_fft.sv:503``             20 of 20 pass   equal     equal
98, ctrl    ``rxfe_fft.sv:879``             20 of 20 pass   equal     equal
102, ctrl   ``rxfe_iq_filter.sv:602``       20 of 20 pass   equal     equal
103, ctrl   ``rxfe_preamble.sv:717``        20 of 20 pass   equal     equal
105, ctrl   ``rxfe_equalizer.sv:656``       20 of 20 pass   equal     equal
==========  ==============================  ==============  ========  ============

No survivor changes any output in any cycle of the ten runs.

A probe build of the RTL bench (not committed) with ``--assert`` bound checkers into the FFT and
the equalizer. All ten runs passed with the RTL's assertions on, ``ready_by_tail`` among them.

===============================================================  ===========
Probe, over the ten runs                                          Count
===============================================================  ===========
Transform requests started                                        125
Started with an input write to another set in flight              0
First samples at the FFT                                          61
First samples where only ``iw_first`` keeps ``busy`` high         0
Ends of the channel fit                                           68
Ends of the fit with ``transform_set`` unequal to ``work_set``    0
Estimates finished with a set already waiting in the queue        64 of 64
===============================================================  ===========

Reasons
-------

**3** (``rxfe_cmd``, bit 6 of the second arriving report entry stuck at 0). The entry holds a
packet report only when a BIST report arrives in the same cycle. The BIST is accepted only with
no packet open and every data-path unit idle, the reorder unit's reports included, it refuses
every ``smp_start`` while it runs, and it raises its report in the cycle in which it returns to
idle. No packet report can arrive with it, so no port of the block shows the mutant. Coverage of
this run still never reaches the inner ``take_packet`` branch at line 520. The command handler's
unit bench can drive both reports at once, and now does (below).

**12** (FFT bank 0, the guard left out of the port B enable). The FFT's ``busy`` now includes
every write in its pipeline, and port B's request is registered from stage 6, so a write reaches
the port at most one cycle after ``busy`` falls. The BIST is accepted only with the FFT idle, and
the guard covers the first and second cycles after acceptance, so no FFT write meets it. After
BIST_EN falls, packets are refused for three more cycles. Even a write in a guarded cycle would
land before the macro's BIST mode and be overwritten by the march's first element, which writes
every word before it reads one. No port of the block shows it. The guard protects the macro's
timing around BIST_EN, which the kit's simulation model does not check. The BIST unit bench
catches it at the wrapper.

**18** (equalizer, bit 7 of ``slope_re`` stuck at 1 where the DC item takes its second product).
In that cycle the slope is W^4, or -W^28 when the next DC item overlaps, and both have the real
part 60547, whose bit 7 is 1. The mutant is therefore equivalent in every cycle. The proof did not
finish in its time limit. No test can catch it.

**22** (FFT, ``to_start`` not reset). Its three readers (the window start, the count and the
hold request) are gated by ``in_packet``, which resets to 0 and is set only together with
``to_start`` by the first sample of a packet. No port shows it.

**33** (FFT, an input write to any set holds an equalizer transform). A port can show this one.
The original holds a requested transform only while a write to its own set is in flight. The
mutant also holds it for one cycle when an input write to another set is in flight in the cycle
in which it would start. The transform then ends a cycle later, and so does the channel estimate.
Since a set is always waiting when the estimate ends, the equalizer starts the packet's first
symbol later and every tone of the packet leaves one cycle later.

In the bench this never happens. The estimate starts a fixed number of cycles after the window
transform of the L-LTF, which starts with an input write, so every request falls in the same
phase of the sample slot, and that phase holds no input write. A stall at the tone port that
delays the previous packet's last symbols can move the phase. The back-end unit bench does this
in mode burst, and with the mutation made by hand in the RTL its packet 6 was estimated one cycle
later::

    tb_back: packet 6 (legacy): ... legacy estimate +3129, ... first tone +3254, ... last tone +6168 cycles   (RTL)
    tb_back: packet 6 (legacy): ... legacy estimate +3130, ... first tone +3255, ... last tone +6169 cycles   (mutant)

Both runs pass, since that bench, like the top-level bench, compares tones by order and value.
``test=reset`` with seeds 1 to 20 in the check's build showed no difference at the ports. The
FFT unit bench now checks every cycle in which a request waits (below).

**98** (FFT, ``iw_first`` left out of ``busy``). The edge that sets ``iw_first`` also raises
``packets_open``, or keeps it at 1 or more when a packet retires in the same cycle, and sets
``in_packet`` or ``end_pending``. Each of those keeps ``busy`` high. The probe found no first
sample held only by ``iw_first``. No port shows it.

**102** (filter, ``out_valid`` not cleared by the soft restart). The restart lasts 8 cycles and
stops the multiplier pipeline at its first edge, so at most one stray ``out_valid`` follows, in
its second cycle. Every register of the derotator that ``in_valid`` loads either gives the
restart priority or is overwritten by the next load before it is read. No port of the block
shows it. The filter's unit bench now catches it at the filter's ports.

**103** (estimator, ``est_done`` set instead of cleared at restart and at a packet's start). The
reason of run area-02 holds, and the estimator's RTL has not changed since. The stray pulse marks
the new packet as estimated from its first sample. The packet joins the data path in the write
phase of its 330th sample, and its real ``est_done`` reaches the delay line in the read phase of
the same slot, so it is read from the same slot in both designs. This needs the estimates ready
59 cycles after sample 319, against 60 cycles to sample 329 at the earliest, and
``ready_by_tail`` held in all ten runs of the probe build. This is an argument from the RTL, not
a proof. The estimator's unit bench already catches the mutation, since it requires every
``est_done`` exactly two cycles after sample 329.

**105** (equalizer, ``transform_set`` not loaded at the end of the fit). It holds ``work_set``
from the end of the fill, and ``work_set`` changes only in the idle phase, which the estimate does
not pass between the fill and the fit. The probe found them equal at all 68 ends of the fit. No
port shows it.

Tests added
-----------

The unit benches do not count in the ``mutants`` check, which runs benches of the top only, so
none of these changes the figures above. Each test is held to a fault in its runner that makes
the same mutation in the RTL text and must be caught.

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Bench
     - Test and fault
     - Mutant
   * - FFT (``tb_fft``)
     - Every cycle in which a requested transform waits must be followed within 8 cycles by a
       write to its set at a bank port, before its own butterflies write it. Fault:
       ``request_blocked = iw_valid``
     - 33
   * - Command handler (``tb_cmd``)
     - A BIST report with a packet report of symbol count FFFF, and one of 0000 with BIST_BUSY.
       Fault: bit 6 of the second arriving entry cleared
     - 3
   * - BIST (``tb_mbist``)
     - The existing guard test. Fault: the guard left out of bank 0's port B enable
     - 12
   * - Filter (``tb_iq_filter``)
     - No output after the first edge of a restart, and restarts at 12 offsets after a burst of
       samples. Fault: ``out_valid`` loaded during the restart
     - 102
   * - Estimator (``tb_preamble``)
     - The existing release timing check. Fault: ``est_done`` set at restart and at a start
     - 103

The command handler's report test ran with the reports turned off. The register test before it
leaves CONTROL at 4, so none of its strobes reached the status port, and none of its pairs was
compared. The test now turns the reports on first. The control runner had no fault list, and the
front-end runner none either, so both now take one.

The faults were seen caught::

    fault transform request held by any input write: caught
    == fault 1 (rxfe_cmd.sv: ...): caught by tb_cmd, 21244000 ERROR unexpected report 90010100 0000ffbf
    == fault 2 (rxfe_sram_2p256x32.sv: ...): caught by tb_mbist, ... Assertion failed in tb_mbist.u_guard_bank.men_quiet_around_bist_en
    fault stray output in a soft restart: caught
    fault estimates released at every start: caught

The FFT check caught the mutation in all five modes when tried by hand, and the filter check
caught it at two of the 12 offsets. With the RTL unchanged, every runner passes::

    tests/unit/back/run.py      50 passed, 0 failed
    tests/unit/front/run.py     22 passed, 0 failed
    tests/unit/ctl/run.sh       tb_cmd pass, tb_mbist pass, 2 faults caught

Not checked
-----------

The reasons of mutants 3, 12, 22 and 102 are arguments from the RTL, those of 98 and 105
arguments with a probe, that of 103 an argument with an assertion, and that of 18 a reading of
two constants. None is a proof. The probes and the port trace are not part of the project and
were not committed, and the probe counts were not tried on a bad input. Mutant 33 was shown at
the back-end bench's tone port, not at the block's ports: no top-level run was made with a tone
stall that moves the estimate's phase, and the top-level bench and its runs are locked. The
sign-off check still fails the draw over all modules at 25 of 30, since only a bench of the top
can count there. The unit benches are run by hand, and ``make ci`` does not run them. The draws
with ``--seed 2`` and ``--seed 3`` were not repeated, and no mutant was tried on a netlist.
