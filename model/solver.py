#!/usr/bin/env python3
# Reduce, parameter conversion and damped Cholesky solve

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32  # noqa: E402

SUM_NAMES = ['BB', 'BD', 'BP', 'DD', 'DP', 'PP', 'B', 'D', 'P',
             'Br', 'Dr', 'Pr', 'r', 'rr']
SUM_SHIFT = [16, 16, 16, 16, 16, 16, 8, 8, 8, 16, 16, 16, 8, 16]

LANE_LOW = -131072
LANE_HIGH = 131071

# Register file, by address
REGISTERS = (
    ['T_' + name for name in SUM_NAMES]
    + ['ONE', 'NEG_ZERO', 'C16384']
    + ['LAMBDA', 'EPS_B', 'EPS_S', 'EPS_G', 'EPS_O']
    + ['P_B', 'P_S', 'P_G', 'P_O']
    + ['B_W', 'S_N', 'G_W', 'O_W']
    + ['R0', 'R1', 'R2', 'R3']
    + ['A00', 'A10', 'A11', 'A20', 'A21', 'A22', 'A30', 'A31', 'A32', 'A33',
       'Y0', 'Y1', 'Y2', 'Y3', 'G2', 'LAM1']
)
ADDRESS = {name: index for index, name in enumerate(REGISTERS)}
CONSTANTS = {'ONE': fp32.ONE, 'NEG_ZERO': fp32.NEG_ZERO, 'C16384': 0x46800000}
RECIPROCALS = ['R0', 'R1', 'R2', 'R3']
EPS_NAMES = ['EPS_B', 'EPS_S', 'EPS_G', 'EPS_O']


def _mul(dest, a, b):
    return ('mac', dest, a, b, 'NEG_ZERO', False)


def _add(dest, a, c):
    return ('mac', dest, a, 'ONE', c, False)


def _madd(dest, a, b, c):
    return ('mac', dest, a, b, c, False)


def _msub(dest, a, b, c):
    return ('mac', dest, a, b, c, True)


def _rsqrt(pivot):
    return ('rsqrt', RECIPROCALS[pivot], 'A%d%d' % (pivot, pivot), pivot)


# Solve program, in issue order. A 'mac' operation writes
# dest = c + a*b (or c - a*b), the product rounded first. A product by Ri
# is +0 when pivot i has failed.
PROGRAM = [
    # damping factor and gain square
    _add('LAM1', 'LAMBDA', 'ONE'),
    _mul('G2', 'G_W', 'G_W'),
    _madd('A33', 'C16384', 'LAM1', 'EPS_O'),

    # normal matrix and right side
    _mul('A00', 'G2', 'T_BB'),
    _mul('A10', 'G2', 'T_BD'),
    _mul('A20', 'G_W', 'T_BP'),
    _mul('A11', 'G2', 'T_DD'),
    _mul('A21', 'G_W', 'T_DP'),
    _madd('A00', 'A00', 'LAM1', 'EPS_B'),
    _madd('A22', 'T_PP', 'LAM1', 'EPS_G'),
    _mul('A30', 'G_W', 'T_B'),
    _mul('A31', 'G_W', 'T_D'),
    _madd('A11', 'A11', 'LAM1', 'EPS_S'),
    _mul('Y0', 'G_W', 'T_Br'),
    _mul('Y1', 'G_W', 'T_Dr'),

    # pivot b
    _rsqrt(0),
    _mul('A10', 'A10', 'R0'),
    _mul('A20', 'A20', 'R0'),
    _mul('A30', 'A30', 'R0'),
    _mul('Y0', 'Y0', 'R0'),
    _msub('A11', 'A10', 'A10', 'A11'),
    _msub('A21', 'A20', 'A10', 'A21'),
    _msub('A31', 'A30', 'A10', 'A31'),
    _msub('A22', 'A20', 'A20', 'A22'),
    _msub('A32', 'A30', 'A20', 'T_P'),
    _msub('A33', 'A30', 'A30', 'A33'),
    _msub('Y1', 'A10', 'Y0', 'Y1'),
    _msub('Y2', 'A20', 'Y0', 'T_Pr'),
    _msub('Y3', 'A30', 'Y0', 'T_r'),

    # pivot s
    _rsqrt(1),
    _mul('A21', 'A21', 'R1'),
    _mul('A31', 'A31', 'R1'),
    _mul('Y1', 'Y1', 'R1'),
    _msub('A22', 'A21', 'A21', 'A22'),
    _msub('A32', 'A31', 'A21', 'A32'),
    _msub('A33', 'A31', 'A31', 'A33'),
    _msub('Y2', 'A21', 'Y1', 'Y2'),
    _msub('Y3', 'A31', 'Y1', 'Y3'),

    # pivot g
    _rsqrt(2),
    _mul('A32', 'A32', 'R2'),
    _mul('Y2', 'Y2', 'R2'),
    _msub('A33', 'A32', 'A32', 'A33'),
    _msub('Y3', 'A32', 'Y2', 'Y3'),

    # pivot o
    _rsqrt(3),
    _mul('Y3', 'Y3', 'R3'),

    # back substitution
    _mul('Y3', 'Y3', 'R3'),
    _msub('Y2', 'A32', 'Y3', 'Y2'),
    _msub('Y1', 'A31', 'Y3', 'Y1'),
    _msub('Y0', 'A30', 'Y3', 'Y0'),
    _mul('Y2', 'Y2', 'R2'),
    _add('P_O', 'O_W', 'Y3'),
    _msub('Y1', 'A21', 'Y2', 'Y1'),
    _msub('Y0', 'A20', 'Y2', 'Y0'),
    _mul('Y1', 'Y1', 'R1'),
    _add('P_G', 'G_W', 'Y2'),
    _msub('Y0', 'A10', 'Y1', 'Y0'),
    _mul('Y0', 'Y0', 'R0'),
    _add('P_S', 'S_N', 'Y1'),
    _add('P_B', 'B_W', 'Y0'),
]


