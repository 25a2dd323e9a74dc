# Preamble estimator

from .common import cordic_vector, sat18, wrap

SHORT_FIRST = 32
SHORT_LAST = 159
LONG_FIRST = 256
LONG_LAST = 319


def lag_sums(samples, first, last, lag):
    conj_re = conj_im = pair_re = pair_im = 0
    for n in range(first, last + 1):
        ar, ai = samples[n]
        br, bi = samples[n - lag]
        conj_re += ar * br + ai * bi
        conj_im += ai * br - ar * bi
        pair_re += ar * br - ai * bi
        pair_im += ai * br + ar * bi
    return (conj_re, conj_im), (pair_re, pair_im)


def power_sums(samples, first, last):
    power_i = power_q = cross = 0
    for n in range(first, last + 1):
        i, q = samples[n]
        power_i += i * i
        power_q += q * q
        cross += i * q
    return power_i, power_q, cross


def cfo_step(c16, c64):
    t16 = cordic_vector(*c16)
    t64 = cordic_vector(*c64)
    wraps = (4 * t16 - t64 + (1 << 17)) >> 18
    return wrap(t64 + wraps * (1 << 18), 24)


def divide_seed(x_re, x_im, den):
    q_re = ((x_re + 2 * den) * (1 << 17) + den) // (2 * den)
    q_im = ((x_im + 2 * den) * (1 << 17) + den) // (2 * den)
    return sat18((1 << 17) - q_re), sat18((1 << 17) - q_im)


def scale_shift(values):
    magnitude = 0
    for value in values:
        magnitude |= value if value >= 0 else ~value
    return max(0, magnitude.bit_length() - 15)


def pair_terms(conj, pair, powers):
    power_i, power_q, cross = powers
    values = [power_i + power_q, conj[0], conj[1], power_i - power_q, 2 * cross, pair[0], pair[1]]
    shift = scale_shift(values)
    p, cr, ci, ar, ai, br, bi = [value >> shift for value in values]

    # the field separates image and signal when |sin| of its rotation is at least 1/4
    if p == 0 or ci == 0 or 4 * abs(ci) < p:
        return None

    den = abs(ci) * p
    n_re = max(-den, min(den, cr * ar + ci * ai - p * br))
    n_im = max(-den, min(den, cr * ai - ci * ar - p * bi))
    sign = 1 if ci > 0 else -1
    return -sign * n_im, sign * n_re, den


def estimate(samples):
    c16, pair16 = lag_sums(samples, SHORT_FIRST, SHORT_LAST, 16)
    c64, pair64 = lag_sums(samples, LONG_FIRST, LONG_LAST, 64)
    short_powers = power_sums(samples, SHORT_FIRST, SHORT_LAST)
    long_powers = power_sums(samples, LONG_FIRST, LONG_LAST)
    step = cfo_step(c16, c64)

    # seed from the periodic part of a training field, else from the powers
    source = 0
    terms = pair_terms(c64, pair64, long_powers)
    if terms is not None:
        source = 1
    else:
        terms = pair_terms(c16, pair16, short_powers)
        if terms is not None:
            source = 2
    if terms is None:
        power_i, power_q, cross = long_powers
        terms = (power_i - power_q, 2 * cross, power_i + power_q)
    x_re, x_im, den = terms
    seed = divide_seed(x_re, x_im, den) if den > 0 else (0, 0)

    return {
        "c16": c16,
        "c64": c64,
        "pair16": pair16,
        "pair64": pair64,
        "power_i": long_powers[0],
        "power_q": long_powers[1],
        "cross": long_powers[2],
        "short_powers": short_powers,
        "step": step,
        "seed": seed,
        "seed_source": source,
    }
