#!/usr/bin/env python3
"""Static drop map as a picture"""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

# Colour ramp from no drop to the limit: blue, cyan, green, yellow, red
RAMP = ((0.0, (20, 30, 140)), (0.25, (0, 160, 220)), (0.5, (40, 190, 60)),
        (0.75, (240, 220, 0)), (1.0, (220, 20, 20)))
OVER = (255, 0, 255)
EMPTY = (255, 255, 255)


def fail(message):
    print(f"ir_map: FAIL, {message}", flush=True)
    sys.exit(1)


def colour(fraction):
    if fraction > 1.0:
        return OVER
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(channel for rgb in row for channel in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                     chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", type=Path, help="instance voltage file of one rail")
    parser.add_argument("rail", choices=("VDD", "VSS"))
    parser.add_argument("out", type=Path, help="PNG to write")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent: the top of the scale")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per bin")
    args = parser.parse_args()

    if not args.voltages.exists():
        fail(f"no voltage file {args.voltages}")
    points = []
    with args.voltages.open() as stream:
        for row in csv.DictReader(stream):
            try:
                x, y = float(row["X location"]), float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                fail(f"{args.voltages}: cannot read the row {row}")
            drop = (args.volts - volts) if args.rail == "VDD" else volts
            points.append((x, y, 100.0 * drop / args.volts))
    if not points:
        fail(f"{args.voltages} holds no instance")

    # Keep the worst drop of each bin
    columns = int(max(x for x, _, _ in points) / args.bin) + 1
    rows = int(max(y for _, y, _ in points) / args.bin) + 1
    worst = {}
    for x, y, drop in points:
        key = (int(x / args.bin), int(y / args.bin))
        worst[key] = max(worst.get(key, 0.0), drop)

    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            rgb = EMPTY if (column, row) not in worst else colour(worst[(column, row)] / args.limit)
            line.extend([rgb] * args.scale)
        pixels.extend([line] * args.scale)

    # Add a scale bar: the first five sixths run from no drop to the limit,
    # the last sixth shows the colour of a bin over the limit
    width = columns * args.scale
    ramp_end = width * 5 // 6
    bar = [colour(index / max(1, ramp_end - 1)) if index < ramp_end else OVER for index in range(width)]
    pixels.extend([[EMPTY] * width] * args.scale)
    pixels.extend([bar] * (6 * args.scale))
    write_png(args.out, pixels, width, len(pixels))
    peak = max(drop for _, _, drop in points)
    print(f"ir_map: {args.rail} {len(points)} instances, worst {peak:.2f}% against {args.limit}%, "
          f"{columns} x {rows} bins of {args.bin} um, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
