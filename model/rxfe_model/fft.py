# 64-point FFT

import math

from .common import bitrev6, parity6, rnd, sat16

TWIDDLE_RE = [math.floor(65536 * math.cos(2 * math.pi * t / 64) + 0.5) for t in range(32)]
TWIDDLE_IM = [math.floor(-65536 * math.sin(2 * math.pi * t / 64) + 0.5) for t in range(32)]


def twiddle(t, inverse=False):
    re = TWIDDLE_RE[t]
    im = TWIDDLE_IM[t]
    return (re, -im) if inverse else (re, im)


def power_of_w(t):
    t %= 64
    if t < 32:
        return TWIDDLE_RE[t], TWIDDLE_IM[t]
    return -TWIDDLE_RE[t - 32], -TWIDDLE_IM[t - 32]


def bank_of(address):
    return parity6(address)


def bank_row(set_index, address):
    return ((set_index & 7) << 5) | (address >> 1)


def butterfly(a, b, c):
    ar, ai = a
    br, bi = b
    cr, ci = c
    pr = br * cr - bi * ci
    pi = br * ci + bi * cr
    top = (sat16(rnd(ar * 65536 + pr, 17)), sat16(rnd(ai * 65536 + pi, 17)))
    bottom = (sat16(rnd(ar * 65536 - pr, 17)), sat16(rnd(ai * 65536 - pi, 17)))
    return top, bottom


def butterfly_schedule(stage):
    half = 1 << stage
    for start in range(0, 64, 2 * half):
        for j in range(half):
            yield start + j, start + j + half, j * (32 >> stage)


def transform(window, inverse=False, passes_out=None):
    points = [None] * 64
    for j, value in enumerate(window):
        points[bitrev6(j)] = tuple(value)

    for stage in range(6):
        for top, bottom, t in butterfly_schedule(stage):
            points[top], points[bottom] = butterfly(points[top], points[bottom], twiddle(t, inverse))
        if passes_out is not None:
            passes_out.append(list(points))

    return points
