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


def one_sided_packet(seed, paths=((0, 1.0),), offset_hz=OFFSET_HZ, level=LEVEL_DBFS, snr_db=None):
    rng = np.random.default_rng(seed)
    waveform, _ = generator.build_packet(rng, "legacy", 55, "16qam", tone_filter=lambda k: k > 0)
    _, samples = generator.receive(rng, waveform, level, paths=paths, offset_hz=offset_hz,
                                   gain_db=GAIN_DB, phase_deg=PHASE_DEG, snr_db=snr_db)
    return samples


def full_band_packet(seed, kind="legacy", symbols=55, modulation="16qam", offset_hz=OFFSET_HZ, level=LEVEL_DBFS,
                     snr_db=None):
    rng = np.random.default_rng(seed)
    waveform, _ = generator.build_packet(rng, kind, symbols, modulation)
    _, samples = generator.receive(rng, waveform, level, offset_hz=offset_hz, gain_db=GAIN_DB,
                                   phase_deg=PHASE_DEG, snr_db=snr_db)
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


# Figure of record: 4 legacy packets of 55 and 4 HT-mixed packets of 50 data symbols, 64-QAM on
# every used tone, at the level of the workload case, with the impairments above. Each packet is
# rated by the coefficients that the COEF registers hold after it, and the figure is the lowest.
RECORD_PACKETS = [("legacy", 55, seed) for seed in range(300, 304)] + [("ht", 50, seed) for seed in range(310, 314)]
RECORD_MODULATION = "64qam"


def held_image_db(samples, lms=LMS_RESET):
    est = estimate(samples)
    coef = cases.held_coefficients(samples, est["seed"], lms, IQ_TAPS)
    return -coefficient_image_db(coef)


def full_band_record(lms=LMS_RESET, offset_hz=OFFSET_HZ, level=LEVEL_DBFS, snr_db=None, packets=RECORD_PACKETS):
    values = [held_image_db(full_band_packet(seed, kind, symbols, RECORD_MODULATION, offset_hz, level, snr_db), lms)
              for kind, symbols, seed in packets]
    return min(values), values


def held_figures(label, packets):
    values = [held_image_db(samples) for samples in packets]
    print("%-52s min %5.1f  mean %5.1f dB" % (label, min(values), np.mean(values)), flush=True)
    return values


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

    # figure of record, then the same packets with noise, at other levels and offsets
    lowest, values = full_band_record()
    print("%-52s min %5.1f  mean %5.1f dB" % ("full-band record, %d packets, COEF after each" % len(values),
                                              lowest, np.mean(values)), flush=True)
    for label, options in (("SNR 30 dB", {"snr_db": 30.0}), ("SNR 25 dB", {"snr_db": 25.0}),
                           ("-6 dBFS", {"level": -6.0}), ("-18 dBFS", {"level": -18.0})):
        lowest, values = full_band_record(**options)
        print("%-52s min %5.1f  mean %5.1f dB" % ("full band, " + label, lowest, np.mean(values)), flush=True)
    for offset in (0.0, 10e3, 50e3, 150e3, 300e3, -250e3, 618e3):
        lowest, values = full_band_record(offset_hz=offset, packets=RECORD_PACKETS[::2])
        print("%-52s min %5.1f  mean %5.1f dB" % ("full band, %d kHz, 4 packets" % (offset / 1e3), lowest,
                                                  np.mean(values)), flush=True)

    # one-sided signal with noise, image from the coefficients
    for offset, snr, level, first in ((-14e3, 30.0, LEVEL_DBFS, 500), (16e3, 30.0, LEVEL_DBFS, 510),
                                      (170e3, 30.0, LEVEL_DBFS, 520), (100e3, 25.0, LEVEL_DBFS, 530),
                                      (100e3, 30.0, -18.0, 550), (100e3, 30.0, -6.0, 560)):
        packets = [one_sided_packet(seed, offset_hz=offset, level=level, snr_db=snr) for seed in range(first, first + 8)]
        held_figures("one-sided, %d kHz, SNR %d dB, %d dBFS, from COEF" % (offset / 1e3, snr, level), packets)
    held_figures("one-sided, 618 kHz, from COEF", [one_sided_packet(seed, offset_hz=618e3) for seed in range(540, 544)])
    for offset in (8e3, 0.0):
        held_figures("echo, %d kHz, from COEF" % (offset / 1e3),
                     [one_sided_packet(seed, ECHO, offset) for seed in range(570, 574)])
    print("done in %.0f s" % (time.time() - begin))


if __name__ == "__main__":
    main(sys.argv)
