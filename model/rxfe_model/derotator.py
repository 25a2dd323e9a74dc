# Derotator

from .common import ATAN_TABLE, rnd, sat16

CORDIC_GAIN_INVERSE = 79595


def rotation_angle(phase):
    return rnd((-phase) % (1 << 24), 6) % (1 << 18)


def rotate(sample, angle):
    yr, yi = sample
    quadrant = angle >> 16
    residual = angle & 0xFFFF

    # coarse quarter turns
    if quadrant == 0:
        x0, y0 = yr, yi
    elif quadrant == 1:
        x0, y0 = -yi, yr
    elif quadrant == 2:
        x0, y0 = -yr, -yi
    else:
        x0, y0 = yi, -yr

    # fine rotation
    x = x0 << 2
    y = y0 << 2
    z = residual
    for i in range(16):
        if z >= 0:
            x, y = x - (y >> i), y + (x >> i)
            z -= ATAN_TABLE[i]
        else:
            x, y = x + (y >> i), y - (x >> i)
            z += ATAN_TABLE[i]

    return sat16(rnd(x * CORDIC_GAIN_INVERSE, 19)), sat16(rnd(y * CORDIC_GAIN_INVERSE, 19))


class Derotator:
    def __init__(self, step):
        self.step_size = step
        self.phase = 0

    def step(self, sample):
        angle = rotation_angle(self.phase)
        output = rotate(sample, angle)
        phase = self.phase
        self.phase = (self.phase + self.step_size) % (1 << 24)
        return output, phase, angle
