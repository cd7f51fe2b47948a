#!/usr/bin/env python3
"""Fit partition test data"""

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../model"))

from kernel_table import macro_words, table_row  # noqa: E402
from lanes import partition_sums  # noqa: E402

COLUMNS = 128
STRIPE_ROWS = 36
BEAT_ROWS = (0, 1, 2)


def tile_stream():
    """Yield (tile row, beat) or ('cap', tile row, beat) for every stream cycle."""
    for j in range(16):
        for row in (-2, -1, 128, 129):
            yield ("pix", row, j)
    for i in range(32):
        for j in range(16):
            for p in range(4):
                yield ("pix", 32 * p + i, j)
    for row in range(128):
        for m in range(8):
            yield ("cap", row, m)


def stripe_row(partition, tile_row):
    row = tile_row - 32 * partition + 2
    return row if 0 <= row < STRIPE_ROWS else None


def beat_word(ref, edge, row, j):
    value = 0
    for i in range(8):
        col = 8 * j + i
        value |= ref[row][col] << (16 * i)
        value |= edge[row][col] << (16 * i + 8)
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--partition", type=int, default=0, choices=range(4))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-edge-repeat", action="store_true",
                        help="expect zeros outside the tile (a deliberately wrong model)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    # Draw the tile, halo rows included
    tile_rows = range(-2, 130)
    ref = {r: [rng.randrange(256) for _ in range(COLUMNS)] for r in tile_rows}
    edge = {r: [rng.randrange(256) for _ in range(COLUMNS)] for r in tile_rows}
    capture = {r: [rng.randrange(256) for _ in range(COLUMNS)] for r in range(128)}

    # Write the partition's share of the stream, one line a cycle
    beats = 0
    with open(os.path.join(args.out, "stim.hex"), "w") as stim:
        for kind, tile_row, index in tile_stream():
            valid, cap_flag, row, addr, data = 0, 0, 0, 0, 0
            if kind == "pix":
                row = stripe_row(args.partition, tile_row)
                if row is not None:
                    valid, addr = 1, index
                    data = beat_word(ref, edge, tile_row, index)
                else:
                    row = 0
            else:
                local = tile_row - 32 * args.partition
                if 0 <= local < 32:
                    valid, cap_flag, addr = 1, 1, local * 8 + index
                    for k in range(16):
                        data |= capture[tile_row][16 * index + k] << (8 * k)
            beats += valid
            word = (valid << 143) | (cap_flag << 142) | (row << 136) | (addr << 128) | data
            stim.write(f"{word:036x}\n")
    print(f"stimulus: {beats} beats for partition {args.partition}")

    # Expected window of every output pixel, in raster order
    def pixel(plane, tile_row, col):
        if 0 <= col < COLUMNS:
            return plane[tile_row][col]
        if args.no_edge_repeat:
            return 0
        return plane[tile_row][min(max(col, 0), COLUMNS - 1)]

    def write_windows(path):
        with open(path, "w") as out:
            for y in range(32):
                tile_y = 32 * args.partition + y
                for x in range(COLUMNS):
                    ref_bits, edge_bits = 0, 0
                    for i in range(5):
                        for j in range(5):
                            shift = 8 * (5 * i + j)
                            ref_bits |= pixel(ref, tile_y - 2 + i, x - 2 + j) << shift
                            edge_bits |= pixel(edge, tile_y - 2 + i, x - 2 + j) << shift
                    word = (capture[tile_y][x] << 400) | (edge_bits << 200) | ref_bits
                    out.write(f"{word:0102x}\n")

    write_windows(os.path.join(args.out, "window.hex"))
    print("expected windows: 4096 pixels")

    # Coefficients of one table step and lane parameters near b = 0.25, g = 1, o = 2
    step = rng.randrange(256)
    row = table_row(step)
    kernel, derivative = macro_words(row)
    lane_b = 1024 + rng.randrange(-256, 256)
    lane_g = 4096 + rng.randrange(-512, 512)
    lane_o = 512 + rng.randrange(-256, 256)
    with open(os.path.join(args.out, "params.hex"), "w") as out:
        word = ((lane_b & 0x3FFFF) << 288) | ((lane_g & 0x3FFFF) << 270) | ((lane_o & 0x3FFFF) << 252)
        word |= (derivative << 126) | kernel
        out.write(f"{word:077x}\n")

    # Expected sums from the reference model
    first = 32 * args.partition - 2
    stripe_capture = [capture[32 * args.partition + y] for y in range(32)]

    def write_sums(path):
        stripe_ref = [ref[first + t] for t in range(STRIPE_ROWS)]
        stripe_edge = [edge[first + t] for t in range(STRIPE_ROWS)]
        sums = partition_sums(stripe_ref, stripe_edge, stripe_capture, row, lane_b, lane_g, lane_o)
        with open(path, "w") as out:
            for value in sums:
                out.write(f"{value & ((1 << 48) - 1):012x}\n")

    write_sums(os.path.join(args.out, "sums.hex"))
    print(f"expected sums: table step {step}, b {lane_b}, g {lane_g}, o {lane_o}")

    # Rewrite beat 0 of stripe rows 0, 1 and 2 after the load, one at a time
    # Each rewrite has its own windows and sums, counting the rewrites before it.
    with open(os.path.join(args.out, "beats.hex"), "w") as beats_out:
        for n, stripe in enumerate(BEAT_ROWS, start=1):
            tile_row = first + stripe
            for col in range(8):
                ref[tile_row][col] = rng.randrange(256)
                edge[tile_row][col] = rng.randrange(256)
            data = beat_word(ref, edge, tile_row, 0)
            beats_out.write(f"{(1 << 143) | (stripe << 136) | data:036x}\n")
            write_windows(os.path.join(args.out, f"beat{n}_window.hex"))
            write_sums(os.path.join(args.out, f"beat{n}_sums.hex"))
    print(f"rewritten beats: stripe rows {', '.join(str(r) for r in BEAT_ROWS)}")


if __name__ == "__main__":
    main()
