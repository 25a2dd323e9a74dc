format-01: the format test's threshold, and legacy vectors at the packet's modulation
======================================================================================

In auto format the equalizer took a packet as HT-mixed when the sum of \|Zi\| over the 48 data
tones of the symbol after L-SIG exceeded the sum of \|Zr\|. In an 802.11a/g packet that symbol is
the first data symbol, at the packet's own rate, and for QPSK and QAM data the two sums have the
same distribution, so about half of the legacy packets at 12 Mb/s and above were taken as
HT-mixed, and the data symbols after the third were lost or equalized with an estimate formed from
data. No test saw it, because the vector generator sent the first data symbol of every legacy
packet in BPSK whatever the packet's modulation.

The threshold
-------------

The rule now takes a packet as HT-mixed when the imaginary sum exceeds twice the real sum, in the
model, the RTL and the interface and numerics chapters together. ``python3 -m model.format_margin``
(committed with this run, 7 s) draws 8 packets for each kind, modulation, SNR and imbalance on the
two-path channel of the test cases, with offsets uniform within 100 kHz, and prints the ratio of
the imaginary to the real sum on the symbol after L-SIG:

.. list-table:: Ratio of the sums, 336 packets
   :header-rows: 1

   * - Packets
     - SNR 10 dB
     - SNR 20 dB
     - SNR 35 dB
   * - Legacy BPSK
     - 0.128 to 0.279
     - 0.045 to 0.093
     - 0.007 to 0.098
   * - Legacy QPSK
     - 0.847 to 1.184
     - 0.961 to 1.018
     - 0.978 to 1.027
   * - Legacy 16-QAM
     - 0.810 to 1.319
     - 0.786 to 1.203
     - 0.835 to 1.214
   * - Legacy 64-QAM
     - 0.769 to 1.237
     - 0.793 to 1.244
     - 0.842 to 1.149
   * - HT-mixed, BPSK to 64-QAM data
     - 3.087 to 7.526
     - 8.433 to 23.267
     - 9.912 to 117.735

None of the 336 is detected wrongly at 2, and the threshold lies near the geometric mean of the
two families' nearest values (1.32 and 3.09). The script also computes, from the exact
distribution of the sums, the chance that the data of one noiseless legacy symbol cross 2 alone:
5.6e-9 for 64-QAM and 2e-11 for 16-QAM. At 1.5 the 64-QAM figure would be 2.5e-4, which is why
a lower threshold was not taken. BPSK and QPSK data never cross it.

Vectors
-------

The generator now sends every legacy data symbol at the packet's modulation, and ``python3 -m
model.cases`` rewrote the six cases with legacy packets. The HT-mixed cases did not change. The
model's figures moved as follows (``python3 -m model.image``, 42 s, and ``python3 -m
model.tone_check``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Old vectors
     - New vectors
   * - Full band, figure of record, lowest
     - 51.7 dB
     - 52.6 dB
   * - Test case ``irr``, tones
     - 54.6 dB
     - 54.4 dB
   * - Echo without offset, tones
     - 35.4 dB
     - 35.3 dB
   * - Full band at 618 kHz
     - 28.0 dB
     - 27.9 dB
   * - Full band at 50 kHz
     - 55.6 dB
     - 54.1 dB
   * - Lowest image of the bench's full-band case (``irr_full``)
     - 50.9 dB
     - 52.04 dB
   * - Worst flat legacy tone
     - -44.6 dB
     - -44.5 dB

Every other row of the numerics chapter's table moved by 0.5 dB or less. The bench's figure of
requirement 7 follows the vectors, so ``runs/signoff.csv`` was renewed for it.

The bench's new case ``format_auto`` and its checks are described in run port-faults-01.
