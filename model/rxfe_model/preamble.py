# Preamble estimator

from .common import cordic_vector, sat18, wrap


def correlations(samples):
    c16_re = c16_im = 0
    for n in range(32, 160):
        ar, ai = samples[n]
        br, bi = samples[n - 16]
        c16_re += ar * br + ai * bi
        c16_im += ai * br - ar * bi

    c64_re = c64_im = 0
    for n in range(256, 320):
        ar, ai = samples[n]
        br, bi = samples[n - 64]
        c64_re += ar * br + ai * bi
        c64_im += ai * br - ar * bi

    power_i = power_q = cross = 0
    for n in range(192, 320):
        i, q = samples[n]
        power_i += i * i
        power_q += q * q
        cross += i * q

    return (c16_re, c16_im), (c64_re, c64_im), power_i, power_q, cross


def cfo_step(c16, c64):
    t16 = cordic_vector(*c16)
    t64 = cordic_vector(*c64)
    wraps = (4 * t16 - t64 + (1 << 17)) >> 18
    return wrap(t64 + wraps * (1 << 18), 24)


def iq_seed(power_i, power_q, cross):
    den = power_i + power_q
    if den == 0:
        return 0, 0
    q_re = ((power_i - power_q) * (1 << 17) + den) // (2 * den)
    q_im = (cross * (1 << 18) + den) // (2 * den)
    return sat18(-q_re), sat18(-q_im)


def estimate(samples):
    c16, c64, power_i, power_q, cross = correlations(samples)
    step = cfo_step(c16, c64)
    seed = iq_seed(power_i, power_q, cross)
    return {
        "c16": c16,
        "c64": c64,
        "power_i": power_i,
        "power_q": power_q,
        "cross": cross,
        "step": step,
        "seed": seed,
    }
