iq-lms-01: gear-shifted LMS step
================================

The full-band image after 4,000 samples was 35.5 dB at the lowest of the 8 packets of the
figure of record (38.6 dB mean), against 40 dB. One fixed track step after a fixed train phase
either leaves the coefficient noise of full-band data or stays too slow to remove the seed's
error.

The attempt kept the seed and changed the schedule in the model only: ``train_shift`` up to
``train_len``, then one shift more each time the sample index doubles, up to ``track_shift``.
Three settings of the schedule were run, with the figure of record computed as in
``model/image.py`` and the one-sided figure from the coefficients (prototype scripts in the build
folder, not kept).

======================================  ============  ============  ============  ============
Setting (train, track, first gear)      Before        8, 14, 512    9, 14, 512    8, 14, 1024
======================================  ============  ============  ============  ============
Full-band record, lowest / mean (dB)    35.5 / 38.6   37.6 / 43.1   39.4 / 41.5   35.8 / 42.0
One-sided flat, tones, lowest (dB)      45.0          not run       39.9          not run
Echo at 0 Hz, tones, lowest (dB)        26.6          not run       18.6          not run
======================================  ============  ============  ============  ============

The schedule misses 40 dB and takes margin from the one-sided case. An exact solution of
E[y\ :sup:`2`] = 0 over the whole data path of each packet, with no step at all, reaches only
37.4 dB at the lowest, so no step schedule on the data alone can meet the figure. The seed has
to carry it, and the seed from the powers is 37.8 dB on these packets, biased by the 100 kHz
offset. Nothing of this attempt was built.
