iq-lms-03: pair seed with an adaptive step
==========================================

The pair seed of run iq-lms-02 stays. The step no longer follows a schedule. In mode 0 the filter
sums the tap-0 gradient over blocks of ``train_len`` samples and compares the two signs with
those of the block before: unchanged signs mean a systematic error, so the shift falls by one
(down to ``train_shift``), and a flip means noise, so it rises by one (up to ``track_shift``).
With one-sided data the signs hold until the seed's error is gone. With full-band data they
flip, and the loop keeps the seed. The LMS reset is 0x01000F60 (shifts 6 to 15, blocks of 256,
start at 12). The seed test now runs on the scaled values, and a failing set hands over to the
next one.

Model figures, ``python3 -m model.image`` before (commit 94b7f83) and after (commit bfa74a2),
lowest over the packets:

======================================  ======  ======
Case                                    Before  After 
======================================  ======  ======
Full-band record, 8 packets, COEF (dB)  35.5    51.7  
Full band, SNR 30 dB                    35.7    44.4  
Full band, SNR 25 dB                    35.7    40.0  
Full band, -6 dBFS                      30.1    46.0  
Full band, -18 dBFS                     39.6    54.0  
Full band, 0 Hz (4 packets)             26.4    47.5  
Full band, 10 kHz (4 packets)           29.9    42.6  
Full band, 150 kHz (4 packets)          30.2    48.3  
Full band, 300 kHz (4 packets)          33.7    50.1  
Full band, 618 kHz (4 packets)          32.9    28.0  
Test case ``irr``, tones                47.7    54.6  
One-sided flat, tones                   45.0    54.3  
One-sided SNR 30 dB, -14 kHz, COEF      41.0    43.7  
One-sided SNR 30 dB, 16 kHz, COEF       43.3    41.9  
One-sided SNR 30 dB, 170 kHz, COEF      40.3    42.9  
One-sided SNR 25 dB, 100 kHz, COEF      41.5    41.7  
One-sided SNR 30 dB, -18 dBFS, COEF     38.5    46.0  
One-sided SNR 30 dB, -6 dBFS, COEF      43.7    47.0  
One-sided 618 kHz, COEF                 34.8    43.8  
Echo 100 kHz, tones                     40.0    50.5  
Echo 0 Hz, tones                        26.6    35.4  
Echo 0 Hz, COEF (4 packets)             26.1    34.3  
Echo 8 kHz, COEF (4 packets)            26.4    36.0  
======================================  ======  ======

RTL: ``tests/unit/front/run.py`` passes 20 runs bit-exact against the model (the filter at 2 to 6
taps on 20 packets, the estimator on 18 packets, ready at most 46 cycles after sample 319 instead
of 53). The testbench holds the old LMS reset value, so ``signoff run signoff/rxfe.toml --only
bench`` stops every run at its reset check ("LMS reads 01000f60 after reset, expected
0c000a80"). In a copy of the repository outside it, with only that constant changed to
0x01000F60, ``signoff run signoff/rxfe.toml --only bench,coverage,mutants`` passed: bench 13 of
13 items with ``image_rejection_db`` 54.64 and ``symbol_cycles`` 409.89, coverage, and mutants
with the same survivors as before the change (none in the new logic). In the same copy
``make check-irr-netlist`` on the synthesized netlist (not the routed one) gave 54.64 dB with the
registers and the channel store equal to the case.

The front-end unit bench (delay line, estimator, filter and derotator) ran the 8 packets of the
figure of record with the reset LMS value, from vectors that the model wrote into the build
folder: 36,800 outputs, no mismatch. The final coefficients are not compared there, because the
update from a packet's second-to-last sample reaches no output. The bench's register check
covers that on its cases.

Synthesis (``make synth``, IQ_TAPS = 2): 55,749 cells and 6,295 registers against 46,780 and 5,682,
area 1,141,450 against 1,030,491 um2. The estimator holds 1,422 registers (871 before), the filter
672 (571). Synthesis removes 48 registers of the filter (the index sideband) and none of the
estimator, against 71 and 1 before. With OpenSTA on the synthesized netlist at the slow corner
(ideal clocks, no wires), the worst path into the coefficient registers runs from ``acc_shift[3]``
to ``w_im[0][13]`` with 2.24 ns of slack (2.09 ns before), and the worst path of the estimator
ends at ``image_re[32]`` with 1.71 ns.

Open after this run: full-band data at 618 kHz (28.0 dB) and the echo without offset (35.4 dB)
miss 40 dB. The area grows by 10.8%, which the frozen outline cannot take at 53% starting
utilization; placement was not run. Not run either: the routed netlist, the floating-point
comparison (its receiver still has the old seed and steps), and the bench with the testbench's
own reset value, which fails as described.
