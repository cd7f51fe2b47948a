# Blur kernel table
import math

import numpy as np

STEPS = 256
SIGMA_FIRST = 0.35
SIGMA_LAST = 2.0
FRACTION_BITS = 20
COEF_MIN = -(1 << 20)
COEF_MAX = (1 << 20) - 1


def tap_class(dx, dy):
    near, far = sorted((abs(dx), abs(dy)))
    return {(0, 0): 0, (0, 1): 1, (1, 1): 2, (0, 2): 3, (1, 2): 4, (2, 2): 5}[(near, far)]


CLASS_TAPS = [[(dx, dy) for dy in range(-2, 3) for dx in range(-2, 3) if tap_class(dx, dy) == c]
              for c in range(6)]
CLASS_COUNT = np.array([len(taps) for taps in CLASS_TAPS])


def sigma(step):
    return SIGMA_FIRST + (SIGMA_LAST - SIGMA_FIRST) * step / (STEPS - 1)


def class_kernel(step):
    # Normalize over the 25 taps so a flat tile keeps its level
    width = sigma(step)
    weights = np.array([math.exp(-(near * near + far * far) / (2.0 * width * width))
                        for near, far in ((0, 0), (0, 1), (1, 1), (0, 2), (1, 2), (2, 2))])
    return weights / np.dot(weights, CLASS_COUNT)


def class_derivative(step):
    return (class_kernel(step + 1.0) - class_kernel(step - 1.0)) / 2.0


def blur_kernel(width):
    # Interpolate linearly between neighbouring steps for a fractional width
    base = math.floor(width)
    frac = width - base
    return (1.0 - frac) * class_kernel(base) + frac * class_kernel(base + 1)


def expand(classes):
    kernel = np.zeros((5, 5))
    for c, taps in enumerate(CLASS_TAPS):
        for dx, dy in taps:
            kernel[dy + 2, dx + 2] = classes[c]
    return kernel


def quantize(classes, total):
    # Put the rounding residue into the centre tap so the taps sum exactly
    # to 1.0 (K) or 0 (K'); a flat tile then gives D = 0 and A = 256 R.
    coefficients = np.rint(np.asarray(classes) * (1 << FRACTION_BITS)).astype(np.int64)
    coefficients[0] = total - int(np.dot(coefficients[1:], CLASS_COUNT[1:]))
    if coefficients.min() < COEF_MIN or coefficients.max() > COEF_MAX:
        raise ValueError('kernel coefficient outside s21')
    return [int(value) for value in coefficients]


def table_row(step):
    kernel = quantize(class_kernel(step), 1 << FRACTION_BITS)
    derivative = quantize(class_derivative(step), 0)
    return kernel + derivative


def full_table():
    return {step: table_row(step) for step in range(STEPS)}


def macro_words(row):
    kernel = 0
    derivative = 0
    for c in range(6):
        kernel |= (row[c] & 0x1FFFFF) << (21 * c)
        derivative |= (row[6 + c] & 0x1FFFFF) << (21 * c)
    return kernel, derivative
