tone-evm-01: raw estimates on the outer tones
=============================================

On the two-path channel of the tone check (an echo of 0.3 + 0.2j, 3 samples late, -18 dBFS) the
worst tones sat at the band edges, so the first attempt left the outer tones unsmoothed and
equalized them with the reciprocal of the raw estimate. An earlier model trial of this kind
gained 1 to 3 dB there. It is recorded here from a run of the model at commit 94b7f83 (outside
the repository: the check's packets, with the reciprocal of Hraw at E = 6 on the outermost
2, 4 or 6 tones of each side), because that trial is not in the repository.

.. list-table::
   :header-rows: 1

   * - Outer tones on the raw estimate
     - Legacy flat
     - Legacy two-path
     - HT-mixed flat
     - HT-mixed two-path
   * - none (before)
     - -32.3 dB (-1)
     - -23.7 dB (-24)
     - -40.5 dB (-16)
     - -17.4 dB (-28)
   * - 2 a side
     - -32.3 dB (-1)
     - -23.7 dB (-24)
     - -40.5 dB (-16)
     - -24.6 dB (-25)
   * - 4 a side
     - -32.3 dB (-1)
     - -23.9 dB (-8)
     - -40.5 dB (-16)
     - -26.4 dB (-24)
   * - 6 a side
     - -32.3 dB (-1)
     - -23.9 dB (-8)
     - -40.5 dB (-16)
     - -27.5 dB (+15)

The legacy packets miss -25 dB in every variant, because the error of the cut smoothing does not
stop at the edge tones: with four tones a side the worst tone moves to -8. A raw estimate also
gives up the noise gain of the smoothing on exactly the tones that need it most. The cause is the
fill of the empty bins, which continues only the 4-sample slope and not the channel, and the
attempt did not touch it. tone-evm-02 does.
