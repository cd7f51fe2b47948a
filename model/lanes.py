# Lane arithmetic and partition sums
import numpy as np

from kernel_table import CLASS_TAPS

S18_MIN = -(1 << 17)
S18_MAX = (1 << 17) - 1


def sat18(values):
    return np.clip(values, S18_MIN, S18_MAX)


def round12(values):
    return (values + 2048) >> 12


def class_sums(stripe):
    # Sum each tap class over the windows of stripe rows 2 to 33, repeating the edge columns
    padded = np.pad(np.asarray(stripe, dtype=np.int64), ((0, 0), (2, 2)), mode='edge')
    sums = np.zeros((6, 32, 128), dtype=np.int64)
    for c, taps in enumerate(CLASS_TAPS):
        for dx, dy in taps:
            sums[c] += padded[2 + dy:34 + dy, 2 + dx:130 + dx]
    return sums


def convolve(sums, coefficients):
    total = np.zeros(sums.shape[1:], dtype=np.int64)
    for c in range(6):
        total += int(coefficients[c]) * sums[c]
    return sat18(round12(total))


def lane_quantities(reference, edge, captured, row, lane_b, lane_g, lane_o):
    reference_sums = class_sums(reference)
    edge_sums = class_sums(edge)
    a = convolve(reference_sums, row[:6])
    d = convolve(reference_sums, row[6:])
    b = convolve(edge_sums, row[:6])
    p = sat18(a + round12(lane_b * b))
    r = sat18(256 * np.asarray(captured, dtype=np.int64) - round12(lane_g * p) - lane_o)
    return dict(A=a, B=b, D=d, P=p, r=r)


def accumulate(quantities):
    b = quantities['B']
    d = quantities['D']
    p = quantities['P']
    r = quantities['r']
    terms = (b * b, b * d, b * p, d * d, d * p, p * p, b, d, p, b * r, d * r, p * r, r, r * r)
    return [int(term.sum()) for term in terms]


def partition_sums(reference, edge, captured, row, lane_b, lane_g, lane_o):
    quantities = lane_quantities(reference, edge, captured, row, lane_b, lane_g, lane_o)
    return accumulate(quantities)
