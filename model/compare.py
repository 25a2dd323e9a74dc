# Bit-exact model against a floating-point receiver

import sys
import time
from concurrent.futures import ProcessPoolExecutor

import numpy as np

from . import float_receiver, generator
from .rxfe_model.iq_filter import LMS_RESET, lms_word
from .rxfe_model.receiver import run_packet

MULTIPATH = ((-1, 0.35 + 0.1j), (0.5, 1.0), (2.5, -0.3 + 0.25j), (6, 0.15j))
CHANNELS = {"flat": ((0, 1.0),), "multipath": MULTIPATH}
LEVELS = (-6.0, -18.0)
KINDS = ("legacy", "ht")
OFFSET_HZ = 20e3
PACKETS = 3
SYMBOLS = 10
EDGE_TONES = (-28, -27, -26, 26, 27, 28)
HOLD = lms_word(2, 0, 0, 0)


def run_condition(args):
    kind, channel, level, offset, seed, lms = args
    sums = {"model_float": 0.0, "model_sent": 0.0, "float_sent": 0.0, "power": 0.0}
    edges = {k: [0.0, 0.0, 0.0] for k in EDGE_TONES}
    rng = np.random.default_rng(seed)
    for _ in range(PACKETS):
        waveform, sent = generator.build_packet(rng, kind, SYMBOLS, "64qam")
        _, samples = generator.receive(rng, waveform, level, paths=CHANNELS[channel], offset_hz=offset)
        model = run_packet(samples, lms=lms)
        reference, _, _, _ = float_receiver.run_packet(samples, lms=lms)
        floats = dict(reference)
        first = 5 if kind == "ht" else 1
        for seq, tones in model.symbols:
            if seq < first:
                continue
            for k, re, im in tones:
                z_model = complex(re, im) / 16384
                z_float = floats[seq][k]
                d = sent[seq][1][k]
                sums["model_float"] += abs(z_model - z_float) ** 2
                sums["model_sent"] += abs(z_model - d) ** 2
                sums["float_sent"] += abs(z_float - d) ** 2
                sums["power"] += abs(d) ** 2
                if k in edges:
                    edges[k][0] += abs(z_model - d) ** 2
                    edges[k][1] += abs(z_float - d) ** 2
                    edges[k][2] += abs(d) ** 2
    return args, sums, edges


def db(error, power):
    return 10 * np.log10(error / power)


def main(argv):
    begin = time.time()
    jobs = []
    seed = 300
    for lms in (LMS_RESET, HOLD):
        for kind in KINDS:
            for channel in CHANNELS:
                for level in LEVELS:
                    jobs.append((kind, channel, level, OFFSET_HZ, seed, lms))
                    seed += 1
    edge_jobs = [("ht", "flat", level, 0.0, 400 + index, LMS_RESET) for index, level in enumerate(LEVELS)]

    print("EVM in dB over the data symbols, %d packets of %d 64-QAM symbols per row, %d kHz offset, "
          "no added noise" % (PACKETS, SYMBOLS, OFFSET_HZ / 1e3))
    print("%-10s %-7s %-10s %6s %12s %12s %12s" % ("LMS", "format", "channel", "dBFS", "model-float",
                                                    "model-sent", "float-sent"))
    with ProcessPoolExecutor(4) as pool:
        for (kind, channel, level, _, _, lms), sums, _ in pool.map(run_condition, jobs):
            power = sums["power"]
            print("0x%08x %-7s %-10s %6.0f %12.1f %12.1f %12.1f"
                  % (lms, kind, channel, level, db(sums["model_float"], power), db(sums["model_sent"], power),
                     db(sums["float_sent"], power)), flush=True)

        print()
        print("Band-edge tones, HT-mixed, flat noiseless channel, no offset: EVM against the sent symbols (dB)")
        print("%6s %6s %12s %12s" % ("dBFS", "tone", "model", "float"))
        for (_, _, level, _, _, _), _, edges in pool.map(run_condition, edge_jobs):
            for k in EDGE_TONES:
                model_error, float_error, power = edges[k]
                print("%6.0f %6d %12.1f %12.1f" % (level, k, db(model_error, power), db(float_error, power)))
    print("done in %.0f s" % (time.time() - begin))


if __name__ == "__main__":
    main(sys.argv)
