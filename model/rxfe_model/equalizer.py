# Channel estimate and equalizer

import math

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


# Fit weight of the empty bins 2^-6, fit coefficients in units of 2^-12
RIDGE_SHIFT = 6
FIT_SHIFT = 12
FIT_TAPS = 16
FOLD = FIT_TAPS // 2
EXPONENT_LIMIT = 16383

# Folded fit matrix, upper triangles row by row: (sum half, difference half), from fit_table()
FIT_TABLE = {
    LEGACY_EDGE: ([
        8991, -5795, 7251, -7076, 7109, -5365, 3922, -1033, 12011, -9190, 9864, -9184, 7675, -4929,
        1813, 15665, -11731, 11677, -9110, 6464, -1876, 16748, -11940, 9955, -6477, 2331, 16018,
        -9348, 6627, -1940, 11979, -5070, 1879, 7819, -995, 4644], [
        7214, -4049, 4943, -5750, 6433, -6964, 7325, -7508, 9980, -7869, 9868, -11723, 13282,
        -14407, 14996, 15313, -14732, 18102, -21001, 23128, -24253, 24053, -25052, 29486, -32764,
        34506, 35992, -37891, 42344, -44717, 49381, -50792, 53731, 61190, -60460, 68152]),
    HT_EDGE: ([
        5706, -1251, 1597, -1083, 1278, -628, 710, 20, 5664, -1250, 1410, -938, 960, -374, 314,
        5699, -1095, 1290, -640, 717, 17, 5375, -823, 879, -318, 300, 5145, -468, 600, 49, 4721,
        -144, 253, 4475, 109, 4279], [
        6796, -3407, 4104, -4753, 5321, -5777, 6096, -6261, 8478, -5345, 6246, -7036, 7672, -8118,
        8347, 10670, -7728, 8741, -9558, 10130, -10425, 13216, -10344, 11331, -12024, 12380, 15851,
        -12893, 13692, -14103, 18250, -15038, 15494, 20079, -16470, 21069]),
}


def fit_index(i, j):
    if i > j:
        i, j = j, i
    return i * FOLD - i * (i - 1) // 2 + j - i


def fit_coefficients(edge, i, j):
    sum_half, difference_half = FIT_TABLE[edge]
    index = fit_index(i, j)
    return sum_half[index], difference_half[index]


# Derive FIT_TABLE from 64 times the inverse of the weighted Gram matrix of taps 0..15
def fit_table(edge):
    weight = 2.0 ** -RIDGE_SHIFT
    gram = []
    for n in range(FIT_TAPS):
        row = []
        for m in range(FIT_TAPS):
            total = 0.0
            for k in range(-32, 32):
                used = k != 0 and abs(k) <= edge
                total += (1.0 if used else weight) * math.cos(2 * math.pi * k * (n - m) / 64)
            row.append(total / 64)
        gram.append(row)

    # invert by Gauss-Jordan elimination
    size = FIT_TAPS
    work = [row[:] + [1.0 if i == j else 0.0 for j in range(size)] for i, row in enumerate(gram)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(work[r][column]))
        work[column], work[pivot] = work[pivot], work[column]
        scale = work[column][column]
        work[column] = [value / scale for value in work[column]]
        for r in range(size):
            if r != column:
                factor = work[r][column]
                work[r] = [a - factor * b for a, b in zip(work[r], work[column])]
    inverse = [row[size:] for row in work]

    # fold about the centre and round
    sum_half, difference_half = [], []
    for i in range(FOLD):
        for j in range(i, FOLD):
            near, far = inverse[i][j], inverse[i][FIT_TAPS - 1 - j]
            sum_half.append(math.floor((near + far) * (1 << FIT_SHIFT) + 0.5))
            difference_half.append(math.floor((near - far) * (1 << FIT_SHIFT) + 0.5))
    return sum_half, difference_half


# Largest shift that keeps the peak component within EXPONENT_LIMIT, 0 if none does
def block_exponent(values):
    peak = max(max(abs(re), abs(im)) for re, im in values)
    if peak == 0:
        return 6
    exponent = 0
    while exponent < 6 and (peak << (exponent + 1)) <= EXPONENT_LIMIT:
        exponent += 1
    return exponent


def rotate_scaled(value, m, shift):
    hr, hi = value
    cr, ci = slope(m)
    return sat16(rnd(hr * cr - hi * ci, shift)), sat16(rnd(hr * ci + hi * cr, shift))


def fill(raw, edge, exponent):
    filled = {}
    for k in range(-32, 32):
        if k == 0:
            continue
        if k > edge:
            filled[k] = rotate_scaled(raw[edge], k - edge, 16 + RIDGE_SHIFT - exponent)
        elif k < -edge:
            filled[k] = rotate_scaled(raw[-edge], k + edge, 16 + RIDGE_SHIFT - exponent)
        else:
            filled[k] = rotate_scaled(raw[k], 0, 16 - exponent)

    # DC from the two inner tones
    ar, ai = raw[-1]
    cr, ci = slope(1)
    p1 = (ar * cr - ai * ci, ar * ci + ai * cr)
    br, bi = raw[1]
    cr, ci = slope(-1)
    p2 = (br * cr - bi * ci, br * ci + bi * cr)
    shift = 17 + RIDGE_SHIFT - exponent
    filled[0] = (sat16(rnd(p1[0] + p2[0], shift)), sat16(rnd(p1[1] + p2[1], shift)))
    return filled


def fold(taps):
    sums, differences = [], []
    for j in range(FOLD):
        (ar, ai), (br, bi) = taps[j], taps[FIT_TAPS - 1 - j]
        sums.append((rnd(ar + br, 1), rnd(ai + bi, 1)))
        differences.append((rnd(ar - br, 1), rnd(ai - bi, 1)))
    return sums, differences


def smooth(filled, edge, bin_exponent):
    spectrum = [filled[b if b < 32 else b - 64] for b in range(64)]
    taps = transform(spectrum, inverse=True)
    tap_exponent = min(block_exponent(taps[:FIT_TAPS]), 6 - bin_exponent)
    shift = FIT_SHIFT - tap_exponent

    # fit the kept taps, a pair i and 15 - i at a time
    sums, differences = fold(taps)
    fitted = [(0, 0)] * 64
    for i in range(FOLD):
        even = [0, 0]
        odd = [0, 0]
        for j in range(FOLD):
            sum_coefficient, difference_coefficient = fit_coefficients(edge, i, j)
            for part in range(2):
                even[part] += sum_coefficient * sums[j][part]
                odd[part] += difference_coefficient * differences[j][part]
        fitted[i] = tuple(sat16(rnd(even[part] + odd[part], shift)) for part in range(2))
        fitted[FIT_TAPS - 1 - i] = tuple(sat16(rnd(even[part] - odd[part], shift)) for part in range(2))

    smoothed = transform(fitted)
    return smoothed, bin_exponent + tap_exponent, taps, fitted


def equalize(value, gain):
    xr, xi = value
    gr, gi, shift = gain
    return sat16(rnd(xr * gr - xi * gi, shift)), sat16(rnd(xr * gi + xi * gr, shift))


class Estimate:
    def __init__(self, raw, edge):
        self.edge = edge
        self.raw = raw
        self.bin_exponent = block_exponent(raw.values())
        self.filled = fill(raw, edge, self.bin_exponent)
        self.smoothed, self.exponent, self.taps, self.fitted = smooth(self.filled, edge, self.bin_exponent)
        self.scaled = self.fitted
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
    return sum_im > 2 * sum_re