def pivot_fails(d, eps, forced):
    """Return True when the pivot d gives its parameter a zero step."""
    d = fp32.flush(d)
    eps = fp32.flush(eps)
    if forced or fp32.is_nan(d) or fp32.sign_of(d) or fp32.is_zero(d):
        return True
    if fp32.is_nan(eps) or fp32.sign_of(eps) or fp32.is_zero(eps):
        return False
    return (d & 0x7FFFFFFF) <= (eps & 0x7FFFFFFF)


def prepare(b, s, g, o):
    """Convert the parameters at the start of an iteration."""
    lane_b, clip_b = fp32.fp32_to_fixed(b, 12, LANE_LOW, LANE_HIGH)
    lane_g, clip_g = fp32.fp32_to_fixed(g, 12, LANE_LOW, LANE_HIGH)
    lane_o, clip_o = fp32.fp32_to_fixed(o, 8, LANE_LOW, LANE_HIGH)
    step, clamp = fp32.fp32_to_fixed(s, 0, 0, 255)
    return dict(step=step, clamp=clamp, sat=clip_b or clip_g or clip_o,
                lane_b=lane_b, lane_g=lane_g, lane_o=lane_o,
                b_w=fp32.int_to_fp32_scaled(lane_b, 12),
                g_w=fp32.int_to_fp32_scaled(lane_g, 12),
                o_w=fp32.int_to_fp32_scaled(lane_o, 8),
                s_n=fp32.int_to_fp32_scaled(step, 0))


def reduce_sums(totals):
    """Convert the 14 totals to FP32 with their scale."""
    return [fp32.int_to_fp32_scaled(total, shift)
            for total, shift in zip(totals, SUM_SHIFT)]


def run_program(registers, clamp, trace=None):
    """Execute PROGRAM on a dict of register values; return the pivot flags."""
    failed = [False] * 4
    for operation in PROGRAM:
        if operation[0] == 'rsqrt':
            _, dest, source, pivot = operation
            d = registers[source]
            eps = registers[EPS_NAMES[pivot]]
            failed[pivot] = pivot_fails(d, eps, clamp and pivot == 1)
            registers[dest] = 0 if failed[pivot] else fp32.rsqrt(d)
        else:
            _, dest, a, b, c, negate = operation
            a_value = registers[a]
            if b in RECIPROCALS and failed[RECIPROCALS.index(b)]:
                a_value = 0
            registers[dest] = fp32.madd(a_value, registers[b], registers[c],
                                        negate)
        if trace is not None:
            trace.append((operation, registers[dest]))
    return failed


def solve(totals, prep, lam, eps):
    """Run one solve and update; return the new parameters and flags."""
    registers = dict(CONSTANTS)
    for name, value in zip(SUM_NAMES, reduce_sums(totals)):
        registers['T_' + name] = value
    registers['LAMBDA'] = lam
    for name, value in zip(EPS_NAMES, eps):
        registers[name] = value
    registers['B_W'] = prep['b_w']
    registers['S_N'] = prep['s_n']
    registers['G_W'] = prep['g_w']
    registers['O_W'] = prep['o_w']
    failed = run_program(registers, prep['clamp'])
    return dict(b=registers['P_B'], s=registers['P_S'], g=registers['P_G'],
                o=registers['P_O'], residual=registers['T_rr'],
                pivot=failed)


