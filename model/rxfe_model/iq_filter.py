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


# LMS register reset value: adaptive step between shifts 6 and 15, blocks of 256 samples
LMS_RESET = lms_word(MODE_AUTO, 6, 15, 256)

# The adaptive step starts this many shifts below track_shift, and a new step applies from the
# third sample after the block that decided it.
START_BELOW_TRACK = 3
APPLY_DELAY = 3
MIN_BLOCK = 3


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


class StepControl:
    def __init__(self, mode, train_shift, track_shift, train_len):
        self.hold = mode not in (MODE_AUTO, MODE_TRACK)
        self.adapt = mode == MODE_AUTO and train_len != 0
        self.fast = train_shift
        self.slow = track_shift
        self.block = max(train_len, MIN_BLOCK)
        self.shift = max(track_shift - START_BELOW_TRACK, train_shift) if self.adapt else track_shift
        self.target = self.shift
        self.countdown = 0
        self.count = 0
        self.block_end = False
        self.gradient = [0, 0]
        self.signs = None
        self.decision = None

    def next_shift(self):
        # take a decided step, then finish the decision of the block before
        if self.countdown == 1:
            self.shift = self.target
        if self.decision is not None:
            if self.signs is not None:
                if self.decision == self.signs:
                    self.target = max(self.target - 1, self.fast)
                else:
                    self.target = min(self.target + 1, self.slow)
            self.signs = self.decision
            self.decision = None

        # count the block and the delay to the sample that takes the new step
        self.block_end = self.adapt and self.count == self.block - 1
        if self.adapt:
            self.count = 0 if self.block_end else self.count + 1
        if self.countdown > 1:
            self.countdown -= 1
        else:
            self.countdown = APPLY_DELAY if self.block_end else 0
        return None if self.hold else self.shift

    def observe(self, error):
        # sum the tap-0 gradient as the error register holds it, and compare signs at a block end
        if self.adapt:
            self.gradient[0] += error[0] >> 12
            self.gradient[1] += error[1] >> 12
        if self.block_end:
            self.decision = (self.gradient[0] < 0, self.gradient[1] < 0)
            self.gradient = [0, 0]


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
        self.control = StepControl(**lms)

    def step(self, sample):
        # shift histories
        self.inputs = [tuple(sample)] + self.inputs[:-1]
        used = list(self.coef)
        output = filter_output(used, self.inputs)
        self.outputs = [output] + self.outputs[:-1]

        # update from this sample lands before sample index + 2
        shift = self.control.next_shift()
        errors = error_terms(self.outputs) if shift is not None else None
        if errors is not None:
            self.control.observe(errors[0])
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
