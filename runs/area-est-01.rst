area-est-01: estimator area for the start utilization
=====================================================

The block starts placement at 60.21% against the specification's 53% (row ``start-utilization``
of ``signoff/pending``, run closure-01), with the outline frozen. The estimator held 1,422
registers and three copies of work that its schedule runs one at a time: a second set of window
sums for the L-STF, used only by a seed retry after the L-LTF, two dividers running side by side,
and copies of the dividends, the numerators and the quotients.

Three changes, one commit each, remove them:

* The seed steps on the L-STF set now run right after its window, in the gap before sample 256,
  and keep their quotients and a flag. The sums are then cleared, and the L-LTF window fills the
  same seven registers. The retry on the L-STF set after sample 319 goes.
* One divider serves both parts. The clamp loads the remainder directly, one three-input add
  forms the numerator's top bits, and D[16:0] supplies the low ones, so no dividend, numerator or
  second quotient copy is kept. The imaginary part is divided first, from image_re, while the
  last image_im products are still being added, and 2^17 - q is formed at the release.
* The power sums are held as P and PI - PQ, two flags replace the sample index, and the CFO step
  register keeps 21 bits, the synthesis finding on ``cfo_step``.

The estimates are now ready 59 cycles after sample 319 (46 before), two cycles before the
release, which stays one cycle after sample 329. The assertion ``ready_by_tail`` and the unit
bench's check that ``est_done`` comes two cycles after sample 329 guard it. With each clamp step
two cycles longer, a change that keeps every value, both fired, and ``signoff run --only bench``
failed all ten runs on the assertion (folder ``build/so-bench-slow``).

Standalone synthesis of ``rxfe_preamble`` (slow corner, 8333 ps, register polarity kept), after each
commit:

==============================  =========  =========  ===============  ===================
Step                            Registers  Cells      Cell area (um2)  Timing estimate spare (ns)
==============================  =========  =========  ===============  ===================
Before (a884775)                1,419      14,978     197,596          0.13
Shared sums (239364c)           1,139      13,019     167,668          0.15
One divider (9f849e9)           949        11,365     145,656          0.05
P, PI - PQ, flags (7941e5b)     942        11,084     142,786          0.10
==============================  =========  =========  ===============  ===================

Whole-design synthesis (``make synth``, IQ_TAPS = 2):

==============================  =========  ==================  =========  ===============  ===================
Step                            Registers  u_preamble regs     Cells      Area (um2)       Timing estimate spare (ns)
==============================  =========  ==================  =========  ===============  ===================
Before (a884775)                6,546      1,422               57,831     1,170,231        0.13
Shared sums (239364c)           6,268      1,144               54,621     1,127,567        0.25
One divider (9f849e9)           6,077      953                 52,648     1,101,666        0.21
P, PI - PQ, flags (7941e5b)     6,066      942                 52,383     1,097,975        0.13
==============================  =========  ==================  =========  ===============  ===================

Synthesis's timing estimate stays met. Its latest path moves between the filter, the FFT, the equalizer and the
delay line. The estimator by itself is larger in the whole design than standalone, so the same
script was run once more with the estimator kept as its own module (not a committed setting).
The estimator went from 221,967 to 148,150 um2 (69,722 to 46,196 um2 of flops), and the rest
from 950,320 to 953,155 um2. That is 73,817 um2 and 480 registers. At the start of placement
each register is a scan flop of 63.5 um2 instead of 49.0, which makes the estimate about
80,800 um2 there, against the estimator's share of 45,000. Placement was not run.

Bench (``signoff run signoff/rxfe.toml --only lock,design,bench``) after each commit: design 14 of
14, bench 13 of 13, ``symbol_cycles`` 409.42 and ``image_rejection_db`` 50.9, as before. The lock
check reports not applicable (no lock file in this worktree). ``tests/unit/front/run.py``
(tb_preamble, tb_front at 2 and 4 taps, hold 0 and 10%) passes 13 of 13 after each commit. The
estimator bench gained a new start at sample 162 and a soft restart after sample 162, both inside
the L-STF seed steps, each followed by a full packet. The clock is enabled in 35,873 of 53,543
cycles of that bench, against 35,356 with the earlier RTL, because the L-STF steps now run once
in every packet. Two bad designs were run to see the new checks fire. One jumped to the end state
on a start during the L-STF steps, and the bench reported a mismatch on the packet after the cut.
The other was a bench copy with lag-16 data up to sample 174, and ``window_free`` failed.

``--only coverage``: 98.49% of lines and 97.42% of branches, against 98.58% and 97.44% for the
earlier RTL in the same run. The new estimator line that the bench never reaches is the use of the
kept L-STF quotients after a failed L-LTF set, because no bench case has that mix. The unit bench
covers it with its L-STF-set packets. ``--only mutants``: 27 of 30 and 16 of 20 (26 of 30 and 16
of 20 in run mutants-02). The survivors 4, 11, 22, 99, 103, 104 and 106 are the mutations that
survived there. Survivor 104, ``est_done`` set instead of cleared by a start, is now argued from
the two-cycle margin and the assertion (verification chapter). The rerun of each survivor outside
the check was not repeated.

Not run: placement, the rtl check, equivalence, the gate-level run and whole sign-off, so the
slow-corner margin on the estimator's ``image_im`` accumulator (+0.836 ns at sign-off) has not
been measured again. That path's logic did not change. The new checks were seen to fail only on
hand-made bad designs, not as mutants of the check.
