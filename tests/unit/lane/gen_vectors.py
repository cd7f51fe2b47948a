#!/usr/bin/env python3
"""Stimulus and expected sums for the lane testbench."""

import argparse
import random
from pathlib import Path

SWEEPS = 6
PIXELS = 300
CLASS_TAPS = [
    [(0, 0)],
    [(1, 0), (-1, 0), (0, 1), (0, -1)],
    [(1, 1), (1, -1), (-1, 1), (-1, -1)],
    [(2, 0), (-2, 0), (0, 2), (0, -2)],
    [(1, 2), (1, -2), (-1, 2), (-1, -2), (2, 1), (2, -1), (-2, 1), (-2, -1)],
    [(2, 2), (2, -2), (-2, 2), (-2, -2)],
]
S18_MIN = -(1 << 17)
S18_MAX = (1 << 17) - 1
S21_MIN = -(1 << 20)
S21_MAX = (1 << 20) - 1


def sat18(value):
    return max(S18_MIN, min(S18_MAX, value))


def class_sums(window):
    return [sum(window[2 + dy][2 + dx] for dx, dy in taps) for taps in CLASS_TAPS]


def convolve(coefs, sums):
    return sat18((sum(k * s for k, s in zip(coefs, sums)) + 2048) >> 12)


def lane_values(cfg, ref, edge, cap):
    a = convolve(cfg["k"], class_sums(ref))
    d = convolve(cfg["kd"], class_sums(ref))
    b = convolve(cfg["k"], class_sums(edge))
    p = sat18(a + ((cfg["b"] * b + 2048) >> 12))
    r = sat18(256 * cap - ((cfg["g"] * p + 2048) >> 12) - cfg["o"])
    return a, b, d, p, r


def accumulate(sums, values):
    _, b, d, p, r = values
    terms = [b * b, b * d, b * p, d * d, d * p, p * p, b, d, p, b * r, d * r, p * r, r, r * r]
    for index, term in enumerate(terms):
        sums[index] += term


def pick_config(rng, sweep):
    # Sweeps 0 and 1 are kernel-like, the others span the full ranges
    if sweep < 2:
        k = [rng.randint(0, 1 << 18) for _ in range(6)]
        kd = [rng.randint(-(1 << 16), 1 << 16) for _ in range(6)]
        b = rng.randint(-4096, 4096)
        g = rng.randint(2048, 8192)
        o = rng.randint(-8192, 8192)
    elif sweep == 2:
        k = [S21_MAX] * 6
        kd = [S21_MIN] * 6
        b = S18_MIN
        g = S18_MIN
        o = S18_MAX
    else:
        k = [rng.randint(S21_MIN, S21_MAX) for _ in range(6)]
        kd = [rng.randint(S21_MIN, S21_MAX) >> rng.randint(0, 12) for _ in range(6)]
        b = rng.choice([S18_MIN, S18_MAX, rng.randint(S18_MIN, S18_MAX)])
        g = rng.choice([S18_MIN, S18_MAX, rng.randint(S18_MIN, S18_MAX)])
        o = rng.choice([S18_MIN, S18_MAX, rng.randint(S18_MIN, S18_MAX)])
    return {"k": k, "kd": kd, "b": b, "g": g, "o": o}


def pick_window(rng):
    kind = rng.random()
    if kind < 0.1:
        return [[255] * 5 for _ in range(5)]
    if kind < 0.15:
        return [[0] * 5 for _ in range(5)]
    if kind < 0.3:
        return [[rng.choice([0, 255]) for _ in range(5)] for _ in range(5)]
    return [[rng.randint(0, 255) for _ in range(5)] for _ in range(5)]


def pack_window(window):
    word = 0
    for row in range(5):
        for col in range(5):
            word |= window[row][col] << (8 * (5 * row + col))
    return word


def pack_coefs(k, kd):
    word = 0
    for c in range(6):
        word |= (k[c] & 0x1FFFFF) << (21 * c)
        word |= (kd[c] & 0x1FFFFF) << (126 + 21 * c)
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outdir", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of one expected sum")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.outdir.mkdir(parents=True, exist_ok=True)

    cfg_lines = []
    pix_lines = []
    exp_lines = []
    clipped = {name: 0 for name in "ABDPr"}
    for sweep in range(SWEEPS):
        cfg = pick_config(rng, sweep)
        lane_sums = [[0] * 14, [0] * 14]
        slots = 0
        sent = 0
        while sent < PIXELS:
            slots += 1
            if rng.random() < 0.2:
                pix_lines.append(f"{0:0208x}")
                continue
            sent += 1
            word = 1 << 816
            for lane in range(2):
                ref = pick_window(rng)
                edge = pick_window(rng)
                cap = rng.randint(0, 255)
                values = lane_values(cfg, ref, edge, cap)
                for name, value in zip("ABDPr", values):
                    clipped[name] += value in (S18_MIN, S18_MAX)
                accumulate(lane_sums[lane], values)
                base = 408 * lane
                word |= pack_window(ref) << base
                word |= pack_window(edge) << (base + 200)
                word |= cap << (base + 400)
            pix_lines.append(f"{word:0208x}")

        cfg_word = pack_coefs(cfg["k"], cfg["kd"])
        cfg_word |= (cfg["b"] & 0x3FFFF) << 252
        cfg_word |= (cfg["g"] & 0x3FFFF) << 270
        cfg_word |= (cfg["o"] & 0x3FFFF) << 288
        cfg_word |= slots << 306
        cfg_lines.append(f"{cfg_word:096x}")

        totals = [lane_sums[0][i] + lane_sums[1][i] for i in range(14)]
        for value in lane_sums[0] + lane_sums[1] + totals:
            assert -(1 << 47) <= value < (1 << 47)
            exp_lines.append(f"{value & ((1 << 48) - 1):012x}")
        print(f"sweep {sweep}: {slots} slots, {PIXELS} pixels per lane")

    if args.corrupt:
        exp_lines[3] = f"{int(exp_lines[3], 16) ^ 1:012x}"
        print("expected sum 3 of sweep 0 corrupted")

    (args.outdir / "cfg.hex").write_text("\n".join(cfg_lines) + "\n")
    (args.outdir / "pix.hex").write_text("\n".join(pix_lines) + "\n")
    (args.outdir / "exp.hex").write_text("\n".join(exp_lines) + "\n")
    print("clipped values: " + ", ".join(f"{n} {c}" for n, c in clipped.items()))
    print(f"wrote {len(pix_lines)} slots to {args.outdir}")


if __name__ == "__main__":
    main()
