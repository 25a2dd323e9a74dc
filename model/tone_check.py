# Per-tone EVM limit of the channel estimate

import sys

import numpy as np

from . import generator
from .rxfe_model import equalizer
from .rxfe_model.common import rnd, sat16
from .rxfe_model.iq_filter import lms_word
from .rxfe_model.receiver import run_packet

LEVEL_DBFS = -18.0
PACKETS = 2
SYMBOLS = 6
HOLD = lms_word(2, 0, 0, 0)
CHANNELS = {"flat": ((0, 1.0),), "two-path": ((0, 1.0), (3, 0.3 + 0.2j))}
LIMITS_DB = {"flat": -30.0, "two-path": -25.0}


def constant_fill(raw, edge, exponent):
    # The plan's first fill: edge bins copy the edge value, DC the mean of its neighbours
    weight = equalizer.RIDGE_SHIFT
    filled = {k: (sat16(re << exponent), sat16(im << exponent)) for k, (re, im) in raw.items()}
    for k in list(range(edge + 1, 32)) + list(range(-32, -edge)):
        re, im = raw[edge if k > 0 else -edge]
        filled[k] = (rnd(re << exponent, weight), rnd(im << exponent, weight))
    re = (raw[-1][0] + raw[1][0]) << exponent
    im = (raw[-1][1] + raw[1][1]) << exponent
    filled[0] = (rnd(re, weight + 1), rnd(im, weight + 1))
    return filled


def tone_evm(kind, paths, seed):
    rng = np.random.default_rng(seed)
    error, power = {}, {}
    for _ in range(PACKETS):
        waveform, sent = generator.build_packet(rng, kind, SYMBOLS, "64qam")
        _, samples = generator.receive(rng, waveform, LEVEL_DBFS, paths=paths, offset_hz=0.0,
                                       gain_db=0.0, phase_deg=0.0)
        result = run_packet(samples, lms=HOLD)
        first = 5 if kind == "ht" else 1
        for seq, tones in result.symbols:
            if seq < first:
                continue
            for k, re, im in tones:
                d = sent[seq][1][k]
                error[k] = error.get(k, 0.0) + abs(complex(re, im) / 16384 - d) ** 2
                power[k] = power.get(k, 0.0) + abs(d) ** 2
    return {k: 10 * np.log10(error[k] / power[k]) for k in error}


def main(argv):
    if "--bad-fill" in argv:
        print("tone_check: using the constant edge fill, which this check must reject")
        equalizer.fill = constant_fill
    channels = list(CHANNELS)
    if "--channel" in argv:
        channels = [argv[argv.index("--channel") + 1]]
    worst = -1000.0
    failed = []
    for index, kind in enumerate(("legacy", "ht")):
        for name in channels:
            paths = CHANNELS[name]
            seed = 500 + 10 * index + list(CHANNELS).index(name)
            evm = tone_evm(kind, paths, seed)
            tone, value = max(evm.items(), key=lambda item: item[1])
            worst = max(worst, value)
            limit = LIMITS_DB[name]
            status = "pass" if value <= limit else "FAIL"
            print("tone_check: %-6s %-8s %d tones, worst tone %+d at %.1f dB (limit %.1f dB): %s"
                  % (kind, name, len(evm), tone, value, limit, status), flush=True)
            if value > limit:
                failed.append("%s %s" % (kind, name))
    if failed:
        print("tone_check: FAIL on " + ", ".join(failed))
        return 1
    print("tone_check: PASS, worst tone at %.1f dB" % worst)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
