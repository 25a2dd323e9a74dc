status-clear-01: the clear-on-read checks of the patched bench
==============================================================

The ECO of release 1.3 makes ``STATUS.lost_reports`` clear when a READ returns STATUS. Its patch
(``eco/status_clear.patch``) adds two runs to the bench, written from the patched interface
chapter (section Reading STATUS). This run records them on the patched RTL, on the base command
handler and on four faulty versions of the patched handler.

The new runs
------------

Both runs start with one unjudged round of losses and a read, so that a count that never clears
shows in every later check. Losses are made behind a stalled ``sts_ready`` from BIST_BUSY, BIST
and ABORTED reports, and counted as the reports raised less those that arrive.

=========================  ================================================================
Run                        Checks
=========================  ================================================================
``test=lost_reports``      read, burst (0x00 count 9), bad_address (0x01 count 10), far (0xFFFF
                           count 5), write (0x01 count 3), bad_count, restart, bist,
                           reports_off, saturation (300 losses), store (READ_STORE 0 count 8),
                           reset
``test=lost_edges``        edge_register and edge_header (a loss at every edge from 5 before to
                           5 after the forming edge, with a register word or the header ahead),
                           pair (a BIST and a BIST_BUSY report lost at one edge), held (6 losses
                           while the STATUS word waits), reset_held
=========================  ================================================================

The patched bench on the patched RTL, ``signoff run --only design,bench`` with the patched design
description: design 14 of 14, bench 15 of 15, every one of the 12 runs ending in ``BENCH PASS``.
The two new runs simulate 115,795 and 268,173 cycles in 0.61 and 1.37 s of wall time, and the
12 runs together 8.97 s.

The forming edge and the BIST_BUSY edge agree with the chapter: a probe whose ``smp_start`` is
sampled at edge S is lost at S+2, and the switch from the returned word to the next read falls at
offset 0 in both sweeps.

Existing checks
---------------

No existing check was altered. The only existing check that reads ``lost_reports`` is the end of
``test=bist``, which reads it once, after STATUS reads made while nothing had been lost, so it
sees the same count with and without the clear.

Each check against faulty handlers
----------------------------------

Each check was run on its own (``+check=NAME``) with the command handler replaced:

- unpatched: the base handler, whose count never clears;
- drop_meeting_loss: a report lost at the forming edge is dropped;
- clear_any_word: any data word of a READ clears the count;
- enable_missing: the count's clock gate is not opened by the read;
- clear_at_header: the count clears when the READ's header is formed.

===========================================  =========  ========  =========  ========  ========
Check                                        unpatched  drop      any word   enable    header
===========================================  =========  ========  =========  ========  ========
read                                         FAIL       pass      pass       FAIL      FAIL
burst, bad_address, far                      FAIL       pass      FAIL       FAIL      FAIL
write, bad_count, restart, bist,             FAIL       pass      pass       FAIL      FAIL
reports_off, saturation, store, reset
edge_register, edge_header, pair             FAIL       FAIL      pass       FAIL      FAIL
held, reset_held                             FAIL       pass      pass       FAIL      FAIL
===========================================  =========  ========  =========  ========  ========

Every new check fails on the unpatched handler, for example::

    BENCH FAIL: read after losses: STATUS.lost_reports 5, expected 3 (test lost_reports, cycle 7411)
    ... READ 0x02 count 2, loss at -5: STATUS words carry 9 + 9 lost reports, expected 4 in all

and the fault of the meeting edge only at offset 0::

    ... READ 0x02 count 2, loss at 0: STATUS words carry 3 + 0 lost reports, expected 4 in all

Weaknesses
----------

- The read right after ``rst_n`` in ``reset`` and ``reset_held`` also passes on the unpatched
  handler, since ``rst_n`` clears the count there too. Those checks fail on it through the pair
  of reads that follows. With the two ``rst_n`` pulses taken out of a scratch copy of the bench,
  both failed on the patched RTL.
- The dropped meeting loss is caught only by the three sweeps, and a clear on any word only by
  burst, bad_address and far.
- Some sub-checks passed on every version: nothing delivered while ``CONTROL.reports`` is 0, the
  words of READ 0xFFFF read 0, and the other STATUS fields. The queue's depth is not checked,
  since losses are measured from the reports that arrive.
