# Image-rejection filter with LMS

from .common import rnd, sat16, sat18

MODE_AUTO = 0
MODE_TRACK = 1


def lms_fields(word):
    return {
        "mode": word & 0x3,
        "train_shift": (word >> 4) & 0xF,
        "track_shift": (word >> 8) & 0xF,
        "train_len": (word >> 16) & 0xFFF,
    }


def lms_word(mode, train_shift, track_shift, train_len):
    return (mode & 0x3) | ((train_shift & 0xF) << 4) | ((track_shift & 0xF) << 8) | ((train_len & 0xFFF) << 16)


# LMS register reset value: auto mode, train_shift 8, track_shift 10, train_len 3072
LMS_RESET = lms_word(MODE_AUTO, 8, 10, 3072)


def filter_output(coef, history):
    xr, xi = history[0]
    acc_re = xr << 17
    acc_im = xi << 17
    for (wr, wi), (hr, hi) in zip(coef, history):
        acc_re += wr * hr + wi * hi
        acc_im += wi * hr - wr * hi
    return sat16(rnd(acc_re, 17)), sat16(rnd(acc_im, 17))


def error_terms(outputs):
    yr, yi = outputs[0]
    errors = [((yr + yi) * sat16(yr - yi), 2 * yr * yi)]
    for pr, pi in outputs[1:]:
        errors.append((yr * pr - yi * pi, yr * pi + yi * pr))
    return errors


def step_shift(index, mode, train_shift, track_shift, train_len):
    if mode == MODE_AUTO:
        return train_shift if index < train_len else track_shift
    if mode == MODE_TRACK:
        return track_shift
    return None


def apply_update(coef, errors, shift):
    return [(sat18(wr - rnd(er, 13 + shift)), sat18(wi - rnd(ei, 13 + shift)))
            for (wr, wi), (er, ei) in zip(coef, errors)]


class IqFilter:
    def __init__(self, taps, seed, lms):
        self.taps = taps
        self.lms = dict(lms)
        self.coef = [tuple(seed)] + [(0, 0)] * (taps - 1)
        self.inputs = [(0, 0)] * taps
        self.outputs = [(0, 0)] * taps
        self.pending = None
        self.index = 0

    def step(self, sample):
        # shift histories
        self.inputs = [tuple(sample)] + self.inputs[:-1]
        used = list(self.coef)
        output = filter_output(used, self.inputs)
        self.outputs = [output] + self.outputs[:-1]

        # update from this sample lands before sample index + 2
        shift = step_shift(self.index, **self.lms)
        errors = error_terms(self.outputs) if shift is not None else None
        if self.pending is not None:
            self.coef = apply_update(self.coef, *self.pending)
        self.pending = (errors, shift) if shift is not None else None

        self.index += 1
        return output, used, errors, shift

    def finish(self):
        if self.pending is not None:
            self.coef = apply_update(self.coef, *self.pending)
            self.pending = None
        return list(self.coef)
