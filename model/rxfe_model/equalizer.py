# Channel estimate and equalizer

from .common import rnd, sat16, sat18
from .fft import power_of_w, transform


# Reciprocal of one smoothed tone
def reciprocal(hr, hi, exponent):
    # replace a zero estimate by the smallest one
    norm = hr * hr + hi * hi
    if norm == 0:
        hr, hi, norm = 1, 0, 1

    # normalize by leading zeros
    zeros = 32 - norm.bit_length()
    divisor = norm << zeros

    # restoring division of 2^48 - 1, 17 quotient steps
    remainder = (1 << 31) - 1
    quotient = 0
    for _ in range(17):
        remainder = (remainder << 1) | 1
        quotient <<= 1
        if remainder >= divisor:
            remainder -= divisor
            quotient |= 1

    # mantissa pair and shift
    drop = 16 - ((zeros + 1) >> 1)
    gain_re = sat18(rnd(hr * quotient, drop))
    gain_im = sat18(rnd(-hi * quotient, drop))
    shift = 24 - exponent - (zeros >> 1)
    return gain_re, gain_im, shift


LEGACY_LTF = [1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 0,
              1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1]
HT_LTF = [1, 1] + LEGACY_LTF + [-1, -1]

PILOT_TONES = (-21, -7, 7, 21)
LEGACY_EDGE = 26
HT_EDGE = 28


def legacy_ltf(k):
    return LEGACY_LTF[k + 26] if -26 <= k <= 26 else 0


def ht_ltf(k):
    return HT_LTF[k + 28] if -28 <= k <= 28 else 0


def used_tones(edge):
    return [k for k in range(-edge, edge + 1) if k != 0]


def data_tones(edge):
    return [k for k in used_tones(edge) if k not in PILOT_TONES]


def negate_sign(value, sign):
    re, im = value
    if sign < 0:
        return sat16(-re), sat16(-im)
    return re, im


def raw_legacy(first, second):
    raw = {}
    for k in used_tones(LEGACY_EDGE):
        bin_index = k % 64
        average = (rnd(first[bin_index][0] + second[bin_index][0], 1),
                   rnd(first[bin_index][1] + second[bin_index][1], 1))
        raw[k] = negate_sign(average, legacy_ltf(k))
    return raw


def raw_ht(symbol):
    return {k: negate_sign(symbol[k % 64], ht_ltf(k)) for k in used_tones(HT_EDGE)}


def slope(m):
    return power_of_w(4 * m)


def rotate_slope(value, m):
    hr, hi = value
    cr, ci = slope(m)
    return sat16(rnd(hr * cr - hi * ci, 16)), sat16(rnd(hr * ci + hi * cr, 16))


def fill(raw, edge):
    filled = {}
    for k in range(-32, 32):
        if k == 0:
            continue
        if k > edge:
            filled[k] = rotate_slope(raw[edge], k - edge)
        elif k < -edge:
            filled[k] = rotate_slope(raw[-edge], k + edge)
        else:
            filled[k] = raw[k]

    # DC from the two inner tones
    ar, ai = raw[-1]
    cr, ci = slope(1)
    p1 = (ar * cr - ai * ci, ar * ci + ai * cr)
    br, bi = raw[1]
    cr, ci = slope(-1)
    p2 = (br * cr - bi * ci, br * ci + bi * cr)
    filled[0] = (sat16(rnd(p1[0] + p2[0], 17)), sat16(rnd(p1[1] + p2[1], 17)))
    return filled


def smooth(filled):
    spectrum = [filled[b if b < 32 else b - 64] for b in range(64)]
    taps = transform(spectrum, inverse=True)

    # keep the guard-interval taps
    kept = [taps[n] if n < 16 else (0, 0) for n in range(64)]
    peak = max(max(abs(re), abs(im)) for re, im in kept[:16])
    exponent = 6
    if peak != 0:
        exponent = 0
        while exponent < 6 and (peak << (exponent + 1)) <= 32767:
            exponent += 1
    scaled = [(re << exponent, im << exponent) for re, im in kept]

    smoothed = transform(scaled)
    return smoothed, exponent, taps, scaled


def equalize(value, gain):
    xr, xi = value
    gr, gi, shift = gain
    return sat16(rnd(xr * gr - xi * gi, shift)), sat16(rnd(xr * gi + xi * gr, shift))


class Estimate:
    def __init__(self, raw, edge):
        self.edge = edge
        self.raw = raw
        self.filled = fill(raw, edge)
        self.smoothed, self.exponent, self.taps, self.scaled = smooth(self.filled)
        self.gains = {}
        for k in used_tones(edge):
            hr, hi = self.smoothed[k % 64]
            self.gains[k] = reciprocal(hr, hi, self.exponent)

    def equalize_symbol(self, bins, tones):
        return {k: equalize(bins[k % 64], self.gains[k]) for k in tones}

    def store_words(self):
        words = [0] * 256
        for k in used_tones(self.edge):
            b = k % 64
            words[b] = pack16(*self.raw[k])
            words[64 + b] = pack16(*self.smoothed[b])
            gr, gi, shift = self.gains[k]
            words[128 + b] = (shift << 18) | (gr & 0x3FFFF)
            words[192 + b] = (shift << 18) | (gi & 0x3FFFF)
        return words


def pack16(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def is_ht_symbol(tones):
    sum_re = sum(abs(tones[k][0]) for k in data_tones(LEGACY_EDGE))
    sum_im = sum(abs(tones[k][1]) for k in data_tones(LEGACY_EDGE))
    return sum_im > sum_re
