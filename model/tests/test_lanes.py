# Lane arithmetic
import numpy as np

import kernel_table
import lanes


def test_edge_repeat_left_and_right():
    stripe = np.zeros((36, 128), dtype=np.uint8)
    stripe[:, 0] = 100
    stripe[:, 127] = 7
    sums = lanes.class_sums(stripe)
    assert list(sums[:, 10, 0]) == [100, 300, 200, 300, 400, 200]
    assert list(sums[:, 10, 127]) == [7, 21, 14, 21, 28, 14]
    assert list(sums[:, 10, 64]) == [0, 0, 0, 0, 0, 0]


def direct_partition(reference, edge, captured, row, lane_b, lane_g, lane_o):
    # Loop over every pixel and tap with plain integers
    def sat18(value):
        return min(max(value, -131072), 131071)

    def window_sums(stripe, t, x):
        sums = [0] * 6
        for dy in range(-2, 3):
            for dx in range(-2, 3):
                column = min(max(x + dx, 0), 127)
                sums[kernel_table.tap_class(dx, dy)] += int(stripe[t + dy, column])
        return sums

    quantities = {name: np.zeros((32, 128), dtype=np.int64) for name in 'ABDPr'}
    totals = [0] * 14
    for t in range(2, 34):
        for x in range(128):
            sum_r = window_sums(reference, t, x)
            sum_e = window_sums(edge, t, x)
            a = sat18((sum(k * s for k, s in zip(row[:6], sum_r)) + 2048) >> 12)
            d = sat18((sum(k * s for k, s in zip(row[6:], sum_r)) + 2048) >> 12)
            b = sat18((sum(k * s for k, s in zip(row[:6], sum_e)) + 2048) >> 12)
            p = sat18(a + ((lane_b * b + 2048) >> 12))
            r = sat18(256 * int(captured[t - 2, x]) - ((lane_g * p + 2048) >> 12) - lane_o)
            for name, value in zip('ABDPr', (a, b, d, p, r)):
                quantities[name][t - 2, x] = value
            terms = (b * b, b * d, b * p, d * d, d * p, p * p, b, d, p, b * r, d * r, p * r, r, r * r)
            totals = [total + term for total, term in zip(totals, terms)]
    return quantities, totals


def test_lanes_match_direct_loop():
    rng = np.random.default_rng(21)
    reference = rng.integers(0, 256, (36, 128), dtype=np.uint8)
    edge = rng.integers(0, 256, (36, 128), dtype=np.uint8)
    captured = rng.integers(0, 256, (32, 128), dtype=np.uint8)
    row = kernel_table.table_row(37)

    # Use a large bias and gain so P and r saturate on some pixels
    lane_b, lane_g, lane_o = 9000, -30000, 1234
    expected, expected_totals = direct_partition(reference, edge, captured, row, lane_b, lane_g, lane_o)
    got = lanes.lane_quantities(reference, edge, captured, row, lane_b, lane_g, lane_o)
    for name in 'ABDPr':
        assert np.array_equal(got[name], expected[name]), name
    assert lanes.accumulate(got) == expected_totals
    assert (got['r'] == 131071).any() or (got['r'] == -131072).any()


def test_rounding_is_half_up():
    assert list(lanes.round12(np.array([2047, 2048, -2048, -2049, 6143, 6144]))) == [0, 1, 0, -1, 1, 2]
    assert list(lanes.sat18(np.array([131072, -131073, 5]))) == [131071, -131072, 5]
