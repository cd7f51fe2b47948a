#!/usr/bin/env python3
# Solver test vectors from the reference model

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import fp32  # noqa: E402
import solver  # noqa: E402

ITERATIONS = 4
PARTITIONS = 4
WORD48 = (1 << 48) - 1


def f32(value):
    return fp32.from_float(value)


def lane_sums(rng, count, step, flat=False, singular=False):
    """Sums of one partition from synthetic lane values."""
    if flat:
        b = np.zeros(count, dtype=np.int64)
        d = np.zeros(count, dtype=np.int64)
        p = np.full(count, int(rng.integers(-3000, 3000)), dtype=np.int64)
        r = np.full(count, int(rng.integers(-500, 500)), dtype=np.int64)
    else:
        b = np.round(rng.normal(0, 40, count) * 256).astype(np.int64)
        d = np.round(rng.normal(0, 25, count) * 256).astype(np.int64)
        if singular:
            d[:] = 0
        p = np.round(rng.normal(60, 30, count) * 256).astype(np.int64)
        jacobian = np.stack([b, d, p, np.full(count, 256)], axis=1) / 256.0
        noise = rng.normal(0, 0.5, count)
        r = np.round((jacobian @ np.array(step) + noise) * 256).astype(np.int64)
    clip = lambda v: np.clip(v, -131072, 131071)
    b, d, p, r = clip(b), clip(d), clip(p), clip(r)
    return [int(v) for v in (
        (b * b).sum(), (b * d).sum(), (b * p).sum(), (d * d).sum(),
        (d * p).sum(), (p * p).sum(), b.sum(), d.sum(), p.sum(),
        (b * r).sum(), (d * r).sum(), (p * r).sum(), r.sum(), (r * r).sum())]


def random_sums(rng):
    """Partition sums drawn at random over the whole 48-bit range."""
    sums = []
    for _ in range(14):
        width = int(rng.integers(0, 48))
        value = int(rng.integers(0, 1 << width)) if width else 0
        if rng.random() < 0.5:
            value = -value
        if rng.random() < 0.02:
            value = int(rng.choice([(1 << 47) - 1, -(1 << 47)]))
        sums.append(value)
    return sums


def make_case(rng, kind):
    """Return the start values, settings and a sum source for one tile."""
    start = [f32(rng.normal(0, 0.1)), f32(rng.uniform(1, 250)),
             f32(rng.uniform(0.5, 2.0)), f32(rng.normal(0, 5))]
    lam = f32(float(rng.choice([0.0, 1e-3, 1e-2, 0.1])))
    eps = [0, 0, 0, 0]
    source = 'normal'
    if kind == 'singular':
        source = 'singular'
    elif kind == 'flat':
        source = 'flat'
    elif kind == 'nan_start':
        start[int(rng.integers(0, 4))] = fp32.NAN
        if rng.random() < 0.5:
            start[1] = 0xFFC12345
    elif kind == 'gain_saturated':
        start[2] = f32(float(rng.choice([40.0, -40.0, 1e30])))
    elif kind == 'clamp_low':
        start[1] = f32(float(rng.choice([-0.6, -5.0, -1e9])))
    elif kind == 'clamp_high':
        start[1] = f32(float(rng.choice([255.5, 300.0, 1e38])))
    elif kind == 'floors':
        eps = [f32(float(rng.choice([0.0, 1e3, 1e6, 1e9]))) for _ in range(4)]
    elif kind == 'odd_settings':
        lam = int(rng.choice([fp32.NAN, fp32.POS_INF, f32(1e30), 0xBF800000, 0x00000123]))
        eps = [int(rng.choice([0, 0x00000042, 0xBF800000, fp32.POS_INF, fp32.NAN, f32(1e4)]))
               for _ in range(4)]
    elif kind == 'random_sums':
        source = 'random'
        start = [int(rng.integers(0, 1 << 32)) for _ in range(4)]
        if rng.random() < 0.5:
            start = [f32(rng.normal(0, 1)), f32(rng.uniform(0, 255)),
                     f32(rng.uniform(0.5, 2)), f32(rng.normal(0, 10))]
        eps = [int(rng.integers(0, 1 << 32)) if rng.random() < 0.3 else 0 for _ in range(4)]
    elif kind == 'edges':
        start = [f32(0.5 / 4096), f32(2.5), f32(3.5 / 4096), f32(-131072 / 256.0)]
        if rng.random() < 0.5:
            start = [f32(131071.5 / 4096), f32(0.5), f32(-131072.5 / 4096), 0x00000001]
    return start, lam, eps, source


def partition_sums(rng, source):
    if source == 'random':
        return [random_sums(rng) for _ in range(PARTITIONS)]
    step = [rng.normal(0, 0.05), rng.normal(0, 0.05), rng.normal(0, 0.05), rng.normal(0, 2)]
    return [lane_sums(rng, 1024, step, flat=(source == 'flat'),
                      singular=(source == 'singular'))
            for _ in range(PARTITIONS)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--tiles', type=int, default=200)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--corrupt', action='store_true',
                        help='change one expected value, to see the test fail')
    parser.add_argument('-o', '--output', default='vectors.hex')
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    kinds = ['normal', 'singular', 'flat', 'nan_start', 'gain_saturated',
             'clamp_low', 'clamp_high', 'floors', 'odd_settings',
             'random_sums', 'edges']
    words = [args.tiles]
    counts = {}
    for tile in range(args.tiles):
        kind = kinds[tile % len(kinds)] if tile < 4 * len(kinds) else str(
            rng.choice(kinds))
        counts[kind] = counts.get(kind, 0) + 1
        start, lam, eps, source = make_case(rng, kind)
        words += start + [lam] + eps
        params = list(start)
        pivot = [False] * 4
        clamp = False
        sat = False
        for _ in range(ITERATIONS):
            prep = solver.prepare(*params)
            clamp |= prep['clamp']
            sat |= prep['sat']
            parts = partition_sums(rng, source)
            totals = [sum(part[index] for part in parts) for index in range(14)]
            result = solver.solve(totals, prep, lam, eps)
            pivot = [old or new for old, new in zip(pivot, result['pivot'])]
            params = [result['b'], result['s'], result['g'], result['o']]
            for index in range(14):
                for part in parts:
                    value = part[index] & WORD48
                    words += [value >> 32, value & 0xFFFFFFFF]
            words += [prep['step'], prep['lane_b'] & 0x3FFFF,
                      prep['lane_g'] & 0x3FFFF, prep['lane_o'] & 0x3FFFF]
            flags = sum(1 << i for i in range(4) if pivot[i])
            flags |= (int(clamp) << 4) | (int(sat) << 5)
            words += params + [result['residual'], flags]
    if args.corrupt:
        # flip the last bit of the first tile's final gain
        position = 1 + 9 + 3 * (14 * PARTITIONS * 2 + 10) + 14 * PARTITIONS * 2 + 4 + 2
        words[position] ^= 1
    with open(args.output, 'w') as handle:
        for word in words:
            handle.write('%08x\n' % (word & 0xFFFFFFFF))
    print('wrote %d tiles, %d words to %s' % (args.tiles, len(words), args.output))
    print('cases: ' + ', '.join('%s %d' % item for item in sorted(counts.items())))


if __name__ == '__main__':
    main()
