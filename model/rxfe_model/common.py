# Integer helpers

import math


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat16(value):
    return sat(value, 16)


def sat18(value):
    return sat(value, 18)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def bitrev6(value):
    result = 0
    for bit in range(6):
        result |= ((value >> bit) & 1) << (5 - bit)
    return result


def parity6(value):
    result = 0
    for bit in range(6):
        result ^= (value >> bit) & 1
    return result


# CORDIC angle table, unit 2^-18 turn
ATAN_TABLE = [math.floor(math.atan(2.0 ** -i) * 2 ** 18 / (2 * math.pi) + 0.5) for i in range(16)]


def cordic_vector(a, b):
    if a == 0 and b == 0:
        return 0

    # scale into 16 bits
    shift = 0
    while max(abs(a >> shift), abs(b >> shift)) >= 1 << 16:
        shift += 1
    x = (a >> shift) << 2
    y = (b >> shift) << 2

    # fold into the right half plane
    theta = 0
    if x < 0:
        x, y = -x, -y
        theta = 1 << 17

    # iterate
    for i in range(16):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            theta += ATAN_TABLE[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            theta -= ATAN_TABLE[i]

    return wrap(theta, 18)
