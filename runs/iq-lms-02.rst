iq-lms-02: pair seed with the gear-shifted step
===============================================

Run iq-lms-01 showed that the figure must come from the seed. On a flat channel the power seed
is biased by the carrier offset, because the L-LTF's pseudo-covariance, zero at DC, rotates at
twice the offset over the 128 samples of the sums.

The change forms the seed from the repeat of a training field: within the second L-LTF period
the signal part of x[n] is r times that of x[n-64] and the image part conj(r) times it, so the
sums without conjugate (B64) together with C64 and the powers separate the image. The L-STF at
lag 16 backs it up where the lag-64 rotation is near a multiple of pi, and the powers where both
are. The step kept the gear schedule of run iq-lms-01 (train_shift 10, track_shift 15, first gear
512). Model only, ``python3 -m model.image`` on the prototype:

======================================  ============  ============
Case                                    Before        Pair seed, gears
======================================  ============  ============
Full-band record, lowest / mean (dB)    35.5 / 38.6   48.6 / 51.9
Test case ``irr``, tones (dB)           47.7          54.3
One-sided flat, tones, lowest (dB)      45.0          52.7
Echo 100 kHz, tones, lowest (dB)        40.0          48.7
Echo 0 Hz, tones, lowest (dB)           26.6          17.7
======================================  ============  ============

The figure of record passes, but the design review of the plan found cases that passed before
and fail now: with noise at SNR 25 to 30 dB the seed's noise stays, because the loop barely
moves at shift 10 (35.4 dB lowest one-sided at -14 kHz against 45.7 dB before), and where the
power seed is used (0 Hz on the echo, 614 to 622 kHz) the loop can no longer remove its bias.
The echo at 0 Hz fell from 26.6 to 17.7 dB. The gear schedule was therefore not built. See
design review rows L1 to L7.
