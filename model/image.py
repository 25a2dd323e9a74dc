# Image rejection figures

import os
import sys
import time

import numpy as np

from . import cases, generator
from .rxfe_model.iq_filter import LMS_RESET, IqFilter, lms_fields, lms_word
from .rxfe_model.preamble import estimate
from .rxfe_model.receiver import IQ_TAPS, run_packet

GAIN_DB = 1.5
PHASE_DEG = 6.0
OFFSET_HZ = 100e3
LEVEL_DBFS = -12.0
ECHO = ((0, 1.0), (7, 0.5))
HOLD = lms_word(2, 0, 0, 0)
SEEDS = range(200, 208)


def one_sided_packet(seed, paths=((0, 1.0),), offset_hz=OFFSET_HZ):
    rng = np.random.default_rng(seed)
    waveform, _ = generator.build_packet(rng, "legacy", 55, "16qam", tone_filter=lambda k: k > 0)
    _, samples = generator.receive(rng, waveform, LEVEL_DBFS, paths=paths, offset_hz=offset_hz,
                                   gain_db=GAIN_DB, phase_deg=PHASE_DEG)
    return samples


def full_band_packet(seed):
    rng = np.random.default_rng(seed)
    waveform, _ = generator.build_packet(rng, "legacy", 55, "16qam")
    _, samples = generator.receive(rng, waveform, LEVEL_DBFS, offset_hz=OFFSET_HZ, gain_db=GAIN_DB,
                                   phase_deg=PHASE_DEG)
    return samples


def coefficient_image_db(coef):
    gain = 10 ** (GAIN_DB / 20)
    phase = np.deg2rad(PHASE_DEG)
    mu = (1 + gain * np.exp(-1j * phase)) / 2
    nu = (1 - gain * np.exp(1j * phase)) / 2
    w = np.array([complex(re, im) for re, im in coef]) / 2 ** 17
    ratios = []
    for k in [k for k in range(-26, 27) if k != 0]:
        turn = np.exp(2j * np.pi * k / 64 * np.arange(len(w)))
        image = nu + np.conj(mu) * np.sum(w * turn)
        direct = mu + np.conj(nu) * np.sum(w * np.conj(turn))
        ratios.append(abs(image) ** 2 / abs(direct) ** 2)
    return 10 * np.log10(np.mean(ratios))


def full_band_image_db(samples, lms=LMS_RESET):
    est = estimate(samples)
    iq_filter = IqFilter(IQ_TAPS, est["seed"], lms_fields(lms))
    values = []
    for d in range(len(samples) - 160):
        iq_filter.step(samples[160 + d])
        if d >= cases.IRR_TRACKING_START and d % 16 == 0:
            values.append(10 ** (coefficient_image_db(iq_filter.coef) / 10))
    return 10 * np.log10(np.mean(values))


def figures(label, packets, first, **options):
    values = [-cases.image_db(run_packet(samples, **options), first) for samples in packets]
    print("%-52s min %5.1f  mean %5.1f dB" % (label, min(values), np.mean(values)), flush=True)
    return values


def main(argv):
    begin = time.time()
    lms = lms_fields(LMS_RESET)
    print("LMS 0x%08x: mode %d, train_shift %d, track_shift %d, train_len %d"
          % (LMS_RESET, lms["mode"], lms["train_shift"], lms["track_shift"], lms["train_len"]))
    case = cases.case_irr()
    first = case.irr_first
    scratch = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "build", "model", "irr")
    result = cases.write_case(case, scratch)[0]
    print("%-52s %5.1f dB" % ("irr case, symbols seq >= %d" % first, -cases.image_db(result, first)), flush=True)

    # one-sided signal, flat channel
    flat = [one_sided_packet(seed) for seed in SEEDS]
    figures("flat, %d packets, seq >= %d" % (len(SEEDS), first), flat, first)
    figures("flat, seed only (LMS hold), seq >= 1", flat, 1, lms=HOLD)
    figures("flat, no correction, seq >= 1", flat, 1, lms=HOLD, seed=(0, 0))

    # echo channel
    for offset in (OFFSET_HZ, 0.0):
        echo = [one_sided_packet(seed, ECHO, offset) for seed in SEEDS]
        tag = "echo, %d kHz" % (offset / 1e3)
        figures("%s, seq >= %d" % (tag, first), echo, first)
        figures("%s, seed only (LMS hold), seq >= 1" % tag, echo, 1, lms=HOLD)
        figures("%s, no correction, seq >= 1" % tag, echo, 1, lms=HOLD, seed=(0, 0))

    # full-band signal, image from the coefficients
    values = [-full_band_image_db(full_band_packet(seed)) for seed in SEEDS]
    print("%-52s min %5.1f  mean %5.1f dB" % ("full band, from coefficients, d >= %d" % cases.IRR_TRACKING_START,
                                              min(values), np.mean(values)))
    print("done in %.0f s" % (time.time() - begin))


if __name__ == "__main__":
    main(sys.argv)