# Self-test

def _float64_solve(totals, prep, lam, eps):
    import numpy as np
    value = [t / 2.0**shift for t, shift in zip(totals, SUM_SHIFT)]
    bb, bd, bp, dd, dp, pp, b, d, p, br, dr, pr, r = value[:13]
    g = fp32.to_float(prep['g_w'])
    normal = np.array([[g * g * bb, g * g * bd, g * bp, g * b],
                       [g * g * bd, g * g * dd, g * dp, g * d],
                       [g * bp, g * dp, pp, p],
                       [g * b, g * d, p, 16384.0]])
    damping = 1 + fp32.to_float(lam)
    for i in range(4):
        normal[i, i] = normal[i, i] * damping + fp32.to_float(eps[i])
    right = np.array([g * br, g * dr, pr, r])
    return np.linalg.solve(normal, right)


def _synthetic_totals(rng, count, step_error):
    """Sums of a small synthetic fit whose exact step is step_error."""
    import numpy as np
    base_b = rng.normal(0, 40, count)
    base_d = rng.normal(0, 25, count)
    base_p = rng.normal(60, 30, count)
    jacobian = np.stack([base_b, base_d, base_p, np.ones(count)], axis=1)
    residual = jacobian @ np.array(step_error) + rng.normal(0, 0.5, count)
    lanes = [np.round(v * 256) for v in (base_b, base_d, base_p, residual)]
    lb, ld, lp, lr = [v.astype(np.int64) for v in lanes]
    return [int(v) for v in (
        (lb * lb).sum(), (lb * ld).sum(), (lb * lp).sum(), (ld * ld).sum(),
        (ld * lp).sum(), (lp * lp).sum(), lb.sum(), ld.sum(), lp.sum(),
        (lb * lr).sum(), (ld * lr).sum(), (lp * lr).sum(), lr.sum(),
        (lr * lr).sum())]


def _self_test():
    import numpy as np
    rng = np.random.default_rng(7)
    errors = 0

    # check a well-conditioned case against float64
    print('well-conditioned 4 x 4 system')
    prep = prepare(fp32.from_float(0.25), fp32.from_float(17.3),
                   fp32.ONE, fp32.from_float(-3.5))
    totals = _synthetic_totals(rng, 16384, [0.02, -0.01, 0.05, 1.5])
    zero_eps = [0, 0, 0, 0]
    result = solve(totals, prep, 0, zero_eps)
    expected = _float64_solve(totals, prep, 0, zero_eps)
    start = [fp32.to_float(prep[k]) for k in ('b_w', 's_n', 'g_w', 'o_w')]
    for index, name in enumerate('bsgo'):
        got = fp32.to_float(result[name]) - start[index]
        scale = max(abs(expected[index]), 1e-3)
        good = abs(got - expected[index]) <= 1e-3 * scale + 1e-6
        print('  d%s  model %.7g  float64 %.7g  %s' % (
            name, got, expected[index], 'ok' if good else 'FAIL'))
        errors += 0 if good else 1
    if any(result['pivot']):
        print('  unexpected pivot flag')
        errors += 1

    # check a singular case: D is zero everywhere
    print('singular system, blur column zero')
    singular = list(totals)
    for index in (1, 3, 4, 7, 10):
        singular[index] = 0
    result = solve(singular, prep, 0, zero_eps)
    step_s = fp32.to_float(result['s']) - fp32.to_float(prep['s_n'])
    good = result['pivot'] == [False, True, False, False] and step_s == 0.0
    print('  pivot flags %s, ds %g  %s' % (
        result['pivot'], step_s, 'ok' if good else 'FAIL'))
    errors += 0 if good else 1

    # check the reduced system against float64
    reduced = _float64_solve(
        [t for t in singular], prep, 0, [0, fp32.ONE, 0, 0])
    for index, name in ((0, 'b'), (2, 'g'), (3, 'o')):
        got = fp32.to_float(result[name]) - start[index]
        scale = max(abs(reduced[index]), 1e-3)
        good = abs(got - reduced[index]) <= 1e-3 * scale + 1e-6
        print('  d%s  model %.7g  reduced float64 %.7g  %s' % (
            name, got, reduced[index], 'ok' if good else 'FAIL'))
        errors += 0 if good else 1

    print('self-test %s' % ('passed' if errors == 0 else 'FAILED'))
    return errors


if __name__ == '__main__':
    sys.exit(1 if _self_test() else 0)
