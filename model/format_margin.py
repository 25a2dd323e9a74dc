# Margin of the QBPSK format test

import sys
import time

import numpy as np

from . import cases
from .rxfe_model import equalizer, receiver

MODULATIONS = {"legacy": ("bpsk", "qpsk", "16qam", "64qam"), "ht": ("bpsk", "qpsk", "64qam")}
SNRS_DB = (10.0, 20.0, 35.0)
IMPAIRMENTS = {"mild": (0.3, 1.0), "requirement 7": (cases.IRR_GAIN_DB, cases.IRR_PHASE_DEG)}
PACKETS = 8
SYMBOLS = 3


# Record the ratio of the two sums of the format test
def ratio_probe(ratios):
    def probe(tones):
        real = sum(abs(tones[k][0]) for k in equalizer.data_tones(equalizer.LEGACY_EDGE))
        imag = sum(abs(tones[k][1]) for k in equalizer.data_tones(equalizer.LEGACY_EDGE))
        ratios.append(imag / max(real, 1))
        return equalizer.is_ht_symbol(tones)
    return probe


# Chance that the data alone of one noiseless legacy symbol cross the threshold: the sums of
# |real| and |imag| over the 48 tones are independent and have the same exact distribution
def data_crossing(levels, tones=48):
    counts = {0: 1.0}
    for _ in range(tones):
        grown = {}
        for total, weight in counts.items():
            for level in levels:
                grown[total + level] = grown.get(total + level, 0.0) + weight / len(levels)
        counts = grown
    totals = sorted(counts)
    tail = np.cumsum([counts[t] for t in reversed(totals)])[::-1]
    chance = 0.0
    for real, weight in counts.items():
        above = next((i for i, t in enumerate(totals) if t > 2 * real), None)
        chance += weight * (tail[above] if above is not None else 0.0)
    return chance


def main(argv):
    seed = int(argv[1]) if len(argv) > 1 else 1
    rng = np.random.default_rng(seed)
    ratios = []
    receiver.is_ht_symbol = ratio_probe(ratios)
    begin = time.time()
    wrong = 0
    print("sum |Zi| / sum |Zr| on the symbol after L-SIG, %d packets a row, offsets uniform in "
          "+-100 kHz, two-path channel; HT-mixed above 2" % PACKETS)
    for kind, modulations in MODULATIONS.items():
        for modulation in modulations:
            for snr in SNRS_DB:
                for name, (gain, phase) in IMPAIRMENTS.items():
                    row = []
                    for _ in range(PACKETS):
                        channel = dict(cases.MILD, snr_db=snr, offset_hz=rng.uniform(-100e3, 100e3),
                                       gain_db=gain, phase_deg=phase)
                        samples, _ = cases.impaired_packet(rng, kind, SYMBOLS, modulation, -12.0, **channel)
                        ratios.clear()
                        result = receiver.run_packet(samples)
                        row.append(ratios[0])
                        wrong += int(result.ht != (kind == "ht"))
                    print("%-6s %-5s SNR %4.0f dB  %-13s  min %7.3f  max %7.3f" % (kind, modulation, snr, name,
                                                                                  min(row), max(row)), flush=True)
    for modulation, levels in (("16qam", (1, 3)), ("64qam", (1, 3, 5, 7))):
        print("legacy %-5s noiseless, data alone above 2: %.2g of packets" % (modulation, data_crossing(levels)))
    print("format_margin: %d of %d packets detected wrongly (%.0f s)"
          % (wrong, PACKETS * len(SNRS_DB) * len(IMPAIRMENTS) * sum(map(len, MODULATIONS.values())),
             time.time() - begin))
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
