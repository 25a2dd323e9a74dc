bench-irr-01: image rejection on full-band packets
==================================================

The bench's ``test=irr`` run measured the image of requirement 7 on one legacy packet whose data
symbols carry energy on tones +1 to +26 only, as the power of the negative output tones against
the positive ones. That gave 47.7 dB. The block receives full-band packets, and the model gives
35.7 dB at the lowest for them (``python3 -m model.image``, eight 16-QAM packets, averaged over
the coefficients from d = 4,160 on), so the one-sided figure overstated the rejection.

The figure of record is now taken from the coefficients. The irr_full case holds four legacy and
four HT-mixed packets in turn, 64-QAM on every used tone at -12 dBFS, the level of the workload
case, with 1.5 dB of gain and 6 degrees of phase imbalance and a 100 kHz offset on a flat channel
without noise. Each packet is 4,800 samples long, so the data path filters 4,640 samples of it.
``CONTROL`` and ``LMS`` stay at reset (LMS = 0x0C000A80, train_shift 8, track_shift 10,
train_len 3072) and IQ_TAPS = 2. After each packet the bench reads both COEF words of each tap,
compares them bit for bit with the model's ``coefficients.hex``, and computes the mean of
\|image\|\ :sup:`2` / \|direct\|\ :sup:`2` over the packet's used tones (+-1 to +-26 legacy,
+-1 to +-28 HT-mixed) from them and from the injected gain and phase. The verification chapter
gives the formula. The figure is the lowest packet figure.

Runs:

- ``python3 -m model.cases`` wrote the vectors. The model's figures are in
  ``tests/cases/irr_full/meta.txt``. Every file of the other cases came out unchanged, and each
  case gained ``coefficients.hex``.
- ``signoff run signoff/rxfe.toml --only bench --out build/so-bench-1`` on RTL, in Verilator:
  13 of 13 items passed, RTL simulation 5.4 s for all ten runs (4.2 s before).
- ``make check-irr-netlist`` on the routed netlist of the frozen RTL (IQ_TAPS = 2), in the
  four-state simulator: the run passed in 16 s with the same figures and the same cycle of every
  note as on RTL.
- The four-state simulator on RTL, with the command of the verification chapter: all ten runs
  passed, and ``test=irr`` printed the same figure.

::

    [  151487] irr: irr_full packet 4, legacy: image 34.23 dB below the signal
    FIGURE image_rejection_db 34.23
    [  242367] irr: lowest of 8 packets 34.23 dB, below the 40 dB goal
    [  274519] irr: irr, one-sided: 6 symbols, image 47.70 dB below the signal
    check-irr-netlist: FAIL (BENCH PASS, but image_rejection_db 34.23 is below the goal of 40 in signoff/rxfe.limits.toml)

==========  ========  ==========  ==========
Packet      Format    Bench (dB)  Model (dB)
==========  ========  ==========  ==========
0           legacy    37.22       37.22
1           HT-mixed  35.34       35.34
2           legacy    44.58       44.58
3           HT-mixed  43.27       43.27
4           legacy    34.23       34.23
5           HT-mixed  38.20       38.20
6           legacy    40.26       40.26
7           HT-mixed  38.89       38.89
Lowest                34.23       34.23
Mean of dB            39.00       39.00
==========  ========  ==========  ==========

=====================================  ===============  ===============
Figure ``image_rejection_db``          Before           After
=====================================  ===============  ===============
Signal                                 one-sided        full band
Measured on                            output tones     coefficients
Value on RTL and on the netlist        47.70 dB         34.23 dB
Judged by the bench                    at least 40 dB   not judged
=====================================  ===============  ===============

The bench figures equal the model's to the printed two decimals, because the coefficients match
bit for bit. The lowest packet lies 1.5 dB below the model's earlier full-band figure (35.7 dB),
which came from other packets (16-QAM) and averaged the image over the last 480 samples of each
packet, where the bench takes the coefficients as the packet leaves them. The spread of 10 dB
between packets is the coefficient noise of the unnormalized LMS step that the numerics chapter
describes.

The bench reports the figure and passes, and sign-off holds it against the 40 dB goal, which it
misses (``signoff run ... --only bench,goals``: ``fail bench_image_rejection_db: 34.23 (at least
40)``). ``make check-irr-netlist`` now fails for the same reason after a passing run, and it still
fails with ``BENCH FAIL`` on the small bad netlist of its self-test. The coefficient comparison was
seen to fail on a ``coefficients.hex`` with one word changed (``irr_full packet 3: COEF_IM 0 reads
00001cc3, expected 00001cc0``).

Not done here: the vectors depend on the LMS loop and must be written again once it changes.
The pending row on the full-band figure, the sign-off record of ``bench_image_rejection_db`` and
the README's target table still give the one-sided 47.7 dB.
