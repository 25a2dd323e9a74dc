# Floating-point receiver

import numpy as np

from .rxfe_model.equalizer import (FIT_TAPS, HT_EDGE, LEGACY_EDGE, RIDGE_SHIFT, data_tones, ht_ltf, legacy_ltf,
                                   used_tones)
from .rxfe_model.iq_filter import LMS_RESET, lms_fields
from .rxfe_model.receiver import DATA_START, IQ_TAPS, LTF_WINDOWS, symbol_start


def estimate(x):
    n16 = np.arange(32, 160)
    c16 = np.sum(x[n16] * np.conj(x[n16 - 16]))
    n64 = np.arange(256, 320)
    c64 = np.sum(x[n64] * np.conj(x[n64 - 64]))
    t16 = np.angle(c16) / (2 * np.pi)
    t64 = np.angle(c64) / (2 * np.pi)
    step = (t64 + np.round(4 * t16 - t64)) / 64

    ltf = x[192:320]
    seed = -np.sum(ltf * ltf) / (2 * np.sum(np.abs(ltf) ** 2))
    return step, seed


def iq_filter(x, taps, seed, lms):
    coef = np.zeros(taps, dtype=complex)
    coef[0] = seed
    history = np.zeros(taps, dtype=complex)
    outputs = np.zeros(taps, dtype=complex)
    pending = None
    y = np.zeros(len(x), dtype=complex)
    for d in range(len(x)):
        history = np.concatenate([[x[d]], history[:-1]])
        y[d] = x[d] + np.sum(coef * np.conj(history))
        outputs = np.concatenate([[y[d]], outputs[:-1]])

        if lms["mode"] == 0:
            shift = lms["train_shift"] if d < lms["train_len"] else lms["track_shift"]
        elif lms["mode"] == 1:
            shift = lms["track_shift"]
        else:
            shift = None
        if pending is not None:
            coef = coef - pending
        pending = None if shift is None else 2.0 ** -shift * y[d] * outputs
    return y


def fill(raw, edge):
    slope = lambda m: np.exp(-1j * np.pi * m / 8)
    weight = 2.0 ** -RIDGE_SHIFT
    filled = np.zeros(64, dtype=complex)
    for k in range(-32, 32):
        if k > edge:
            filled[k % 64] = weight * raw[edge] * slope(k - edge)
        elif k < -edge:
            filled[k % 64] = weight * raw[-edge] * slope(k + edge)
        elif k != 0:
            filled[k % 64] = raw[k]
    filled[0] = weight * (raw[-1] * slope(1) + raw[1] * slope(-1)) / 2
    return filled


def fit_matrix(edge):
    k = np.fft.fftfreq(64, 1 / 64)
    weight = np.where((k != 0) & (np.abs(k) <= edge), 1.0, 2.0 ** -RIDGE_SHIFT)
    n = np.arange(FIT_TAPS)
    basis = np.exp(2j * np.pi * np.outer(n, k) / 64)
    gram = (basis * weight) @ basis.conj().T / 64
    return np.linalg.inv(gram.real)


def smooth(filled, edge):
    taps = np.fft.ifft(filled)[:FIT_TAPS]
    fitted = np.zeros(64, dtype=complex)
    fitted[:FIT_TAPS] = fit_matrix(edge) @ taps
    return np.fft.fft(fitted)


def run_packet(samples, control=1, lms=LMS_RESET, taps=IQ_TAPS):
    x = np.array([complex(i, q) for i, q in samples]) / 32768
    step, seed = estimate(x)
    y = iq_filter(x[DATA_START:], taps, seed, lms_fields(lms))
    z = y * np.exp(-2j * np.pi * step * np.arange(len(y)))
    window = lambda start: np.fft.fft(z[start:start + 64]) / 64

    first, second = (window(start) for start in LTF_WINDOWS)
    raw = {k: legacy_ltf(k) * (first[k % 64] + second[k % 64]) / 2 for k in used_tones(LEGACY_EDGE)}
    gains = 1 / smooth(fill(raw, LEGACY_EDGE), LEGACY_EDGE)

    forced = (control >> 1) & 3
    ht = forced == 2
    symbols = []
    seq = 0
    while symbol_start(seq) + 64 <= len(z):
        bins = window(symbol_start(seq))
        if ht and seq in (3, 4):
            if seq == 4:
                raw = {k: ht_ltf(k) * bins[k % 64] for k in used_tones(HT_EDGE)}
                gains = 1 / smooth(fill(raw, HT_EDGE), HT_EDGE)
            seq += 1
            continue
        edge = HT_EDGE if ht and seq >= 5 else LEGACY_EDGE
        tones = {k: bins[k % 64] * gains[k % 64] for k in used_tones(edge)}
        if seq == 1 and forced not in (1, 2):
            ht = sum(abs(tones[k].imag) for k in data_tones(LEGACY_EDGE)) > \
                sum(abs(tones[k].real) for k in data_tones(LEGACY_EDGE))
        symbols.append((seq, tones))
        seq += 1
    return symbols, ht, step, seed
