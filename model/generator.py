# 802.11a and HT-mixed packet generator

import numpy as np

from .rxfe_model.equalizer import LEGACY_LTF, HT_LTF, PILOT_TONES

SAMPLE_RATE = 20e6
FULL_SCALE = 32768

# L-STF tones -24..24 in steps of 4, times (1 + j)
STF_SIGNS = {-24: 1, -20: -1, -16: 1, -12: -1, -8: -1, -4: 1, 4: -1, 8: -1, 12: 1, 16: 1, 20: 1, 24: 1}
PILOT_BASE = (1, 1, 1, -1)


def pilot_polarity(count=127):
    state = [1] * 7
    values = []
    for _ in range(count):
        bit = state[6] ^ state[3]
        state = [bit] + state[:6]
        values.append(1 - 2 * bit)
    return values


POLARITY = pilot_polarity()


def constellation(name):
    if name == "bpsk":
        return np.array([-1, 1], dtype=complex)
    levels = {"qpsk": [-1, 1], "16qam": [-3, -1, 1, 3], "64qam": [-7, -5, -3, -1, 1, 3, 5, 7]}[name]
    points = np.array([complex(a, b) for a in levels for b in levels])
    return points / np.sqrt(np.mean(np.abs(points) ** 2))


def ofdm_symbol(tones, count, guard=16):
    spectrum = np.zeros(64, dtype=complex)
    for k, value in tones.items():
        spectrum[k % 64] = value
    body = np.fft.ifft(spectrum) * 64 / np.sqrt(count)
    return np.concatenate([body[64 - guard:], body])


def short_training(edge):
    tones = {k: s * (1 + 1j) * np.sqrt(13 / 6) for k, s in STF_SIGNS.items()}
    return ofdm_symbol(tones, 52 if edge == 26 else 56, guard=0)


def legacy_preamble():
    stf = np.tile(short_training(26)[:16], 10)
    ltf_tones = {k: LEGACY_LTF[k + 26] for k in range(-26, 27) if k != 0}
    ltf = ofdm_symbol(ltf_tones, 52, guard=0)
    return np.concatenate([stf, ltf[32:], ltf, ltf])


def data_symbol(rng, edge, modulation, pilot_values, tone_filter=None):
    tones = {}
    for k in range(-edge, edge + 1):
        if k == 0:
            continue
        if k in PILOT_TONES:
            tones[k] = pilot_values[PILOT_TONES.index(k)]
        else:
            points = constellation(modulation)
            tones[k] = points[rng.integers(len(points))]
    if tone_filter is not None:
        tones = {k: (v if tone_filter(k) else 0) for k, v in tones.items()}
    return tones


def legacy_pilots(index):
    return [p * POLARITY[index % 127] for p in PILOT_BASE]


def ht_pilots(index):
    rotation = [PILOT_BASE[(index + i) % 4] for i in range(4)]
    return [p * POLARITY[(index + 3) % 127] for p in rotation]


# Waveform at unit power per sample, and the sent tones of every seq
def build_packet(rng, kind="legacy", symbols=20, modulation="qpsk", tone_filter=None):
    parts = [legacy_preamble()]
    sent = []

    # L-SIG
    tones = data_symbol(rng, 26, "bpsk", legacy_pilots(0))
    parts.append(ofdm_symbol(tones, 52))
    sent.append((26, tones))

    if kind == "legacy":
        for index in range(symbols):
            tones = data_symbol(rng, 26, modulation, legacy_pilots(index + 1), tone_filter)
            parts.append(ofdm_symbol(tones, 52))
            sent.append((26, tones))
        return np.concatenate(parts), sent

    # HT-SIG in QBPSK
    for index in (1, 2):
        tones = data_symbol(rng, 26, "bpsk", legacy_pilots(index))
        tones = {k: (v if k in PILOT_TONES else 1j * v) for k, v in tones.items()}
        parts.append(ofdm_symbol(tones, 52))
        sent.append((26, tones))

    # HT-STF and HT-LTF
    stf = short_training(28)[:16]
    parts.append(np.tile(stf, 5))
    sent.append((0, {}))
    ltf_tones = {k: HT_LTF[k + 28] for k in range(-28, 29) if k != 0}
    parts.append(ofdm_symbol(ltf_tones, 56))
    sent.append((0, {}))

    for index in range(symbols):
        tones = data_symbol(rng, 28, modulation, ht_pilots(index), tone_filter)
        parts.append(ofdm_symbol(tones, 56))
        sent.append((28, tones))
    return np.concatenate(parts), sent


# Paths are (delay in samples, complex gain), and a delay may be fractional or negative.
def apply_channel(signal, paths):
    pad = 128
    length = len(signal) + 2 * pad
    size = 1 << int(np.ceil(np.log2(length)))
    spectrum = np.fft.fft(np.concatenate([np.zeros(pad), signal]), size)
    freq = np.fft.fftfreq(size)
    response = np.zeros(size, dtype=complex)
    for delay, gain in paths:
        response += gain * np.exp(-2j * np.pi * freq * delay)
    received = np.fft.ifft(spectrum * response)
    return received[pad:pad + len(signal)]


def apply_offset(signal, offset_hz, start=0):
    n = np.arange(len(signal)) + start
    return signal * np.exp(2j * np.pi * offset_hz / SAMPLE_RATE * n)


def apply_imbalance(signal, gain_db, phase_deg):
    gain = 10 ** (gain_db / 20)
    phase = np.deg2rad(phase_deg)
    mu = (1 + gain * np.exp(-1j * phase)) / 2
    nu = (1 - gain * np.exp(1j * phase)) / 2
    return mu * signal + nu * np.conj(signal)


def add_noise(rng, signal, snr_db, power=1.0):
    if snr_db is None:
        return signal
    sigma = np.sqrt(power / 10 ** (snr_db / 10) / 2)
    return signal + sigma * (rng.standard_normal(len(signal)) + 1j * rng.standard_normal(len(signal)))


def quantize(signal):
    re = np.clip(np.floor(signal.real * FULL_SCALE + 0.5), -32768, 32767).astype(int)
    im = np.clip(np.floor(signal.imag * FULL_SCALE + 0.5), -32768, 32767).astype(int)
    return [(int(a), int(b)) for a, b in zip(re, im)]


def receive(rng, waveform, level_dbfs=-12.0, paths=((0, 1.0),), offset_hz=0.0, gain_db=0.0,
            phase_deg=0.0, snr_db=None):
    amplitude = 10 ** (level_dbfs / 20)
    signal = apply_channel(waveform, paths) * amplitude
    signal = apply_offset(signal, offset_hz)
    signal = apply_imbalance(signal, gain_db, phase_deg)
    signal = add_noise(rng, signal, snr_db, amplitude ** 2)
    return signal, quantize(signal)
